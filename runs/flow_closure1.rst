Closure run 1
=============

The fixes for release-2's misses went into one full run from a clean clone of commit
e43d724 at 8 threads, stage by stage: make place, make cts, global route, detailed
route, then the repair stage on the routed database (make route-repair, scripts as
committed in 03c1dc6). make signoff then ran finish, chip-gds and the sign-off
steps on it at 08302b4 (signoff 1.6d). Timing figures under Flow are the flow's, at
the slow corner; those under Sign-off are signoff's.

Causes and fixes
----------------

* E5 setup. Release-2 failed by 1.02 ns at history_data, whose entry 1 drove both the
  forwarding mux and the write data of all eight banks. The banks now take entry 1
  from a register of their own (rtl/blend_lane.sv). Entries 1 to 4 then stayed
  together at global placement, but entry 0 still spanned x = 569 to 3,637 um. After
  detailed routing the flow's extraction (OpenRCX, capacitance scaled by 1.12 as
  sign-off does) read -0.88 ns at history_data[15], with 0.43 ns of clock skew
  against the path and about 0.9 ns on the wire into the register. Sizing on the
  routed database did not move it. A later clock for the eight registers of that
  byte (flow/useful_skew.tcl, 4 to 9 buf_4 stages, only where the register's own
  paths keep the time) closed it in the repair session.
* Recovery. The reset fanout chains of buf_1 at 1.8 ns are gone under the flow's
  1 ns slew limit. Recovery reads +0.99 ns after detailed routing (was -0.70).
* Shift hold. A hold repair per test mode after the tree (flow/mode_hold.tcl) took
  shift from -0.29 to +0.05 ns with 32 buffers, and the repair stage repairs hold in
  every sign-off mode again. The bist session read -3.69 ns on raster outputs, the
  generated clock's latency mixing the two corners, and changed nothing there.
* Mode nets. The repair stage lifts the case analysis on test_mode and bist_mode for
  repair_design, so their nets are buffered (70 buffers in 116 nets in that call).
* Detours (review item C1). u_mask under lvl1_b3 and a 40 um hang channel:
  make flow-detours counts 68 nets over 500 um beyond their half-perimeter, against
  122 on release-2's DEF.
* Grid. The Metal1 rails no longer join the core ring, and a TopMetal1 strap stands
  14.76 um inside each vertical core edge. The composed peak now adds the drain's own
  power (drain window minus idle window). On release-2's reports that method gives
  1.26% (VDD) and 1.21% (VSS) and 80% and 84% of the Metal1 limit. This run's grid
  was not measured, since its power and IR checks were not run.

Flow
----

=========================== ================================================
Stage                       Result
=========================== ================================================
Placement repair            WNS -0.38 ns (history_data[10]), flow constraints
Clock tree                  WNS -0.48 ns after repair, 776 hold cells, 109
                            chained rebuffer cells removed
Global route                no overflow, 4.80 m; WNS -1.05 ns before repair,
                            -0.86 ns after
Detailed route              53 min, 0 violations, 0 antenna violations
Repair on the routed        -1.29 ns (two corners, flow constraints) at the
database                    start, -0.98 after sizing, +0.08 after useful skew,
                            +0.10 after the hold repairs; hold at least +0.01 ns
                            in func, shift and bist; 966 nets rerouted, 0
                            violations, 0 antenna violations
=========================== ================================================

.. image:: flow_closure1_congestion.png

Sign-off
--------

SIGNOFF FAIL, 24 checks passed. DRC (0 markers), LVS, antenna, grid, IR drop and
power passed. Failed: crossings and record. Open: slack, clocks, electrical and
routing (the top-layer 'tool:' row).

============================== ==============================================
Figure                         Closure-1 sign-off
============================== ==============================================
Setup, func and bist, slow     -0.42 ns, 4 endpoints, -1.11 ns in all
                               (quarter_select[2] to rank_part[3], sort unit)
Hold, every mode and corner    +0.046 ns (shift, fast)
Recovery                       passed
Static IR drop, peak window    1.11% (13.3 mV) at 101.2 mW
Port skew, link_clk            0.81 ns (0.6 allowed), the nine falling-edge
                               capture flops
Port skew, raster and BIST     passed (within 0.5 ns)
Clock slew, typical            235.5 ps at sort_unit low_at_or_above[6]/CLK
                               (150 allowed), one pin
Capacitance                    eight SRAM A_DOUT pins at 66 to 79 fF (64 allowed)
Fanout                         clkbuf_0_u_core.spi_clk drives 16 (8 allowed)
Crossings                      u_link_hold_sync stage 1 feeds scan_lockup_42
Cell area                      1,093,330 um2, 61.5% of the core
============================== ==============================================

* Setup. The flow read +0.10 ns at the end of the repair stage and -0.10 ns on the
  same path from the finished database's nominal extraction. The repair's 966
  rerouted nets had been judged on global-route estimates, and their detailed
  routes came out longer. The path crosses the sort unit through eleven wire
  buffers. The fix is a second repair round on extracted parasitics of the repaired
  routes (flow/fill_repair.tcl, before the filler).
* Link port skew. The pad's falling edge reaches the core 0.61 ns later than its
  rising edge at the slow corner (u_pad_link_clk p2c, 0.78 against 0.17 ns), and the
  falling-edge flops sat behind the same eight tree levels as the rest of the
  domain. Their inverters now hang on the tree's root net (flow/port_clocks.tcl).
* Capacitance. The repair stage's repair_design judged the SRAM output nets on
  global-route estimates, before the macro pin diodes went on them. The second round
  repairs capacitance on extracted parasitics.
* Fanout. The tree builder gave the spi_clk root sixteen leaves. Clock nets over
  eight loads are split by position (flow/port_clocks.tcl).
* Crossings. Scan stitching by position put the second stage of u_link_hold_sync
  ahead of the first, so the first stage also fed the lockup latch into the next
  clock branch. The repair rounds swap such a pair in the chain.

Open
----

* Port skew: flow/port_clocks.tcl, tried on release-2's tree, stopped on this run's
  routed tree ("bist_core_clk rise needs 10 leaves, more than one root can drive")
  and was left out. The falling-edge link registers read +0.88 ns from their
  clock's mean in that attempt, so the link port stays open.
* The metal-only ECO needs a spare inverter within 50 um of RASTER_CTRL.word_order;
  on release-2 the nearest free pair was 104.8 um away.
