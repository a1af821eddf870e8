Metal-only ECO on closure-2
===========================

The ECO of RASTER_CTRL.word_order (reset 0 to 1) ran on closure-2's finished database,
the frozen design of this release, by make -f eco/eco.mk at 4 threads for the layout
and 6 for the checks and sign-off, from a clean clone with eco/ as committed in
490511e and closure-2's results as FROZEN_RESULTS. The copy's signoff/pending was
replaced by that of cc792ae before its sign-off, whose rows cover the ECO'd design.

Layout
------

From eco/word_order.tcl's log (reports/word_order.log):

=============================== ==============================================
Item                            Closure-2
=============================== ==============================================
Register                        word_order$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at
                                1768.1, 663.4 um
Spares                          spare_x06_y1_inv3 on D at 104.1 um,
                                spare_x06_y1_inv1 on Q at 104.4 um
Nets rewired                    6 (D, Q, the two new nets, two tie nets)
Nets rerouted                   550, of which 544 clock nets whose wires lost
                                their rule tags with unchanged shapes
Routing violations              0
Cells                           161,297 before and after, none added, removed,
                                moved or changed
Consumers after reset           4 of 4 read 1; writes of 0 and 1 read back
Slack, D setup and hold         4.723 and 0.901 ns frozen, 4.495 and 1.250 ns
(flow extraction, slow)         after
Slack, Q setup and hold         3.552 and 0.646 ns frozen, 3.443 and 0.547 ns
                                after
Front-end XOR                   XOR PASS, 14 layers, 0 differences
=============================== ==============================================

Checks
------

* eco-xor-test: with one sg13g2_inv_1 moved by a site the XOR failed on Activ (5
  places), GatPoly (2), Cont (23) and pSD (2).
* eco-check-test: the logic check failed on the frozen database, 4 of 4 consumers
  reading 0 after reset.
* eco-bench: the patched bench passed its 12 runs on the patched RTL. eco-bench-test:
  the same bench failed all 12 on the frozen RTL.
* Netlist simulations on the ECO'd netlist (make eco-netlist-sims): scan shift through
  the 8 chains (989, 989, 989, 989, 989, 988, 988 and 987 flops, 260 lockup latches),
  the BIST run (done at cycle 2,569, no fail flag) and the four-state check (no
  unknown control output) passed.
* make handoff wrote the views of the ECO'd database and read each back.

Sign-off
--------

signoff run signoff/firebug-eco.toml in the patched copy (signoff 1.6d, 6 jobs).

SIGNOFF FAIL, 27 checks passed. frozen (no cell added, removed, moved or resized),
equiv, the bench on the patched RTL, gatesim, crossings, clocks, DRC, LVS, IR drop,
antenna and the six goals passed. Open, as on the frozen design and under the same
pending rows: setup -0.318 ns, hold -0.065 ns, four SRAM outputs over 64 fF, and the
top-layer 'tool:' row. record failed because runs/signoff.csv had no row for
firebug-eco: the run was started without --record. eco/eco.mk now passes --record
and copies the file back, which has not been run.

The kit's extra DRC rules, started on closure-2's chip GDS at 18:00 with three threads
(sg13g2_maximal.drc, deep mode), had printed no rule result after more than two and a
half hours, and are not recorded as run.
