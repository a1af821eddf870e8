Clock tree sized to its load
============================

Release 1.0 builds its clock tree from sg13g2_buf_16 alone. flow/config.mk gave the tree builder
no buffer list, so it inferred one and took the strongest cell for the root, the trunk and every
leaf, although a leaf drives at most eight clock pins of about 3 fF. The release-11 database
holds 2,257 sg13g2_buf_16 on core_clk, 40 on link_clk and 20 on spi_clk, and 736 dummy loads
(clkload cells, 58 of them sg13g2_buf_16). We now give the tree builder a buffer list and a root, trunk and leaf cell chosen by the load
each drives, and no dummy loads (flow/config.mk, CLOCK TREE).

Runs
----

Every run starts from release-11's placed database (3_place.odb and 3_place.sdc, copied) and
runs the project's tree stage (NUM_CORES 4 for cts-t0, 3 for the others): the ORFS step
``do-cts`` with ``DESIGN_CONFIG=flow/config.mk`` (tree, flow/post_cts.tcl with its five offset
buffers, repair, decap), then the rule
``4_cts_modes.stamp`` of flow/flow.mk (hold repair for the shift and bist modes). The trials set
``CTS_ARGS`` on the make command line. Run cts-t0, with release 1.0's settings, gave a
4_cts.odb with the md5 sum of release-11's (5014a4fd7919f58f1540fd10b8045f3d), so release-11's
figures below are also those of this setup.

========= ============================================================= =================
Run       Change and reason                                             Clock power (typ)
========= ============================================================= =================
cts-t0    release 1.0 settings, to check the setup                      35.0 mW
cts-t1    list buf_2 to buf_16, root buf_16, trunk buf_8, leaf buf_4    16.8 mW
cts-t2    root buf_4, because t1 left 1,056 buf_16, nearly all in the   15.0 mW
          subtrees of the 258 clock gates
cts-t3    buf_16 out of the list, because t2's last 24 buf_16 were      14.6 mW
          dummy loads
cts-t4    no dummy loads, because clusters behind a buf_4 leaf differ   13.6 mW
          by only about 10 ps
cts-final flow/config.mk as committed, no command-line settings         13.6 mW
========= ============================================================= =================

cts-final's 4_cts.odb has the md5 sum of cts-t4's (45086e5969b95b73aadcc99c453cbb70).

t1 showed that the tree builder puts the root buffer at the root of every clock net it builds,
and that the bottom buffers of a small net take the same cell. A scratch count of t1's
sg13g2_buf_16 by fanout, loads and name (digits as N) gave, among others::

    197 fo5 sg13g2_inv_1 sg13g2_sdfrbpq_1 clkbuf_N_N__f_u_core.u_sort_unit.g_slot\[N\].u_key_gate.gclk
    128 fo4 sg13g2_buf_16 clkbuf_N_u_core.u_sort_unit.g_slot\[N\].u_key_gate.gclk
    128 fo2 sg13g2_buf_16 clkbuf_N_u_core.u_sort_unit.g_order\[N\].u_order_gate.gclk

The root cell is therefore chosen for a clock gate's subtree (two to four buffers close by), and
sg13g2_buf_4 serves the main root as well, whose first span and two trunk buffers are about
30 fF. The ``-tree_buf`` cell sg13g2_buf_8 was kept through t1 to t4 so that the register tree's
17 stages keep release 1.0's insertion delay. Inverters are used only as the local inverters of
falling-edge registers, since flow/port_clocks.tcl, flow/useful_skew.tcl and flow/skew_eco.tcl
walk the tree through sg13g2_buf_* cells only.

Figures
-------

The figures come from ``make -f flow/flow.mk flow-clock-tree FLOW_VARIANT=final``
(flow/clock_tree_report.tcl, one corner a session, constraints/func.sdc, placement parasitics,
all clocks propagated) and from the same script on release-11's 4_cts.odb. Hold cell counts and
the flow's own slack come from the runs' logs (cts-t0 for release 1.0) and a scratch count of
the hold cells' loads. Clock power is OpenSTA's Clock group at the typical corner with the data held still, so it is an estimate before routing. Latency is the
late arrival less the edge's time. Levels count every cell from the pad to the pin, clock
gates included.

================================================ =========================== ===========================
Figure                                           Release 1.0 (release-11)    cts-final
================================================ =========================== ===========================
core_clk tree cells                              2,257 buf_16, 23 buf_8,     1,777 buf_4, 418 buf_8,
                                                 86 buf_2, 133 buf_1, 426    5 buf_16 (offset),
                                                 inverters, 258 gates        1 inverter, 258 gates
sg13g2_buf_16 on all three trees                 2,317                       7
Levels to registers, to macros                   15 to 25, 14                15 to 25, 14
core_clk insertion, slow (min/mean/max)          2.061 / 2.736 / 3.860 ns    2.083 / 2.760 / 3.827 ns
core_clk skew, slow / fast                       1.799 / 0.763 ns            1.744 / 0.732 ns
core_clk insertion, fast (mean)                  1.187 ns                    1.184 ns
Macro lead over registers (means), slow / fast   0.812 / 0.357 ns            0.830 / 0.361 ns
core_clk port registers about the mean, slow     -0.330 to +1.124 ns         -0.375 to +1.067 ns
link_clk insertion mean, skew, slow              1.383, 0.788 ns             1.399, 0.733 ns
spi_clk insertion mean, slow                     1.169 ns                    1.169 ns
Worst clock pin slew, typical                    35 ps                       47 ps
Clock power, typical, data still                 35.0 mW                     13.6 mW
Worst setup slack, slow                          -0.352 ns                   -0.309 ns
Worst hold slack, slow / fast                    +0.106 / -0.003 ns          +0.037 / -0.036 ns
Hold cells, tree step and shift mode             1,002 and 37                1,171 and 23
Delay cells on macro inputs (all kinds)          333                         460
Flow's last setup WNS after the tree step        -0.445 ns                   -0.394 ns
================================================ =========================== ===========================

Lines from cts-final's report::

    TREE core_clk   register levels 15 to 25, insertion 2.083 / 2.760 / 3.827 ns (min/mean/max), skew 1.744 ns
    TREE core_clk   macro lead over registers 0.830 ns (means)
    TREE core_clk   worst clock pin slew 0.047 ns
    Clock                  9.02e-03   4.62e-03   6.71e-06   1.36e-02  20.6%

The tree's power falls by 21.4 mW at this stage, and insertion delay, skew and the macro lead
change by at most 0.06 ns from release 1.0 at either corner. The skew figure is set by its two
extremes, a scan lockup latch and the raster divider, not by the leaves.

The tree walk of flow/port_clocks.tcl (its procedures tree_sink, tree_root and leaves_below,
sourced in a scratch session) gave the same leaf net, root net and number of leaf nets below the
root on cts-final as on release-11 for 48 registers on core_clk, link_clk, spi_clk and the key
gates, for example::

    WALK u_core.u_writeback.raster_clk_out$_DFF_NN0_: leaf net clknet_leaf_436_core_clk_regs, root core_clk (driver u_pad_clk), 674 leaf nets below

Offset buffers
--------------

The five sg13g2_buf_16 that flow/post_cts.tcl puts in front of the register tree still carry
most of the lead. A scratch session on cts-t3 measured the chain at 0.453 to 0.501 ns (slow) and
0.198 to 0.219 ns (fast). Without it the lead of the macros over the registers would be about
0.33 ns at the slow corner, against the 0.8 ns that the plan's hold budget at the macro inputs
assumes, so the buffers stay. The registers that feed the macros' inputs led the macros by
0.962 ns (mean) in cts-t3 and 0.915 ns in cts-t0 at the slow corner.

Risks
-----

* Hold. The tree step placed 169 more hold cells than release 1.0, 127 of them on macro inputs
  (A_DIN 272 to 368), although the lead did not shrink. The A_DIN paths sit near the repair's
  0.05 ns margin before repair (about 0.06 ns at the slow corner), so small changes push many
  pins over it. The macros' clock slew rose from 40 to 74 ps at the slow corner (cts-t3), which
  raises their hold time by about 16 ps.
* Hold at the fast corner, one corner alone. Paths from the key-gated slot registers to
  ``key_above`` miss by 0.036 ns (release 1.0: 0.003 ns). The gate now drives an sg13g2_buf_4
  instead of a buf_16, so the data arrives 18 ps earlier, and the capture clock 12 ps later.
  The flow's two-corner session sees these paths met, as it did for release 1.0, and leaves
  them to the route stage's repair rounds.
* The bist mode hold step still ends at -3.62 ns on 11 endpoints (release 1.0: -3.52 ns), as
  before.
* Clock slew is 47 ps at the typical corner against sign-off's 150 ps, before routing.

Not checked
-----------

Routing, the route stage's repair rounds (flow/port_clocks.tcl, whose own port leaves are still
sg13g2_buf_16, and flow/useful_skew.tcl) and the setup skew ECO were not run, so sign-off's
clock slew, port skew and slack on the routed database, and the idle and peak power with the workload's activity, are
still to be measured in a release run. Port skew is judged here only by the spread of the port
registers at the tree stage, which the route stage rebalances. The later RTL's added clock
gates were not tried.
