Closure runs 5 and 6 (global route of the sort unit fix)
========================================================

Closure-5 was the first full run of the RTL after release-3's rtl miss (d58d286, the sort
unit's merged select registers) and of the SRAM input slew step (889a4ea). It ran make
signoff in a clean clone of 889a4ea at 12 threads and was stopped in global routing, which
did not converge. A second clone of the same commit at 6 threads (run 7) was stopped after
global placement, to see whether the placement depends on the thread count. Closure-6 ran
the floorplan fix that followed (37f1023) in a clean clone at 6 threads; the session ended
in its placement repair.

Closure-5: what happened
------------------------

=============================== ==============================================
Stage                           Result
=============================== ==============================================
Synthesis                       48,931 cells (release-3: 48,750); the 181 more
                                are the select registers kept under their own
                                names and their logic
Global placement                routability mode ended on the iteration with
                                the least congestion and reverted its
                                inflation: "Total routability artificial
                                inflation: 0.00 (+0.00%)", final weighted
                                congestion 1.2045 (release-3: +2.29%
                                inflation)
Placement repair                setup -0.258 ns (u_blender lane,
                                e4_colour_source[30])
Clock tree                      setup -0.307 ns after repair; 2,526 buf_16
                                clock buffers (release-3: 2,260)
Global route                    overflow 33,649 at the 5th extra iteration
                                (release-3: 68), 25,614 at the 10th, 24,337
                                at the 15th, 24,450 at the 20th; the router
                                then took the non-default rule off the sort
                                unit's gated clock nets (GRT-0273) and ran on;
                                stopped after about 60 minutes in the step
=============================== ==============================================

Run 7 (the same commit at 6 threads) gave the same global placement to the last digit
(final weighted congestion 1.2045, the same area of each unit in each region), so the
difference from release-3 comes from the netlist, not from the thread count.

Diagnosis
~~~~~~~~~

The placement's cell area by unit and region (a scratch openroad -python script over
3_3_place_gp.odb) put 10,787 um2 of u_sort_unit in the west end column of the core: between
the core's west edge and the macro band (x 355 to 572 um), from the level-1 SRAM row to the
core top (y 791 to 1,244 um). Release-3 had none of the sort unit there. Of that area 7,769
um2 lay in the strip x 355 to 421 um and about 5,000 um2 at the west end of the channel.
The 200 um bin at x 400 to 600, y 600 to 800 rose from 0.64 cell utilization at placement to
0.86 after the clock tree, which put 182 buf_16 clock buffers there for the sort unit's
gated clocks.

A scratch global route on closure-5's clock-tree database with less derated Metal2 and
Metal3 (adjustments 0.5 and 0.35 in place of 0.65 and 0.5) still had 25,900 overflow at the
5th iteration, so the capacity derate is not the cause. Of the 28,697 overflow at its 10th
iteration, 20,371 lay on edges of zero capacity over the level-1 SRAM b0 and the bin SRAM at
x 800 to 1,000 um (5,252 in the tile at 900, 800 alone; 2,733 at 800, 600): nets from the
cells in the west column forced across the macros.

The floorplan's soft blockages over the corridors beside the band hold the legaliser but not
global placement. The fix (37f1023) is a partial blockage with a density cap of 15% over
each end column, from the level-1 row to the core top and from the core edge to the band,
so that global placement keeps most logic in the band's rows and the channel.

Global route at placement, before and after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same scratch global route (the flow's layer adjustments, 20 extra iterations, 4
threads) on each run's 3_3_place_gp.odb, before placement repair and the clock tree. Report
entries are the overflowed edges listed in the congestion report of the 5th extra iteration:

=============================== =================== ==========================
Figure                          Closure-5 placement Closure-6 placement (fix)
=============================== =================== ==========================
Report entries, 5th iteration   9,564               95
Overflow (max H / max V / all)  19 / 22 / 24,849    2 / 3 / 44
Wire length                     8.51 m              3.87 m
=============================== =================== ==========================

Closure-6 (37f1023) up to placement repair
------------------------------------------

Global placement kept its routability inflation: "Total routability artificial inflation:
10086.01 (+1.14%)", final weighted congestion 1.1313. The end columns hold about 2,300 um2
of cells each (west column: 896 um2 of top-level cells, 686 spares, 354 bank interface, 354
blender, none of the sort unit), and the sort unit is back in the band's rows at y 400 to
600 um. The session ended in placement repair; the next full run starts from this commit.

SRAM input slew step, probe on release-3
----------------------------------------

The new MACRO INPUT SLEW step (flow/repair_steps.tcl, limit MACRO_INPUT_SLEW = 0.45 ns at
the slow corner) was run in a scratch session on release-3's 6_final.odb with its slow SPEF:
it buffered 5 SRAM inputs (bin A_DIN[3] at 0.467 ns; A_BIST_EN of level-0 b1, level-1 b1 and
the mask SRAM at 0.621, 0.583 and 0.682 ns; level-1 b0 A_DIN[46] at 0.754 ns on that SPEF),
and left the worst SRAM input at 0.444 ns with no SRAM pin among the slew violators. The
step has not yet run in a full run.
