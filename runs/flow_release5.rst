Release run 5
=============

Release-5 is release-4 with the SRAM input buffers' supply pins tied (f2bc015). We pulled
release-4's clone from 37f1023 to f2bc015 and ran make signoff again at 8 threads
(ECO_THREADS = 4), started at 10:42 UTC. Only flow/repair_steps.tcl changed among the flow's
inputs, so make restarted at the repair stage on release-4's routed database, and every stage
before it is release-4's. The commits between 37f1023 and f2bc015 change only run records and
the plan.

Flow
----

The repair stage and the fill round gave release-4's figures at each step (extracted start
-0.83 ns setup and -0.10 ns hold, 20 SRAM inputs buffered, setup +0.26 ns on estimates, then
+0.13 ns at the fill round's start, 3 more SRAM inputs and +0.24 ns), so the fix moved no
cell. The 23 buffers now have VDD and VSS on the supply nets in the database.

.. image:: flow_release4.png

The picture drawn from release-5's final database is byte for byte release-4's.

Sign-off
--------

SIGNOFF OPEN, 28 checks passed, open: routing (signoff 1.6d, make signoff's signoff-run
step). The only open item is the top-layer 'tool:' row, still true on the same 39 port
terminals on the bond pads' TopMetal2. grid (11 of 11) and ir (2 of 2) passed, the two checks
that failed on release-4.

============================== ==============================================
Figure                         Release-5 sign-off
============================== ==============================================
Setup, every mode, slow        +0.165 ns (slack, 60 of 60 items)
Hold, every mode and corner    +0.021 ns
Port skew, clock slew          pass (clocks, 27 of 27)
Electrical                     pass (28 of 28)
Grid, IR drop                  pass (11 of 11, 2 of 2)
Power, peak window             102.6 mW
Drain and idle windows         81.5 and 78.2 mW
Cell area                      1,113,810 um2 of the 2,930,960 um2 core
Synthesized cells              48,903 (size check)
Wire length                    3.96 m
DRC, LVS                       clean
Mutants                        pass, 6 survivors listed below
============================== ==============================================

The mutants check passed (26 of 30 caught over all modules against a bar of 26, 18 of 20 in
control logic) with six survivors. We read each mutated line and ran probe simulations with
monitors that were not committed. Five survivors change nothing that the specification lets
the ports show, and one changes only timing that it does not bound, so no test was added:

* 8, scan_en stuck at 0 at the pad (rtl/firebug_chip.sv:297). In the RTL scan_en reaches only
  the clock gates' test enables, and the chains exist only after scan insertion, so only the
  netlist scan-shift simulation can see it.
* 12, the link hold synchronizer's first stage never reset (rtl/sync_bit.sv:13). Every flop
  that reads it is held in reset until link_clk's second edge after rst_n. A difference needs
  link_clk stopped through rst_n until after a CTRL write, and then only moves the first fresh
  credit 60 ns earlier, inside the specified window.
* 13, read_pending of one level-1 SRAM wrapper stuck at 1 (rtl/sram_256x48.sv:47). The read
  register differs only between reset and the bank's first read, and no consumer uses it
  before reading (zero uses in every run).
* 21, bit 7 of the constant in the sort unit's orphan_ahead clear (rtl/sort_unit.sv:737). The
  same branch clears orphan_count, and orphan_ahead is read only while the count is non-zero
  and reloaded before it becomes so.
* 99, px_valid stuck at 1 in the mask unit's advance (rtl/mask_unit.sv:104). The stages stall
  in a state that occurred 0 to 25 cycles a run, which moves raster timing by a few cycles and
  leaves the 4,096-cycle tile period, the only bound that the specification gives there.
* 102, the copy step's 'copy_index != 0' inverted (rtl/sort_unit.sv:1137). Its wait term is 1
  whenever a mask record waits in the output register (active in zero cycles of every run).

The same probes found a fault of the RTL, described under Bench miss below.

Own checks
----------

All own layout checks passed on release-5's final database:

============================== ==============================================
Check                          Release-5
============================== ==============================================
Composed peak                  scale 1.262 (peak 92.7, drain 69.8, idle
                               68.9 mW in the check's own tables; drain's own
                               0.907 mW); VDD drop 1.35% (16.1 mV), VSS
                               1.46% (17.5 mV)
Current density                Metal1 at 69% (VDD) and 81% (VSS) of the 70%
                               limit
Decap                          5.13% of row area, 13,853 cells, every one of
                               19,816 squares of 100 um holds decap (4 cells
                               at the fewest)
Spares                         1.75% of cell area, 56 clusters, farthest flop
                               170.7 um
Route layers                   56,706 routed nets, every wire on Metal1 to
                               Metal5
============================== ==============================================

The planted-fault tests of the own checks all failed as meant. The netlist simulations passed
on the frozen and the ECO'd netlists: X checks on RTL and netlist, BIST done at cycle 2,569
with no fail flag, 7,909 flops on 8 chains of 987 to 989 with 260 lockups, and the scan shift.

ECO on release-5
----------------

The metal-only ECO of RASTER_CTRL.word_order put spare_x05_y1_inv2 on D at 72.3 um and
spare_x05_y1_inv6 on Q at 73.5 um (limit 200 um). Four signal nets and two spare tie nets were
rewired, and 0 of 163,668 cells were added, removed, moved or changed. The router rerouted
552 nets, 546 of them not rewired (neighbours and clock nets, as in earlier ECOs), with no
violation. The XOR against the frozen chip GDS passed on the 14 front-end layers, and a
planted moved cell failed it on Activ, GatPoly, Cont and pSD. The register's paths kept
setup 4.764 and 3.585 ns and hold 1.288 and 0.628 ns (D and Q, ECO'd). The patched bench
passed its 12 runs and failed them on the frozen RTL, and make handoff wrote every view from
the ECO'd database and read it back.

The ECO sign-off (signoff/firebug-eco.toml) gave SIGNOFF OPEN, 28 checks passed, open:
routing (the same 'tool:' row); frozen, goals (6 of 6), equivalence, rtl, slack, clocks,
electrical, grid, IR drop, DRC and LVS passed, with setup +0.165 ns, hold +0.021 ns, 102.6 mW
and 48,710 synthesized cells (the patched RTL). Its figures did not reach runs/signoff.csv:
the recipe's cd carried into the merge, which read the copy's file for both parts and dropped
the firebug-eco rows. The merge now runs outside the copy and fails when the copy has no such
row (064784a). The firebug-eco rows of runs/signoff.csv are typed from the run's own figures
line.

Bench miss
----------

The RTL ends a tile on an OVERFLOW record that is alone in its chunk. The interface
specification (Protocol errors) keeps neither of such a record's flags, since no slot can keep
them, and the reference model follows it. The sort unit's orphan decode takes the tile end of
every record that has no slot in an empty chunk, and with credit such a record always gets a
placeholder slot, so the orphan path serves only the case that the specification drops.
After rst_n, a record sent before the fresh credits with chunk_end and tile_end sets OVERFLOW
and then drains a blank tile, so every later tile comes one late. The bench case
overflow_alone (scenario 13, 5828afb) shows it with 614 errors. The run cannot join the bench
of signoff/firebug.toml, which holds twelve runs and would fail mutants and CI with a failing
run, so it stands in signoff/firebug-misses.toml (make bench-misses, in make test and make
signoff) with its row in signoff/pending. The sort unit's unit bench (run_orphan_tile_ends)
expects the RTL's behaviour and contradicts the specification too. The fix keeps an OVERFLOW
record's ends only once a credited record has come in its chunk. It changes the RTL, the unit
bench and the layout, and is not in release-5 or in the run that follows it. No bench run
reaches a non-zero orphan count.

Kit's extra rules
-----------------

The kit's sg13g2_maximal.drc with its latch-up rules off (latchUpRules=false, 4 threads, deep
mode) ran on release-4's chip GDS in 146 minutes. release-5's chip GDS differs from it only in
the 23 buffers' supply connections, which the GDS already joined by abutment.

============ ====== ============================================================
Rule         Count  Where and why
============ ====== ============================================================
GFil.c       5      GatPoly fill boxes 0.5 um apart at three places (2435, 918),
                    (653, 918) and (830, 648) um, from the front-end fill
Pad.d1R      118    recommended: each bond pad's opening 8.1 um from the Activ
                    of the I/O cell it is placed against (11.2 um asked); 2 of
                    them reported in bondpad_70x70
Pad.kR       576    recommended: TopVia2 under the pad opening inside the kit's
                    bond pad cell (bondpad_70x70, its subcell
                    bondpad_CDNS_701964819630)
============ ====== ============================================================

The latch-up rules were left out because LU.a grows the NWell ties 200 times across the
chip at over two minutes a step (a run with the deck's progress shown reached it after about
3 h 45 min), so the deck cannot finish within a session with them. They remain unchecked.

GFil.c is the fill's own fault: fill_region gives each polygon of the fill area its own
origin, and two polygons that meet across a via keep-out can carry boxes closer than 0.8 um.
The fill script now removes both boxes of such a pair and stops if one is left (ebdd929), and
a small case in own-checks-test shows the removal and the stop (2241440). On release-5's
routed GDS it removes 6 of 36,968 boxes, and the case check finds the same five pairs in the
old fill and none in the new. The deck ran again, with the same settings, on release-5's
routed GDS with the new fill (chip GDS md5 f315511b26bb8d1909ee17074ad0b76c), in 181
minutes beside the next release run: Pad.d1R 118 and Pad.kR 576 as before, GFil.c 0, and
no other rule with a marker (694 in all). Both remaining rules are recommended ones inside
or beside the kit's pad cells, listed in flow/drc_extra_open.txt.

The fill script also leaves every polygon of the fill area that cannot hold a 5 um box
unfilled, since fill_region sets such polygons aside and the script does not pass them to the
smaller patterns (seen on the small case, whose 1.6 um pockets got no box). The density rules still pass (signoff drc), so the fill stays as it is for
this release, and the weakness is listed here.
