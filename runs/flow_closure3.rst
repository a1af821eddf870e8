Closure run 3 (not finished)
============================

Closure-3 was to answer closure-2's three misses with a third repair round on
closure-2's routes: a buffer 4 um outside the macro edge beside every SRAM output
whose farthest load lies over 100 um away, useful skew on the extracted slack ahead
of the setup repair, a setup margin of 0.3 ns, and a hold repair that sees the clock
leaves of the round before. It was staged by hand in a clean clone: closure-2's fill
output with its filler removed took the place of 5_2_route.odb, and the fill step ran
the round. No start reached detailed routing, so there is no closure-3 layout and no
sign-off figure.

What the round measured before it stopped (5_3_fillcell.log, slow and fast corners,
flow constraints):

=============================== ==============================================
Step                            Result
=============================== ==============================================
Extracted at the start          setup -0.32 ns, hold -0.07 ns (sign-off read
                                -0.318 and -0.065 on the same database)
SRAM outputs buffered           228
Useful skew                     rank_part[2], [3] and [4] later by 2, 4 and 3
                                buf_4 stages; setup +0.03 ns
Setup repair (margin 0.3 ns)    +0.30 ns on estimates
Hold in func, shift, bist       19 buffers in func; +0.05 ns in each mode
Setup after the hold repair     setup +0.30 ns, hold -0.11 ns
=============================== ==============================================

Each start stopped on an OpenROAD error, fixed before the next:

* GRT-0703 in the setup repair, twice: the incremental global router found no route to
  a pin. A new global route ahead of it (c270266) did not help, nor did moving the SRAM
  output buffers off the macros' blockage (b9d8bd1). With every net routed globally
  after the repairs instead (51c91e1), the round got past the repairs.
* invalid command name "NULL" in flow/port_clocks.tcl, four times, when the BIST flags'
  group had left its 0.25 ns window and was rebuilt. The guard for a start point that
  is no register (1b345d9) did not change it. With the port leaves named after the
  round (1ac1c75) the rebuilt root was placed, and the step stopped after it, also
  with new roots kept off the earlier leaves' nets (7e5f3b3). The cause was not found.

Open
----

* The group rebuild in port_clocks.tcl fails when a round finds leaves from an earlier
  round; a later round that only rebuilds groups outside their window is untested.
* The setup repair after the hold repair left hold at -0.11 ns on the flow's
  estimates, so the round would not have closed hold as it stands.
* The estimates of rerouted nets were 0.5 ns optimistic on the sort unit's long paths
  in both earlier rounds. The useful skew ahead of the repair and the larger margin
  are meant for that, and are not yet measured on a routed layout.
