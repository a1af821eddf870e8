Closure run 2
=============

Closure-1's sign-off missed by 0.42 ns of setup in the sort unit, although its repair
stage had ended at +0.10 ns on the flow's extraction. That stage rerouted 966 nets and
judged them on estimates, and their detailed routes came out slower. The repair steps
therefore moved into flow/repair_steps.tcl, which the repair stage runs first and the
fill step runs again on the repaired routes (flow/fill_repair.tcl, PRE_FILLCELL_TCL).
Each round also gives the port registers clock leaves of their own, splits clock nets
over the fanout limit and swaps synchronizer stages that the scan stitch ordered
backwards.

Closure-2 was staged by hand in a clean clone of d247ba7 with closure-1's build folder
copied in up to the repaired routes. The first round is closure-1's repair stage, made
by the 03c1dc6 scripts: the checksum file of the repair stage was written again by hand
so that make would not repeat it, and the stage dates were set in closure-1's order.
The fill round and everything after it ran from make signoff at 8 threads. Five starts
of the fill round stopped early on errors, each fixed before the next: a missing bracket
in port_clocks.tcl (b115e95), EST-0005 (b367fdd), EST-0104 when placement estimates came
before the repairs (2fe5217), RSZ-0074 from stored global routes that lack the diodes
antenna repair added after them (b99f601), and EST-0104 again on a hold repair after
the clock leaves (0632ec4). The run that finished used the scripts of 0632ec4.

Fill round
----------

The round's extraction of the repaired routes read -0.42 ns, sign-off's own figure for
closure-1. From the log (5_3_fillcell.log):

================================ ==============================================
Step                             Result
================================ ==============================================
Extracted, slow and fast         setup -0.42 ns, hold +0.05 ns
repair_design                    9 cells resized, 16 buffers
Setup repair (margin 0.15 ns)    27 cells upsized; +0.16 ns on estimates
Useful skew                      no endpoint left to skew
Hold, func, shift, bist          5 hold buffers in func; +0.05 ns in each mode
Port clock leaves                link falling edge: 9 flops on 3 leaves on the
                                 tree's root net, +0.275 ns from the clock mean
                                 on estimates (was +0.88); raster words: 17 on
                                 5 leaves, -0.01 ns; BIST flags: 11 on 8 leaves,
                                 +0.04 ns; spi_clk root's 16 loads split over 2
                                 buffers
Scan order                       u_link_hold_sync stages swapped
Reroute                          363 nets, 42 macro pin diodes; 1,780, 751,
                                 718, 7 and 0 violations; 24 min for the step
================================ ==============================================

Sign-off
--------

make signoff, signoff 1.6d: SIGNOFF FAIL, 25 checks passed. clocks failed only
because its pending row had nothing left under it. Crossings and clocks pass in every
mode and corner, so their rows went. DRC (0 markers), LVS, antenna, grid, IR drop,
power, equivalence and the gate-level bench passed.

============================== ==============================================
Figure                         Closure-2 sign-off
============================== ==============================================
Setup, slow corner             -0.318 ns (func and bist)
Hold                           -0.065 ns (fast corner, every mode)
Port skew                      passed on all ports, all corners
Clock slew, typical            121.7 ps (150 allowed)
Static IR drop, peak window    1.12% (13.4 mV) at 101.9 mW
Cell area                      1,095,720 um2, 61.6% of the core
Placed cells                   59,494
============================== ==============================================

What still failed:

* Setup -0.32 ns, func and bist at the slow corner, 3 endpoints, quarter_select[0] to
  rank_part[3] in the sort unit. The round had read +0.16 ns on its estimates: the
  rerouted nets again came out about 0.5 ns slower on this path.
* Hold -0.065 ns at the fast corner, 10 endpoints, u_mbist.fail[4] to the scan input of
  u_blender.resolve_x1[1]. The BIST flags' new leaves clock them 0.24 ns earlier, and
  the leaves come after the round's hold repair.
* Capacitance on four SRAM outputs, 66 to 70 fF against 64 (u_lvl1_b2 A_DOUT[15] at
  69.6 fF). repair_design sees these nets on its own wire estimate, under the limit.

The third round (runs/flow_closure3.rst) answers each: a buffer beside every SRAM
output whose farthest load lies over 100 um away, useful skew on the extracted slack
before the setup repair, a setup margin of 0.3 ns, and a hold repair that sees the
leaves built in the round before.
