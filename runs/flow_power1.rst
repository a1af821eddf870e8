Power trial 1: gated registers and a sized tree, to the first detailed route
===========================================================================

Release 1.0 (release-11) spent 69.5 mW of core power in the idle window, with no tile in flight,
and 93.2 mW in the peak window. The instance table put 40 mW of every window in clock buffers,
all of them sg13g2_buf_16, and 29 mW in flops, most of them on the free clock. This trial takes
the two causes together: the RTL puts registers behind clock gates on the condition under which
they hold, and the tree is sized to its load (runs record flow_cts_sizing). The tree builder
counted 7,899 sinks behind 369 gates and 478 on the free register tree of core_clk, against 4,011
behind 259 gates and 4,326 free in release 1.0. It ran
the flow from synthesis to the first detailed route and measured power with signoff on that
database. It was not signed off.

Run
---

A clean build of integration commit 7b4074c (gated RTL, sized tree) at 5 threads to placement
and 8 to 10 after, with flow/post_cts.tcl as committed in fc28cc2, in its own build folder. The
tree stage ran twice. The first tree read -0.20 ns of hold at the SRAMs' A_DIN at the slow
corner (make flow-timing on 4_cts.odb), because a clock gate is a sink of the SRAM tree, so
registers behind one are clocked only about 0.35 ns after the SRAMs::

    u_core.u_lvl1_b3.u_macro/A_DIN[6] (RM_IHPSG13_1P_256x48_c2_bm_bist)    2.71    2.51   -0.20 (VIOLATED)

fc28cc2 gives the 20 gates whose registers drive an SRAM input five sg13g2_buf_2 in front, as
the register tree has its five buffers, and the second tree stage met hold at the slow corner.
The mbist change of 4059ae6 (its gate takes a registered bist_mode) came after this run.

Power was measured by ``signoff run signoff/NAME.toml --only power`` for the peak, drain and
idle windows, on a copy of 5_2_route_unrepaired.odb (routed, before the route repair rounds), and
tabled by ``make power-tables``. Release 1.0's tables come from release-11's sign-off runs.

Power by kind
-------------

============== ============ ============ ============ ============ ============ ============
Kind (mW)      Peak, 1.0    Peak, trial  Drain, 1.0   Drain, trial Idle, 1.0    Idle, trial
============== ============ ============ ============ ============ ============ ============
Clock buffers  40.18        21.06        39.92        8.15         39.92        7.70
Clock gates    0.57         0.90         0.52         0.75         0.52         0.73
Flops          32.18        18.32        28.83        3.97         28.87        3.34
Logic          11.08        10.47        0.76         0.61         0.16         0.18
SRAMs          9.18         9.20         0.38         0.39         0.00         0.00
Pads           9.89         9.90         11.71        11.71        9.31         9.32
Total          103.09       69.84        82.12        25.58        78.78        21.27
Core           93.20        59.94        70.41        13.87        69.47        11.95
============== ============ ============ ============ ============ ============ ============

Core power is signoff's power_mw less pad_power_mw. The targets of release 1.1 are 65 mW in the
peak window and 20 mW in the idle window.

Power by unit
-------------

Each instance goes to its unit by name, or else to the units of the registers that it drives,
so a clock buffer whose leaves reach two units is "shared". In release 1.0 the tree builder
clustered leaves by place and most leaves were shared. In the trial each gate has its own
subtree, which goes to the gate's unit, so the blender's figure rises while the shared one
falls.

==================== ============ ============ ============ ============ ============ ============
Unit (mW)            Peak, 1.0    Peak, trial  Drain, 1.0   Drain, trial Idle, 1.0    Idle, trial
==================== ============ ============ ============ ============ ============ ============
Shared clock tree    29.71        6.65         28.58        4.93         28.53        4.80
Blender              16.82        24.51        8.80         0.23         8.79         0.22
Sort unit            12.81        4.41         12.01        3.01         12.01        3.01
SRAMs and wrappers   12.47        10.40        3.40         0.64         2.98         0.11
Mask unit            9.64         7.38         7.52         0.19         7.52         0.19
Bank interface       5.27         3.52         3.38         1.30         3.29         0.72
Link receiver        2.00         0.98         2.00         0.88         2.00         0.89
BIST                 1.49         0.03         1.44         0.02         1.44         0.02
Writeback            1.30         0.33         1.59         0.93         1.22         0.27
Spares               1.12         1.46         1.12         1.46         1.12         1.46
SPI registers        0.27         0.09         0.27         0.09         0.27         0.09
Clocks and resets    0.16         0.17         0.16         0.17         0.16         0.17
Fill, taps, decap    0.12         0.01         0.12         0.01         0.12         0.01
Pads                 9.90         9.91         11.71        11.73        9.31         9.33
==================== ============ ============ ============ ============ ============ ============

At idle, what is left in the core is the trunk down to the gates and the leaves of the free
registers (4.8 mW shared), the sort unit's gates and the leaves that drive them (1.72 mW of
buffers and 0.60 mW of gates) with its free registers (0.68 mW), and the 168 spare flops, which
hang on the free tree (1.5 mW).
The pads' 9.3 mW at idle is mostly raster_clk into 8 pF, which the interface specification
(Raster output) keeps running whether or not words are sent, so it stays.

Clock tree
----------

make flow-clock-tree on the second tree stage's 4_cts.odb (placement parasitics):

=========================== ================================== ==================================
core_clk                    Slow corner                        Fast corner
=========================== ================================== ==================================
Cells                       1,851 buf_4, 1,100 buf_8, 100 buf_2, the same
                            5 buf_16, 361 gates, 1 inverter
Register levels             14 to 26                           14 to 26
Register insertion          1.981 / 2.557 / 3.461 ns           0.845 / 1.093 / 1.465 ns
Register skew               1.479 ns                           0.621 ns
SRAM insertion and skew     1.840 ns, 0.006 ns                 0.784 ns, 0.003 ns
SRAM lead over registers    0.717 ns (means)                   0.309 ns
Port registers about mean   -0.265 to +0.904 ns                -0.115 to +0.373 ns
Worst clock pin slew        0.072 ns                           0.032 ns
Worst setup, worst hold     -0.203 ns, +0.048 ns               +1.785 ns, -0.020 ns
=========================== ================================== ==================================

link_clk has 45 buf_4, 46 buf_8 and 8 gates over 218 registers, and spi_clk 16 buf_8 and one
buf_16 over 57. The clock network drew 12.2 mW at the typical corner with every clock running and
the data held still, against 35.0 mW for release 1.0 by the same report (flow_cts_sizing).

Timing
------

============================== =================== ===================
Stage (flow's own figures)     Release 1.0         Trial
============================== =================== ===================
Tree, slow setup (flow-timing) -0.35 ns            -0.20 ns
Tree, slow hold (flow-timing)  +0.11 ns            +0.05 ns
Tree, hold cells               1,002               633
Global route, overflow         0                   0
Global-route repair, WNS       -0.509 ns           -0.997 ns
Detailed route, violations     0                   0
Route repair, first rounds     -0.88, -0.82 ns     -1.17, -0.81 ns
============================== =================== ===================

The global-route repair reads both corners in one session and read worse than in release 1.0,
on the same blender endpoints (history_data, e4 colour registers) that bound release 1.0. The
product gate's subtree is eleven levels deep and the history gates' seven, so the stage that
launches into history_data is clocked later than the one that captures it. The route repair's
first rounds, on extracted parasitics, followed release 1.0's course.

The route repair then stopped in its first hold pass, with one endpoint at -0.026 ns and 41 more
under the 0.05 ns margin::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core.u_bank_if.lvl_write_en\[1\]$_DFF_PN0_/Q'.

That register drives u_lvl0_b1's A_WEN (slack +0.008 ns) through the SRAM input buffer that the
round had just put beside the pin for its slew, and the round marks such buffers dont_touch, so
the hold repair found no load that it could put a delay ahead of. The round already lifted the
flag for repair_design, which stopped the same way in release-7 (RSZ-3006); the hold repair
now gets the same treatment (flow/repair_steps.tcl). Delay cells ahead of the scan inputs that
share a net with an SRAM pin, tried first, did not reach the cause and were dropped. With the
fix, the first round ended every mode's hold passes at +0.05 ns and setup at -0.79 ns on the
flow's estimates, where release 1.0's first round had ended at +0.03 ns.

Setup skew between gated groups
-------------------------------

The blender lane's worst paths run from the product stage (u_product_gate, 268 registers) into
the history entries (u_history_gate, 48 to 60 registers each). In a tree-only session on the
placed database (clock_tree_synthesis with the flow's settings, placement parasitics, slow
corner), the product gate's subtree took 1.74 ns from the gate to e4_colour_backdrop[0] and the
history gate's 0.92 ns to history_data[3]. The product registers are spread over a wide part of
the lane, so the tree builder's H-tree below that gate has five buffers in series on its first
branch, and the tree builder balanced no gate's subtree against another's::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 0 delay buffers

Two changes were tried in that session and changed nothing: -balance_levels (the same tree, the
same -0.99 ns on the path), and moving each gate to the centre of its registers before the tree
(368 gates, 92 um on average).

On the flow's 4_cts.odb (slow corner, placement parasitics), every gate's clock pin sat at 1.84
to 2.35 ns, and the mean arrival at its registers was 2.28 to 2.29 ns for half of the 361 core
gates, against 2.56 ns for the free registers. The deep subtrees are those of the large groups:

=================================== ========= ==================
Gate                                Registers Mean arrival (ns)
=================================== ========= ==================
u_sort_unit.u_select_gate           149       3.278
u_blender...u_lane.u_product_gate   269       3.217
u_blender...u_lane.u_operand_gate   181       3.173
u_mask_unit.u_stage_gate            546       3.070
u_sort_unit.u_out_gate              116       2.613
u_link_rx.u_record_gate             129       2.507
=================================== ========= ==================

Power-2: gated subtrees balanced
--------------------------------

flow/gate_balance.tcl (e71629a), sourced by flow/post_cts.tcl after the SRAM-input gates' offsets,
measures each gate's registers' mean arrival against the free registers' and reconnects the clock
pin of every gate over 0.2 ns late to the nearest earlier net of its own branch that makes up the
difference under the fanout limit of 8. The gates ahead of SRAM inputs keep their offset. The
tree stage and global route ran again on power-1's placement (12 threads). In the flow's session
16 gates moved, among them::

    gate_balance: u_core.u_blender.g_lane\[0\].u_lane.u_product_gate.u_gate 1.060 ns late, clocked from clknet_1_1_4_core_clk, 1.157 ns earlier
    gate_balance: u_core.u_sort_unit.u_select_gate.u_gate 0.984 ns late, clocked from clknet_2_2_0_core_clk, 0.976 ns earlier

=============================== ============ ============ ============
Stage                           Release 1.0  Power-1      Power-2
=============================== ============ ============ ============
Tree, slow setup (flow-timing)  -0.35 ns     -0.20 ns     -0.15 ns
Tree, slow TNS (flow-timing)    -2.34 ns     -2.49 ns     -1.48 ns
Tree, slow hold (flow-timing)   +0.11 ns     +0.05 ns     +0.01 ns
Tree, hold cells                1,002        633          379
Global route, overflow          0            0            0
Global-route repair, WNS        -0.509 ns    -0.997 ns    -0.161 ns
Global-route repair, TNS        -11.1 ns     -60.5 ns     -0.4 ns
=============================== ============ ============ ============

Two of the moved gates clock SRAM read registers (u_lvl0_b0 and u_lvl1_b1), whose capture is
now earlier on the SRAM read path; the tree stage shows no violation there. Power-2 stopped after
global route for want of time; its detailed route, repair rounds, power and sign-off are for the
release run of 1.1.

Mutants
-------

The gated RTL moved signoff's mutant draw. make mutants on it caught 24 of the 30 drawn over
all modules (85% needed), with two more proved equivalent, and passed the control draw. The
extra bench (tests/firebug_extra_tb.sv) kills two of the six survivors and brings the draw to
26 of 30: a BIST run with one bit of bin word 255 forced to 1 after March C-'s last write to it
(read_tail[0] stuck at 0 showed done three cycles before the fail flag), and SPI frames whose
MOSI and spi_cs_n change at the falling edge, the near end of the interface's window (spi_sclk
inverted at its pad read ID as 0000). These four survive, and no stimulus at the pins shows
them:

* u_bin's read gate enable stuck at 1, and u_lvl1_b3's read_pending stuck at 1 (also a survivor
  of release 1.0). The kit's SRAM model changes its output only on a read, so loading the read
  register every cycle reloads the word it holds, and every user reads it only after its own
  read.
* The link hold synchronizer never reset (release 1.0 too). Its stale value lasts only until
  link_clk's second edge after rst_n, the edge that releases every flop that reads it.
* Bit 7 of the constant in orphan_ahead's clear branch (release 1.0 too). The same branch clears
  orphan_count, and orphan_ahead is read only while the count is not zero.

The bench alone stays at 24 of 30, and an extra bench does not count at a release.
