Release run 10
==============

Release-10 is release-9 with the setup skew ECO (flow/skew_eco.tcl) that make fill runs after
its fill round, built by make signoff at 40f507e at 12 threads (NUM_CORES = 12, ECO_THREADS =
4). It ran in the build folder of release-9's run, restarted from the stage whose inputs
changed: every input of the repair stage had the same content as in release-9 (its checksums
passed), and the fill round's output was release-9's (kept by the skew ECO as
5_route_unskewed.odb). From there make skew-eco ran at 40f507e, the fill stage's checksum file
was written as make fill writes it, release-9's fill_front.gds and chip GDS were deleted, and
make signoff went on from the final report. A clean build of 40f507e, made after it, gave
the same database up to the end of make fill (see Clean build of 40f507e below): the chain
of build folders behind release-10 is release-7's clean run of 3727c15 (synthesis to
placement), release-9 (tree at 434ac23, routing and repair at ba81c15) and this run.

Flow
----

============================= ========= ===================================================
Stage                         Finished  Figures
============================= ========= ===================================================
Skew ECO, reads               08:49     extraction and one session for each of func,
                                        shift and bist at the slow and fast corners;
                                        history_data[22] the only register below 0.05 ns
                                        (-0.021275 ns)
Skew ECO, edit                09:07     1 clock stage inserted, 2 nets rerouted, 1 diode
                                        for one antenna violation; 87,958 filler cells
                                        removed before the route and placed again after
Final report                  09:14     6_final.odb, .v, .spef
Chip GDS                      09:18     front-end fill made again from release-10's GDS
Sign-off                      09:57     signoff-run step, 40 minutes
============================= ========= ===================================================

The skew ECO's reads of the register that it edited, each mode and corner in a session of its
own (flow/skew_eco.tcl; the cap is the mean clock arrival of the 8,078 clock pins plus the
1.5 ns port skew budget less the 0.2 ns margin, and one stage counts 0.14 ns at the slow corner
and 0.07 ns at the fast corner):

============================== ==============================================
Session                        history_data[22]
============================== ==============================================
func and bist, slow            clock 4.389 ns against a cap of 4.566 ns;
                               outgoing setup +3.498 ns
shift, slow                    clock 4.389 ns against a cap of 4.624 ns;
                               outgoing setup +46.0 ns
func, bist and shift, fast     hold at its data inputs +0.128 ns
============================== ==============================================

.. image:: flow_release10.png

Release-10's final database (flow/picture.py); the ECO'd database gives the same picture, since
the ECO moves no cell.

Sign-off
--------

SIGNOFF OPEN, 28 checks passed, open: routing (signoff 1.6d, make signoff's signoff-run step;
frozen, rebuilt, levels, faults and record not applicable). The only item open is the
routing check's top-layer row, on the pending list with its 'tool:' reason (the same 39 nets
as every release since release-2).

============================== ==============================================
Figure                         Release-10 sign-off
============================== ==============================================
Setup, slow corner             +0.086 ns in func and bist; shift +5.04 ns
Hold, every mode and corner    +0.051 ns (fast corner)
Port skew, clock slew          pass (27 of 27); port skew 1.136 ns (at most
                               1.5), clock slew 98.8 ps
Electrical                     pass (28 of 28)
Grid, IR drop                  pass (11 of 11); 1.15% (13.8 mV)
Power, peak window             103.1 mW
Drain and idle windows         82.1 and 78.8 mW
Cell area                      1,115,315 um2 of the 2,930,964 um2 core
Synthesized cells              48,461 (size check)
Wire length                    3.97 m, 419,175 vias, 0 router violations
DRC, LVS                       clean (drc 0 violations; LVS 26 of 26)
Mutants, coverage              pass; 26 of 30 caught (86.7%), control 90%;
                               lines 99.1%, branches 98.8%
Bench, gate-level bench        17 of 17, 24 of 24
============================== ==============================================

Against release-9 the skew ECO took setup from -0.021 to +0.086 ns and port skew from 1.107
to 1.136 ns; hold stayed at +0.051 ns. The flow's own extraction and STA on the trial copy
read +0.09 ns (release-9 record).

Own checks and netlist simulations
----------------------------------

The netlist simulations passed on release-10's netlist: X checks on RTL and netlist with no
unknown sample until 15,260 ns, BIST done at cycle 2,569 with no fail flag, 7,910 flops on 8
chains of 988 to 989 with 260 lockups, every chain shifted in order. The planted-fault tests
of the own checks (own-checks-test) failed as meant, and make own-layout-checks passed:

============================== ==============================================
Check                          Release-10
============================== ==============================================
Composed peak                  scale 1.263; VDD drop 1.33% (16.0 mV), VSS
                               1.46% (17.5 mV)
Current density                Metal1 at 72% (VDD) and 82% (VSS) of the 70%
                               limit
Decap                          5.13% of row area, 13,848 cells, at least one
                               in each of 19,816 squares of 100 um with rows
Spares                         1.75% of cell area, 56 clusters, farthest flop
                               174.6 um
Route layers                   56,554 routed nets, every wire on Metal1 to
                               Metal5
============================== ==============================================

ECO on release-10
-----------------

make signoff's ECO group (eco-all, eco-netlist-sims, handoff) ran on release-10's final
database and passed every step; it finished at 11:10.

* eco/word_order.tcl took spare_x06_y1_inv6 on D (110.2 um from the register) and
  spare_x06_y1_inv1 on Q (113.8 um; limit 200 um), rewired four signal nets and two of the
  spares' tie nets, and changed none of 163,048 cells (none added, removed or moved). The
  router rerouted 6 nets, all of them rewired, and ended with 0 violations (14 in an earlier
  iteration). On release-9 it had rerouted 550 nets, 544 of them not rewired; the cause of that
  difference was not traced.
* The register's own timing checks passed on the frozen and the ECO'd database; on the ECO'd
  database, D setup +4.106 ns, D hold +1.957 ns, Q setup +2.658 ns and Q hold +0.551 ns (the
  planted test, which sets the bar at the 7.5 ns period, failed on all four as meant).
* eco/xor.py compared the 14 front-end layers of the kit's layer map in the ECO'd and frozen
  chip GDS and found no difference. Its planted test, one standard cell moved by a site, failed
  with differences on Activ (5), GatPoly (2), Cont (23) and pSD (2).
* The patched bench passed on the patched RTL (17 of 17). On the frozen RTL it failed as meant,
  at the RASTER_CTRL read after rst_n and at the first raster word of the tile.
* The ECO step's logic check passed: each of the four loads of word_order reads 1 after reset
  and follows writes of 0 and 1. On the frozen database it failed as meant, with the four loads
  reading 0 after reset.

ECO sign-off (signoff/firebug-eco.toml, signoff 1.6d, in the patched copy):

============================== ==============================================
Figure                         Release-10 ECO sign-off
============================== ==============================================
Verdict                        SIGNOFF OPEN, 28 passed, open: routing (the
                               same 'tool:' row); lock not applicable in the
                               copy, which has no locked limits above it
                               (the frozen run's lock check passed)
Setup, slow corner             +0.086 ns (0.085649)
Hold, every mode and corner    +0.051 ns
Port skew, clock slew          1.136 ns, 98.8 ps (clocks pass)
IR drop, peak power            1.15% (13.8 mV) at 103.1 mW
Frozen, goals                  6 of 6, 6 of 6 (nets rerouted 6)
DRC, LVS                       clean
Synthesized cells              48,640 (patched RTL synthesized again)
Bench, gate-level bench        17 of 17, 24 of 24; mutants 26 of 30
============================== ==============================================

The netlist simulations on the ECO'd netlist passed: X checks with no unknown sample until
15,260 ns, BIST done at cycle 2,569 with no fail flag, 7,910 flops on 8 chains with 260
lockups, and scan shift through chains of 989 (six), 988 and 987 stages in 2,224 cycles.
make handoff wrote the views from the ECO'd database (11:07 to 11:10) and read each back: the
chip GDS (192,747,958 bytes, seal ring and fill on 9 layers), the LEF (43 pins), Liberty at
the slow and fast corners (90 arc sets each), the netlist (60,959 instances, 39 ports), SPEF at
both corners and the SDC of func, shift and bist.

Own layout checks on the ECO'd database
---------------------------------------

make signoff runs the own layout checks on the frozen database only. After it, in the patched
copy, the drain and idle power runs (signoff/firebug-drain.toml and firebug-idle.toml) and a
power and IR run of signoff/firebug.toml (--only power,ir) were made on the ECO'd database,
and make own-layout-checks ran on it. The first try gave the ECO's sign-off run as the peak
run, and check_power.py stopped because that run also reads the frozen database (for its
frozen check), so the peak came from the power and IR run instead.

============================== ==============================================
Check                          Release-10 ECO'd database
============================== ==============================================
Composed peak                  peak 93.201 mW, drain's own 0.947 mW, scale
                               1.263; VDD drop 1.33% (16.0 mV), VSS 1.46%
                               (17.5 mV); pass
Current density                Metal1 at 72% (VDD) and 82% (VSS) of the 70%
                               limit; pass
Decap                          5.13%, 13,848 cells, every one of 19,816
                               squares; pass
Route layers                   56,556 routed nets on Metal1 to Metal5; pass
Spares                         **fail**, 4 problems, the first
                               "spare_x06_y1_inv6/Y drives
                               u_core.u_spi_regs.word_order_stored_next";
                               share 1.75% counting the two spares that the
                               ECO uses, farthest flop 174.6 um
============================== ==============================================

The spares check requires every spare cell to be unused, which the two cells that the ECO
takes no longer are, and it has no way to leave out the spares that an ECO uses. Worked from
its figures (not by a script): without the two sg13g2_inv_2 cells (7.26 um2 each) the share
is 19,190 of 1,097,870 um2, still 1.75%, and cluster x06_y1 keeps its other 19 cells, so the
farthest flop stays 174.6 um from a cluster.

Kit's extra DRC rules on the ECO'd chip GDS
-------------------------------------------

make chip-drc-extra's commands ran on the ECO'd chip GDS, through the patched copy so that
the chip GDS step's prerequisites stood (``make -C build/eco/source chip-drc-extra
FILL_FRONT=<the frozen fill_front.gds> DRC_EXTRA_THREADS=6``), from 09:56, beside the sign-off
runs. The kit's runner split the deck into its table parts and the extra-rules part.

* The 37 table parts finished (the last at 11:27). Their markers, counted from their reports
  by rule and cell, are the ones that flow/drc_extra_open.txt lists, at the same counts:
  metal1_pin_Offgrid 1,024 in RM_IHPSG13_1P_256x64_c2_bm_bist, 512 in
  RM_IHPSG13_1P_256x32_c2_bm_bist and 6,384 in the top cell (the kit's SRAM leaf pin boxes
  and I/O clamps), and Pad.fR_M2 489, Pad.fR_M3, M4, M5 and TM1 57 each and Pad.fR_TM2 84
  (recommended rules, from the kit's I/O cells). The latch-up table (LU.b) gave no marker.
* The extra-rules part is the kit's whole maximal deck, latch-up rules included. It had not
  ended after 5 h 15 min when this was written (its log prints nothing between the start and
  the end in deep mode), so flow/drc_markers.py, which needs every part, has not judged the
  run.
* The maximal deck with the latch-up rules off (latchUpRules=false, 8 threads, deep mode), as
  release-5 ran it, started at 12:36 on the same GDS and ended at 15:07 (9,060 s) with 694
  markers, counted from its report by rule and cell: Pad.d1R 116 in the top cell and 2 in
  bondpad_70x70, and Pad.kR 576 in bondpad_CDNS_701964819630. These are recommended rules
  inside and beside the kit's bond pad cell, and flow/drc_extra_open.txt lists each at that
  count. No other rule of the deck has a marker. Release-5's run of the deck found the same
  694.

Over the whole die the latch-up rule LU.a has not finished within a session on this machine
(release-5 record); it stays unchecked.

Clean build of 40f507e
----------------------

A clean checkout of 40f507e ran make fill at 12 threads in an empty build folder, started at
11:12, after release-10's sign-off. Its databases, compared by md5 with release-10's build
folder:

============================== ==============================================
Database                       Against release-10's
============================== ==============================================
1_2_yosys.v, 1_synth.odb       the same
2_*_floorplan*.odb             the same
3_*_place*.odb, 3_place.odb    the same
4_1_cts.odb, 4_cts.odb         the same
5_1_grt.odb                    68 bytes longer; instances, masters, places,
                               orientations, nets with their pins and
                               non-default rules the same, route.guide the
                               same
5_2_route_unrepaired.odb       the same (0 router violations)
5_2_route.odb (repair stage,   the same, and the same checksums of the stage's
both rounds, 13:52)            inputs
5_3_fillcell.odb,              the same (fill round, 14:26)
5_route_unskewed.odb
5_route.odb (skew ECO, 14:44)  the same (md5 53a0b3f080e8...), and
                               5_route.md5 holds the same checksums as the
                               file written by hand for release-10
============================== ==============================================

The clean build's make fill ended at 14:44 with the database that release-10's final report,
chip GDS and sign-off started from. Those later steps were not run in the clean build.

Open after release-10
---------------------

* Routing top_layer 'tool:' row: the same 39 nets, in the frozen and the ECO'd design. It is
  the only sign-off item open, and it keeps both verdicts at SIGNOFF OPEN.
* The runner's extra-rules part (the maximal deck with the latch-up rules) on the ECO'd chip
  GDS had not ended; the deck without them found only listed markers (above).
* The clean build of 40f507e reached make fill's end with release-10's database; its final
  report, chip GDS, sign-off and ECO were not run (above).
* The same six mutant survivors (8, 12, 13, 21, and 99 and 102 in control logic), with the
  reasons in the release-5 record; the sort unit's orphan decode is unreachable by reasoning.
* The own spares check fails on the ECO'd database on the two spares that the ECO uses; it
  cannot leave them out.
* The bench's runs took 41 s in all (signoff notes over 40 s).
* flow/skew_eco.tcl repeats three small blocks of other scripts, not yet factored out.
* The latch-up rule LU.a over the whole die, and the board-level items of the integration
  notes.
