Release run 9
=============

Release-9 carries release-7's RTL (3727c15) and synthesis, floorplan and placement, with four
flow changes after the placement: decap in every square of 100 um (434ac23), two rounds in
the repair stage and useful skew at the measured stage delay (d88d3cb), and Metal3 at 0.45 for
the global router (ba81c15). make signoff ran at 12 threads (NUM_CORES = 12, ECO_THREADS = 4)
in a clone of 434ac23 whose build folder held release-8's stages up to the placement (every
input of those stages has the same content as in release-7's clean run of 3727c15; the
checksums and make restore-dates decided what ran again). After the first global route the
clone was pulled to ba81c15 and make signoff went on from the tree database; the repair
stage, fill round, chip GDS and sign-off ran at ba81c15. Release-8 (85c0e23, from release-7's
routed database) had finished its repair stage but not its fill round when the session that
ran it ended, and is not reported further.

Flow
----

============================= ========= ===================================================
Stage                         Finished  Figures
============================= ========= ===================================================
Clock tree                    02:58     decap.tcl placed 13,847 cells (5.13% of row area),
                                        the new top-up one more; 1,002 hold buffers
Global route, first try       03:18     stopped with GRT-0116 (below)
Global route                  03:35     at ba81c15: no overflow after the repair's
                                        incremental route; Metal3 at 33.7% of its
                                        capacity
Detailed route                04:14     39 min at 12 threads, 0 violations
Repair stage, first round     05:00     extracted start -0.88 ns; +0.03 ns on estimates
                                        after repair; 1,650 nets rerouted
Repair stage, second round    05:36     extracted start -0.13 ns; +0.08 ns on estimates;
                                        404 nets rerouted
Fill round                    06:10     extracted start -0.03 ns; +0.10 ns on estimates;
                                        163 nets rerouted, 0 violations
Chip GDS, first try           06:29     fill_front.gds from release-7's layout (below)
Chip GDS                      06:34     front-end fill made again from release-9's GDS
============================= ========= ===================================================

The first global route passed its first route with no overflow, but the incremental route
after the global-route timing repair stopped:

::

    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:20 usage:21 overflow:1
    bbox = (1864.8000, 936.0000) - (1872.0000, 943.2000) on Layer -

with two more gcells of one track over at the same x (y = 972 and 986 um), horizontal, on bank
read data and blender nets. Release-8's global route, from a tree database that differs by
one decap cell, had passed. flow/grt_capacity.tcl (ba81c15), sourced from the hook before
global routing, offers the router Metal3 at 0.45 in place of 0.5, about one more track a
gcell; placement keeps 0.5. The tree database stood, and the global route ran again from it.

The first chip GDS stopped in flow/chip_gds.py with ``fill_front.gds: 214 1/22 boxes lie on
cells``: the build folder had been copied with release-7's front-end fill, which make keeps
once made (so that the metal-only ECO keeps every layer below Metal1). A clean build has no
such file. The run was stopped, the fill, chip GDS and sign-off outputs were deleted, and make
signoff went on from the chip GDS with the fill made from release-9's GDS.

Each repair round judged its changes on placement estimates and lost part of the gain when the
changed nets were rerouted and extracted again:

============================= ================== ==================
Round                         After repair       After its reroute
                              (estimates)        (extracted)
============================= ================== ==================
Repair stage, first round     +0.03 ns           -0.13 ns
Repair stage, second round    +0.08 ns           -0.03 ns
Fill round                    +0.10 ns           -0.021 ns (sign-off)
============================= ================== ==================

OpenRCX in the flow's own session on release-7's final database read +0.10 ns, the same as
sign-off's +0.098 ns on that database, so the loss is in the estimates of the changed nets,
not in the extraction.

.. image:: flow_release9.png

Release-9's final database (flow/picture.py).

Sign-off
--------

SIGNOFF FAIL, 27 checks passed, failed: slack, open: routing (signoff 1.6d, make signoff's
signoff-run step; frozen, rebuilt, levels, faults and record not applicable).

============================== ==============================================
Figure                         Release-9 sign-off
============================== ==============================================
Setup, slow corner             **-0.021 ns** in func and bist (58 of 60 slack
                               items), e4_colour_source[35] to
                               history_data[22] in the blender lane; 1 of
                               17,518 endpoints; shift +5.04 ns
Hold, every mode and corner    +0.051 ns (fast corner)
Port skew, clock slew          pass (27 of 27); port skew 1.107 ns (at most
                               1.5), clock slew 98.8 ps
Electrical                     pass (28 of 28)
Grid, IR drop                  pass (11 of 11); 1.15% (13.8 mV)
Power, peak window             103.1 mW
Drain and idle windows         82.1 and 78.8 mW
Cell area                      1,115,295 um2 of the 2,930,964 um2 core
Synthesized cells              48,461 (size check)
Wire length                    3.97 m, 419,170 vias
DRC, LVS                       clean (3 of 3, 26 of 26)
Mutants, coverage              pass; 26 of 30 caught, the same six survivors
Bench, gate-level bench        17 of 17, 24 of 24
============================== ==============================================

::

    fail setup/func/slow_1p08V_125C: -0.021275 ns (at least 0),
      u_core.u_blender.g_lane[0].u_lane.e4_colour_source[35]$_DFF_P_/Q to
      u_core.u_blender.g_lane[0].u_lane.history_data[22]$_SDFF_PP1_/D;
      1 of 17518 endpoints miss, by 0.02127 ns in all

The bist row is the same path. The useful-skew cap held port skew to 1.107 ns, against
release-7's 1.689 ns, and gave history_data[22] 6 of the 9 stages it asked for in the first
round; the setup the cap takes from the blender's history paths is what the three rounds
could not win back in full.

Own checks and netlist simulations
----------------------------------

The netlist simulations passed on release-9's netlist: X checks on RTL and netlist with no
unknown sample until 15,260 ns, BIST done at cycle 2,569 with no fail flag (BIST_STATUS
0001), 7,910 flops on 8 chains of 987 to 989 with 260 lockups, and the scan shift in 2,224
cycles. flow/check_decap.py on release-9's final database passed: 5.13% of row area, 13,848
cells, every one of the 19,816 squares of 100 um with rows holds at least one. make
own-layout-checks passed:

============================== ==============================================
Check                          Release-9
============================== ==============================================
Composed peak                  scale 1.263; VDD drop 1.33% (16.0 mV), VSS
                               1.46% (17.5 mV)
Current density                Metal1 at 72% (VDD) and 82% (VSS) of the 70%
                               limit
Decap                          5.13% of row area, 13,848 cells, at least one
                               in each of 19,816 squares of 100 um with rows
Spares                         1.75% of cell area, 56 clusters, farthest flop
                               174.6 um
Route layers                   56,553 routed nets, every wire on Metal1 to
                               Metal5
============================== ==============================================

The planted-fault tests of the own checks (own-checks-test) failed as meant.

ECO on release-9
----------------

The metal-only ECO of RASTER_CTRL.word_order took spare_x06_y1_inv6 on D (110.2 um from the
register) and spare_x06_y1_inv1 on Q (113.8 um; limit 200 um), rewired four signal nets and
two spare tie nets, and changed none of 163,046 cells; the router rerouted 550 nets, 544 of
them not rewired. The register's timing checks passed on the frozen and the ECO'd database.
The ECO's sign-off, the ECO'd netlist simulations and the hand-off views were still running
when this record was written and are not reported here.

Setup skew ECO, tried on release-9
----------------------------------

flow/skew_eco.tcl (37e8987) adds one clock stage to each register still below 0.05 ns of
setup after the fill round, where hold at its data inputs, its own outgoing paths and the port
skew budget leave room in every mode and corner, each read in a session of its own. On
release-9's filled database its sessions read func at the slow corner at -0.021 ns, as
sign-off did, and history_data[22] as the only register below 0.05 ns. With a port margin of
0.25 ns it left the register alone (clock at 4.389 ns against a cap of 4.516 ns); at 0.2 ns,
since the repair sessions read arrivals about 0.12 ns above sign-off's (release-7: 1.81
against 1.69 ns), it gave the register one stage, with hold at its inputs +0.128 ns at the
fast corner. The first edit rerouted with a full global route and stayed at 358 to 359
violations for three iterations, since a new router session flags the tree's non-default
spacing (as the metal-only ECO found); it was stopped. With the rules lifted for the route and
an incremental global route (27b9b59) the detailed route reached 0 violations in its fourth
iteration, but with the filler placed before the route, repair_antennas could not place its
one diode (DPL-0036). With the filler placed after the route and the antenna repair (2458c5f),
the edit inserted one buffer (moved 14.2 um to free sites by the legalizer), rerouted 2 nets
and a diode's net with 0 violations and 0 antenna violations, and moved no other cell. It ran
on a copy of release-9's build folder at 10 threads, in 23 minutes.

The edited database, extracted and timed one mode and corner a session in the flow's own STA
(on release-9 its func session read the failing endpoint at -0.021275 ns, as sign-off did):

============================== ==============================================
Figure                         Release-9 with the skew ECO, own STA
============================== ==============================================
Setup, func, slow corner       +0.09 ns (release-9 sign-off: -0.021 ns)
Hold, func and shift, fast     +0.05 ns
history_data[22] clock, shift  1.205 ns above the register mean over 8,088
mode, slow corner              clock pins (sign-off counts 7,910 scan flops;
                               its 1.107 ns figure read 1.175 ns here)
============================== ==============================================

These are not sign-off figures: no chip GDS and no sign-off run was made from the edited
database in this session.

Open after release-9
--------------------

* Setup: -0.021 ns at history_data[22] in sign-off. The skew ECO above reads +0.09 ns on the
  flow's own extraction; a make signoff of HEAD (release-10) is the next run.
* The ECO's sign-off, the ECO'd netlist simulations and the hand-off views on release-9.
* The kit's extra-rules deck on the final GDS of a release that signs off.
* Routing top_layer 'tool:' row: the same 39 nets.
