Release run 6
=============

Release-6 is make signoff in a clean clone of ebdd929 at 8 threads (ECO_THREADS = 4),
started at 14:37 UTC with an empty build folder. Against release-5 it carries the front-end
fill that removes GatPoly fill boxes closer than 0.8 um across fill polygons (ebdd929) and
the ECO record merge (064784a). The commits after ebdd929 add the fill spacing test, the
bench miss overflow_alone with its own configuration, and run records; none of them changes
an input of the layout.

Flow
----

Every stage repeated release-4's and release-5's figures at 8 threads: 48,931 cells at
synthesis, routability inflation +1.14%, setup -0.156 ns after the tree's repair at
history_data[41] with 766 hold buffers, no overflow at global route, 0 violations after
detailed routing, and the same repair stage and fill round log lines (setup +0.26 ns on
estimates after the repair stage, 23 SRAM inputs buffered in the two rounds). The front-end
fill removed 6 GatPoly boxes and kept 36,962. The chip GDS, written again without
timestamps, is byte for byte the one that the extra-rules deck passed of GFil.c (release-5's
layout with the new fill, see the release-5 record).

=============================== ================ =====================================
Stage                           Finished (UTC)   Note
=============================== ================ =====================================
Synthesis                       14:39
Global placement                14:41
Placement repair                15:05
Clock tree                      15:12
Global route                    15:31
Detailed route                  16:58            87 min, beside the extra-rules deck
Repair stage                    17:50
Fill round                      18:37
Chip GDS                        18:55
Sign-off (signoff-run)          19:30            the groups below ran side by side
=============================== ================ =====================================

.. image:: flow_release4.png

The picture of release-4's final database stands for this one, since the layout below the
fill is the same.

Sign-off
--------

SIGNOFF OPEN, 27 checks passed, open: routing (signoff 1.6d). The lock check was not
applicable in the clone, which had no locked limits beside it; `signoff lock` in the same
clone, with them linked in, gave LOCK PASS. The open item is the top-layer 'tool:' row, on
the same 39 port terminals.

============================== ==============================================
Figure                         Release-6 sign-off
============================== ==============================================
Setup, every mode, slow        +0.165 ns (slack, 60 of 60 items)
Hold, every mode and corner    +0.021 ns
Port skew, clock slew          pass (clocks, 27 of 27)
Electrical                     pass (28 of 28)
Grid                           pass (11 of 11)
IR drop, peak window           VDD 1.07%, VSS 1.16% at 102.6 mW
Drain and idle windows         81.5 and 78.2 mW
Cell area                      1,113,810 um2 of the 2,930,960 um2 core
Synthesized cells              48,903 (size check)
Wire length                    3.96 m
DRC, LVS                       clean
Mutants, coverage              pass, the six survivors of release-5
============================== ==============================================

Own checks and netlist simulations
----------------------------------

Every own layout check passed with release-5's figures: composed peak at scale 1.262 with VDD
1.35% and VSS 1.46% of drop, Metal1 at 69% and 81% of the 70% current density limit, decap
5.13% with every one of 19,816 squares of 100 um holding decap (4 cells at the fewest),
spares 1.75% with the farthest flop 170.7 um away, and 56,706 routed nets on Metal1 to
Metal5. The planted-fault tests of the own checks failed as meant (own-checks-test passed).
The fill spacing test came after ebdd929 and is not in this run; it passed on its own at
2241440. The netlist simulations passed: X checks on RTL and netlist, BIST done at cycle 2,569
with no fail flag, 7,909 flops on 8 chains of 987 to 989 with 260 lockups, and the scan
shift.

The bench miss overflow_alone also came after ebdd929. make bench-misses on main (CI dry run
of bffd804) shows it open under its pending row.

ECO on release-6
----------------

The ECO repeated release-5's: spare_x05_y1_inv2 on D at 72.3 um and spare_x05_y1_inv6 on Q
at 73.5 um, 0 of 163,668 cells added, removed, moved or changed, 552 nets rerouted (546 not
rewired) with no violation, and the register's paths at setup 4.764 and 3.585 ns and hold
1.288 and 0.628 ns. The XOR against release-6's chip GDS passed on the 14 front-end layers,
and the planted moved cell, the timing test with 7.5 ns of required slack and the logic check
on the frozen database failed as meant. The ECO's sign-off had passed design, bench, size,
structure, placement, antenna, crossings, frozen, equivalence, power, grid, parasitics,
electrical, slack and corners, with routing open on the 'tool:' row, when the session ended
at 1,790 s into it. Its remaining checks, the netlist simulations on the ECO'd netlist and the
hand-off views did not run on release-6, so the ECO's verdict and views stand from release-5.
