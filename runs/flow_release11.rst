Release run 11
==============

Release-11 is the first clean build of a release commit through the whole of make signoff:
``make signoff NUM_CORES=12 ECO_THREADS=4`` in a fresh clone of 8cddac2 with an empty build
folder, started at 15:50. Every flow input of 8cddac2 is as at 40f507e, release-10's commit
(the commits between change only README.md, runs/, doc/ and the pending row's reason text), so
release-11 is release-10 built again from nothing: the same RTL, scripts and settings, at the
same thread count.

It ran beside two later steps from a clone of 25fe6d7 whose build folder was release-11's: make
eco-layout-checks and eco-layout-checks-test (the own layout checks on the ECO'd database,
which 25fe6d7 adds to make signoff's ECO group) and make chip-drc-latchup (the kit's latch-up
rules alone, which 25fe6d7 adds too). 25fe6d7 changes no flow input, so those steps read the
same database that a make signoff at 25fe6d7 builds.

Flow
----

============================= ========= ===================================================
Stage                         Finished  Figures
============================= ========= ===================================================
Synthesis                     15:52     48,461 mapped cells (size check)
Floorplan, global placement   15:54
Detailed placement, repair    16:12
Clock tree                    16:16
Global route                  16:26
Detailed route                16:56     5_2_route_unrepaired.odb
Repair stage (two rounds)     17:59
Fill round                    18:25
Setup skew ECO                18:45     5_route.odb, md5 53a0b3f080e8f0a6e4dc56a494bdf22d,
                                        the same as release-10's
Final report                  18:46     6_final.odb, .v, .def, .spef
Chip GDS                      18:52     firebug_chip.gds, 192,748,220 bytes
Sign-off (signoff-run)        19:24     SIGNOFF OPEN, 28 passed, open: routing
Own layout checks             19:37     pass (after the planted-fault tests)
ECO group                     20:32     eco-all, eco-netlist-sims, handoff
============================= ========= ===================================================

From an empty folder to the chip GDS took 3 h 02 min at 12 threads. The database that the
final report starts from (5_route.odb) has the md5 sum of release-10's, and the final report's
6_final.odb has the same sum.

.. image:: flow_release10.png

Release-10's picture (flow/picture.py) stands for release-11, whose final database is the same
file.

Sign-off
--------

signoff 1.6d gave **SIGNOFF OPEN**, 28 checks passed, open: routing (frozen, rebuilt, levels,
faults and record not applicable). The run wrote its 21 recorded figures to runs/signoff.csv,
and the file came out identical to the one committed from release-10 (git diff empty in the
run's clone).

The routing check's top-layer row was tried again with signoff 1.6d: it fails on the same 39
nets (bist_mode on TopMetal2 at 3905.000 663.000 um, clk at 2005.000 1495.000 um, and the
other ports on their bond pads' TopMetal2), which the pending list holds with its 'tool:'
reason. It is the only item open.

============================== ==============================================
Figure                         Release-11 sign-off
============================== ==============================================
Setup, slow corner             +0.086 ns (0.085772) in func and bist; shift
                               +5.036 ns
Hold, every mode and corner    +0.051 ns (0.051201, fast corner); slow
                               corner +0.072 ns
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

Own checks and netlist simulations
----------------------------------

The netlist simulations passed on release-11's netlist: X checks on RTL and netlist with no
unknown sample until 15,260 ns, BIST done at cycle 2,569 with no fail flag, 7,910 flops on 8
chains (989 six times, 988, 987) with 260 lockups, shifted in 2,224 cycles. The planted-fault
tests of the own checks (own-checks-test) failed as meant, and make own-layout-checks passed
on the frozen database:

============================== ==============================================
Check                          Release-11
============================== ==============================================
Composed peak                  scale 1.263; VDD drop 1.33% (16.0 mV), VSS
                               1.46% (17.5 mV)
Current density                Metal1 at 72% (VDD) and 82% (VSS) of the 70%
                               limit
Decap                          5.13% of row area, 13,848 cells, at least one
                               in each of 19,816 squares of 100 um with rows
Spares                         1.75% of cell area (19,204 of 1,097,870 um2),
                               56 clusters, farthest flop 174.6 um
Route layers                   56,554 routed nets, every wire on Metal1 to
                               Metal5
============================== ==============================================

ECO on release-11
-----------------

make signoff's ECO group (eco-all, eco-netlist-sims, handoff) ran on release-11's final
database from 18:52 and passed every step; it finished at 20:32, and make signoff ended then with
no failed step (4 h 42 min from the empty folder).

* eco/word_order.tcl took spare_x06_y1_inv6 on D (110.2 um from the register) and
  spare_x06_y1_inv1 on Q (113.8 um; limit 200 um), rewired four signal nets and two of the
  spares' tie nets, and changed none of 163,048 cells. The router rerouted 6 nets, all of them
  rewired, and ended with 0 violations.
* The register's own timing checks passed on the frozen and the ECO'd database; on the ECO'd
  database, D setup +4.106 ns, D hold +1.957 ns, Q setup +2.658 ns and Q hold +0.551 ns (the
  planted test, which sets the bar at the 7.5 ns period, failed on all four as meant).
* eco/xor.py compared the 14 front-end layers of the ECO'd and the frozen chip GDS and found no
  difference (211 s). Its planted test, one standard cell moved by a site, failed with
  differences on Activ (5), GatPoly (2), Cont (23) and pSD (2).
* The patched bench passed on the patched RTL (17 of 17) and failed as meant on the frozen RTL
  (0 of 12 items). The ECO step's logic check failed as meant on the frozen database, with the
  four loads of word_order reading 0 after reset.

ECO sign-off (signoff/firebug-eco.toml, signoff 1.6d, in the patched copy):

============================== ==============================================
Figure                         Release-11 ECO sign-off
============================== ==============================================
Verdict                        SIGNOFF OPEN, 28 passed, open: routing (the
                               same 'tool:' row); lock not applicable in the
                               copy, which has no locked limits above it
                               (the frozen run's lock check passed)
Setup, slow corner             +0.086 ns (0.085649)
Hold, every mode and corner    +0.051 ns (0.05121)
Port skew, clock slew          1.136 ns, 98.8 ps (clocks pass)
IR drop, peak power            1.15% (13.8 mV) at 103.1 mW
Frozen, goals                  6 of 6, 6 of 6
DRC, LVS                       clean
Synthesized cells              48,640 (patched RTL synthesized again)
Wire length                    3.97 m, 419,186 vias, 0 router violations
Bench, gate-level bench        17 of 17, 24 of 24; mutants pass
============================== ==============================================

Its recorded figures, merged into runs/signoff.csv, also came out as release-10's (the file
unchanged).

The netlist simulations on the ECO'd netlist passed: X checks with no unknown sample until
15,260 ns, BIST done at cycle 2,569 with no fail flag, 7,910 flops on 8 chains with 260
lockups, and scan shift through chains of 989 (six), 988 and 987 stages in 2,224 cycles.
make handoff wrote the views from the ECO'd database (20:29 to 20:32) and read each back: the
chip GDS (192,747,958 bytes, seal ring and fill on 9 layers), the LEF (43 pins), Liberty at
the slow and fast corners (90 arc sets each), the netlist (60,959 instances, 39 ports), SPEF at
both corners and the SDC of func, shift and bist.

Own layout checks on the ECO'd database
---------------------------------------

make eco-layout-checks ran from the clone of 25fe6d7 on release-11's build (19:27 to 19:45):
the drain and idle power runs and a power and IR run of signoff/firebug.toml in the patched
copy, then the own layout checks on the ECO'd database, with the spares check given the two
spares that the ECO's log names as used. Every check passed:

============================== ==============================================
Check                          Release-11 ECO'd database
============================== ==============================================
Power runs                     peak 103.09 mW (IR pass), drain 82.122 mW,
                               idle 78.782 mW
Composed peak                  scale 1.263; VDD drop 1.33% (16.0 mV), VSS
                               1.46% (17.5 mV)
Current density                Metal1 at 72% (VDD) and 82% (VSS) of the 70%
                               limit
Decap                          5.13%, 13,848 cells, every one of 19,816
                               squares
Spares                         1.75% (19,189 of 1,097,870 um2) without the
                               two used (spare_x06_y1_inv6 and inv1), 56
                               clusters, farthest flop 174.6 um
Route layers                   56,556 routed nets on Metal1 to Metal5
============================== ==============================================

make eco-layout-checks-test passed before it: on the ECO'd database the spares check failed
with no spare named as used (4 problems, the first "spare_x06_y1_inv6/Y drives
u_core.u_spi_regs.word_order_stored_next"), with only the D spare named (the Q spare's output
drives a net), with a name that is no spare cell (spare_x99_y9_inv1) and with an unused spare
named as used (spare_x00_y0_inv1, "drives no load").

Latch-up rules
--------------

make chip-drc-latchup ran from the clone of 25fe6d7 on release-11's frozen chip GDS, at 3
threads beside the sign-off runs, from 18:56. flow/drc_latchup.py wrote the run-time deck: the
kit's latch-up block (LU.a, LU.c, LU.c1, LU.d, LU.d1) with the 100 of the maximal deck's 573
derived layers that it reads. The rules read front-end layers only, on which the XOR found the
ECO'd chip GDS equal to the frozen one, so this run judges both. It ended at 21:10, in 8,047 s (2 h 14 min; the deck prints nothing between its start and its
first rule's count), and flow/drc_latchup.py judged it clean: LU.a 0, LU.c 0, LU.c1 0, LU.d 0
and LU.d1 0 markers, every rule counted and the closing count read (make chip-drc-latchup
passed). A second run at 11 threads, started at 20:44, was stopped once the first had ended;
the deck ran on about one core either way.

Two smaller runs of the same deck, to see its time and its reading of the kit's SRAM:

* The kit's RM_IHPSG13_1P_256x48_c2_bm_bist GDS alone: no marker of any of the five rules, in
  2 min (2 threads).
* A 500 um square clipped from the chip GDS (x 1500 to 2000 um, y 400 to 900 um), one thread:
  11 min 24 s, and 181 LU.a markers, every one in a cell that the clip cut (167 in the clipped
  copy of that SRAM, the rest in clipped standard cells), where the clip took away the ties
  beyond its edge. The clip says nothing of the whole chip's markers; by area, the whole die
  (6.4 mm2 against 0.25 mm2) would take some hours at that rate.

make chip-drc-latchup-test, which 25fe6d7 adds to the own checks' tests, was not part of
release-11's make signoff (at 8cddac2). It ran on its own in a checkout of 25fe6d7 and passed:
the judge passed the clean case and failed the case with a P+ island 46 um from its tie (LU.a, 1 marker,
as the kit's whole maximal deck gives on the same layout), a log without the deck's closing
count and a deck without the latch-up block.

Open after release-11
---------------------

* Routing top_layer 'tool:' row: the same 39 nets in the frozen and the ECO'd design, tried
  again with signoff 1.6d. It is the only sign-off item open, and it keeps both verdicts at
  SIGNOFF OPEN.
* The same six mutant survivors (8, 12, 13, 21, and 99 and 102 in control logic), with the
  reasons in the release-5 record; the sort unit's orphan decode is unreachable by reasoning.
* The bench's runs took 31.4 s in release-11's sign-off (rtl_simulation_s) with no note; in
  release-10's they took 41 s, which signoff noted as over 40 s. The time depends on the load
  of the machine, and the bench itself was not made shorter.
* flow/skew_eco.tcl repeats three small blocks of other scripts, not yet factored out.
* The board-level items of the integration notes.
