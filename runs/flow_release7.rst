Release run 7
=============

Release-7 is the first layout of the sort unit's OVERFLOW fix (3727c15): an OVERFLOW record
ends its chunk and tile only if a credited record came in that chunk (interface
specification, Protocol errors; RTL freeze in the plan). make signoff ran in a clean clone of
3727c15 at 12 threads (NUM_CORES = 12, ECO_THREADS = 4), started at 21:05 UTC with an empty
build folder; a CI dry run of the same commit ran beside it for its first 30 minutes at a
lower priority. The fill round stopped on a flow fault (below); the clone was pulled to
5f38abc, which changes only flow/fill_repair.tcl, and make signoff went on from the fill
round at 23:40, every earlier stage's checksums being unchanged.

Flow
----

============================= ========= ===================================================
Stage                         Finished  Figures
============================= ========= ===================================================
Synthesis                     21:06     48,489 cells (release-6: 48,931)
Global placement              21:11     routability inflation +0.40% (release-6: +1.14%)
Placement repair              21:40     repair_design 7,903 buffers on 1,767 nets (24 min)
Clock tree                    21:46     after the tree's repair setup -0.445 ns at
                                        history_data[21], 1,002 hold buffers
                                        (release-6: -0.156 ns, 766)
Global route                  22:06     no overflow; setup -0.470 ns on estimates
                                        (release-6: -0.374 ns)
Detailed route                22:45     39 min at 12 threads, 0 violations
Repair stage                  23:29     23 SRAM inputs buffered; setup +0.31 ns on
                                        estimates after the repair
Fill round, first try         23:35     stopped in repair_design: RSZ-3006
Fill round                    00:24     extracted start -0.24 ns; after repair_design
                                        and the SRAM input buffers +0.12 ns, after
                                        setup repair +0.30 ns; 0 violations after the
                                        reroute (44 min)
============================= ========= ===================================================

The fill round's repair_design needed a buffer ahead of route_repair_macro_in_extracted_2,
one of the SRAM input buffers that the repair stage makes dont_touch so that timing repair
keeps them:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'route_repair_macro_in_extracted_2/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net16766

Release-4 to release-6 never needed a buffer there. The fill round now lifts the flag from
those buffers for repair_design alone and sets it again after it (5f38abc); the log shows 23
lifted and 23 set again, and repair_design then finished with 48 buffers on 66 nets. The
route repair stage is unchanged, so its output and checksums stood.

.. image:: flow_release7.png

Release-7's final database (flow/picture.py). The placement differs from release-6's, since the
sort unit's logic changed; the floorplan, macros and pads are the same.

Sign-off
--------

SIGNOFF FAIL, 27 checks passed, failed: clocks, open: routing (signoff 1.6d, make signoff's
signoff-run step; frozen, rebuilt, levels, faults and record not applicable). The lock check
passed, with the locked limits linked beside the clone.

============================== ==============================================
Figure                         Release-7 sign-off
============================== ==============================================
Setup, every mode, slow        +0.098 ns (60 of 60 slack items), e3_source[18]
                               to e4_colour_both[46] in the blender lane
Hold, every mode and corner    +0.025 ns (fast corner, rec_data[109] to the
                               BIST state register's scan input)
Port skew, clock slew          26 of 27: port_skew/shift/slow_1p08V_125C/
                               core_clk 1.689 ns (at most 1.5)
Electrical                     pass (28 of 28)
Grid, IR drop                  pass (11 of 11); VDD 1.05% (12.6 mV), VSS
                               1.16% (13.9 mV)
Power, peak window             103.0 mW
Drain and idle windows         82.0 and 78.7 mW
Cell area                      1,115,650 um2 of the 2,930,960 um2 core
Synthesized cells              48,461 (size check)
Wire length                    3.99 m
DRC, LVS                       clean
Mutants, coverage              pass; 26 of 30 caught, the same six survivors
                               as release-5 (line numbers moved)
Bench, gate-level bench        17 of 17, 24 of 24
============================== ==============================================

The failed item:

::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6887 ns (at most 1.5),
      u_core.u_blender.g_lane[0].u_lane.history_data[19]$_SDFF_PP1_/CLK at 4.845, mean 3.157;
      1 of 7910 port registers over

In shift mode every scan flop is a port register, so its clock arrival is held to the mean.
The repair stage's useful skew moved history_data[19]'s clock pin onto 10 buffer stages
(``useful_skew: 1 clock pins on clknet_leaf_166_core_clk_regs delayed by 10 stages``), the
script's most, and history_data[20] to [22] onto 7 or 8 (28 groups in all). Release-6, which
passed the same item, had 17 groups of at most 6 stages; its blender paths read -0.374 ns at
global route against release-7's -0.470 ns. The same pin reads 1.102 ns above the mean at the typical
corner and 0.792 ns at the fast one. The script had no bound from the port skew limit.

The fix (85c0e23) caps each register's stages in flow/useful_skew.tcl so that its clock
arrival in the repair session, at 0.18 ns a stage, stays 0.25 ns inside the 1.5 ns limit
above the register mean. Sourced on release-7's final database with the flow's constraints
and the flow's own parasitics, the capped script read a mean of 3.231 ns over 8,088 clock
pins (sign-off: 3.157 over 7,910 port registers in shift mode) and gave history_data[18] to
[22] no stage. It changes the repair stage's inputs, so it needs the repair stage, fill round,
chip GDS and sign-off again: a run from release-7's routed database (release-8) had started
its repair stage when this record was written and is not reported here.

Own checks and netlist simulations
----------------------------------

make own-layout-checks failed on decap; the other three layout checks passed:

============================== ==============================================
Check                          Release-7
============================== ==============================================
Composed peak                  scale 1.263; VDD drop 1.33% (15.9 mV), VSS
                               1.46% (17.5 mV)
Current density                Metal1 at 72% (VDD) and 80% (VSS) of the 70%
                               limit
Decap                          **fail**: 5.13% of row area, 13,847 cells, but
                               2 of 19,816 squares of 100 um hold rows and no
                               decap, the first at (1355, 575) um
Spares                         1.75% of cell area, 56 clusters, farthest flop
                               174.6 um
Route layers                   56,585 routed nets, every wire on Metal1 to
                               Metal5
============================== ==============================================

::

    CHECK FAIL decap share 5.13% (102880 of 2004193 um2 of rows), 13847 cells, 19816 squares
      of 100 um with rows, fewest cells in one 0: 1 problems, first: 2 squares hold rows and
      no decap, first at (1355, 575) um

flow/decap.tcl pays each row's 5% of decap in the row's next free gap, so a square whose row
stretches are all taken by cells gets none; release-5 and release-6 had at least 4 decap cells
in every square. The squares were not drawn or inspected further in this run. Decap goes in
before detailed routing, so release-8, which starts from release-7's detailed route, keeps
the same decap unless its repairs free space there; the fix needs the decap script to reach
every square that holds rows, and a new route.

The planted-fault tests of the own checks (own-checks-test) failed as meant. The netlist
simulations passed on release-7's netlist: X checks on RTL and netlist with no unknown
sample, BIST done at cycle 2,569 with no fail flag, 7,910 flops on 8 chains of 987 to 989 with
260 lockups, and the scan shift in 2,224 cycles.

ECO on release-7
----------------

The metal-only ECO of RASTER_CTRL.word_order took spare_x06_y1_inv6 on D (110.2 um from the
register) and spare_x06_y1_inv2 on Q (113.0 um; limit 200 um), rewired four signal nets and
two spare tie nets, and changed none of 162,932 cells. The router rerouted 551 nets, 545 of
them not rewired, with no violation. The register's paths read setup 4.159 and 2.726 ns and
hold 1.931 and 0.560 ns (D and Q, ECO'd), and the timing test with 7.5 ns of required slack
failed as meant. The XOR against release-7's chip GDS passed on the 14 front-end layers.
When this record was written the ECO's sign-off had passed frozen (6 of 6), slack (60 of 60),
corners (15 of 15) and LVS (26 of 26), with routing open on the 'tool:' row, and was still
running, and the netlist simulations on the ECO'd netlist and the hand-off views had not
started; none of them is reported here.

Open after release-7
--------------------

* clocks: the port skew item above. The useful-skew cap (85c0e23) is in; release-8, from
  release-7's routed database, had begun its repair stage with it (the log shows
  history_data[19] given 4 of 10 stages). Its repair stage's log read setup +0.06 ns on
  estimates after the repair (0.04 ns before the rebuffer chains' removal), against
  release-7's +0.30 ns from the same start (-1.08 ns extracted, -0.63 ns after useful skew),
  so the cap gives back about a quarter of a nanosecond of setup that the fill round has to
  find. Its fill round, chip GDS and sign-off had not run when this record was written.
* Decap: two squares without decap, as above.
* The ECO's sign-off, the ECO'd netlist simulations and the hand-off views on release-7.
* The kit's extra-rules deck on the final GDS of a release that signs off.
* Hold at sign-off is +0.025 ns at the fast corner.
