Release run 12: release 1.1
===========================

Release-12 was the release run of release 1.1, the power recovery: ``make signoff
NUM_CORES=12 ECO_THREADS=4`` in a fresh clone of 14eebd7 with an empty build folder, started at
09:05. Three starts before it stopped at or before global route, each on a fault that its own
reports or a probe of its database showed; each fault's fix is in 14eebd7. Release-12 itself
stopped in its first route repair round, and sign-off's clock check on its detailed route
failed; the fixes are in 0f4c664, whose release run (release-13) had not ended when this record
was written. Release 1.1 is therefore not signed off.

Starts that stopped
-------------------

Start 1 (95fc27b, the head that the power-2 record describes). The tree step's hold repair, on
the flow's constraints, found -160.6 ns of hold at u_core.u_spi_regs.request_data[1]/SCD and
strung about 140 sg13g2_dlygate4sd3_1 on it; the shift-mode repair then read -33.01 ns of setup
on that path (make's log, mode-hold). report_checks between link_clk and spi_clk on 4_cts.odb
showed one path: the gated RTL's scan stitch starts chain 4 (which enters on link_d[4]) at that
spi_clk register, and the flow's SCD multicycle (setup 3, hold 2) set the hold edge 160 ns after
launch. No functional path joins the two clocks, so the flow's constraints now cut them apart
(d921334). On the same database, as a netlist, signoff's logic checks (size, structure, equiv,
rtl), gatesim (24 of 24) and the netlist simulations passed, and crossings failed: the stitch
had put u_link_por_sync.sync_release[0] last in its clock branch's run, so its lockup latch
loaded the first stage beside the second. The stitch now keeps a first stage from ending a
branch's run (d825c96); run again on start 1's placement, the old order gives that one fault
and the new one none.

Start 2 (d825c96) was stopped by hand at global route. power-1's routed database, signed off
for clocks alone, had failed 11 of 27 items: the bist mode's port registers (the BIST's fail
flags and state, behind one gate whose subtree spread over the die) 1.65 ns after the mean
arrival (0.5 allowed); link_clk's port registers 0.96 ns after its mean (0.6), because the FIFO
entries' gates hang on the early SRAM tree; the link registers in shift mode, through the test
clock mux, 1.73 ns after core_clk's mean (1.5); and 152 register clock pins over 150 ps at the
typical corner. Own timing sessions on start 2's tree database (placement parasitics; not
signoff's check) read the same kinds: the BIST's fail flags 1.89 ns late, and 82 clock pins over
150 ps at the typical corner, most on nets with a sink 0.3 to 1.35 mm from its driver. The fixes:
the BIST controller back on the free clock (f7a7fe3), and after the tree, far sinks buffered and
slow clock drivers upsized (flow/clock_wires.tcl), the gates balanced against their clock's
free registers in both directions in two passes, and the link test clock mux fed from an
earlier net (63dd0b0). Tree steps on start 2's placement with those scripts read 0 clock pins
over 150 ps at the typical corner and met hold at the tree stage.

Start 3 (63dd0b0) stopped in its tree step with EST-0104 (inconsistent parasitics state): after
gate_balance.tcl moved a gate's clock pin by odb, the next timing query failed. 14eebd7 estimates
the parasitics again after each move and removes buffers left without load after each pass. A
tree step on start 3's placement with 14eebd7 (the tree trial below) passed; release-12's own
tree step, on the same placement at the same thread count, wrote the same database (sha1
116a12d3e536 in both logs).

Tree trial
----------

make flow-clock-tree on the tree trial's 4_1_cts.odb, which equals release-12's, at the slow
corner (placement parasitics, constraints of the func mode):

============== ====================================================================
Clock          Slow corner
============== ====================================================================
core_clk       4,186 cells: 1,989 sg13g2_buf_4, 1,098 sg13g2_buf_8, 719 sg13g2_buf_2
               (gate offsets and delays), 18 sg13g2_buf_16, 361 gates; 8,169 registers
               at 15 to 26 levels, insertion 2.062 / 2.519 / 3.465 ns (min / mean /
               max), skew 1.403 ns; the 10 SRAMs at 13 levels, 1.845 ns, 0.673 ns
               ahead of the registers' mean
link_clk       176 cells, 8 gates; 218 registers at 12 to 15 levels, insertion
               1.854 / 2.054 / 2.831 ns, skew 0.976 ns
spi_clk        19 cells; 57 registers at 4 levels, 1.246 ns, skew 0.002 ns
============== ====================================================================

At the fast corner the core_clk registers' skew is 0.585 ns and the SRAM lead 0.290 ns. The
report's 25 core_clk port registers lie -0.222 to +0.947 ns about the registers' mean at the slow
corner (-0.097 to +0.390 at the fast); the latest is the raster divider, which launches
raster_clk. Slack
at the slow corner on the flow's estimate was -0.351 ns setup and +0.107 ns hold; the tree
step's own repair ended at -0.418 ns setup (TNS -3.8) and +0.050 ns hold with 355 hold cells.
The gate balance clocked 57 gates from earlier nets and delayed 167, in two passes; clock_wires
buffered 103 groups of far sinks and upsized 21 clock drivers.

Release-12 flow
---------------

============================= ========= ===================================================
Stage                         Finished  Figures
============================= ========= ===================================================
Synthesis to placement        09:27
Clock tree, mode hold repairs 09:49     4_1_cts.odb as the tree trial's; shift mode hold
                                        -0.18 to +0.05 ns, setup +4.96 ns; bist mode's
                                        raster outputs -3.38 ns hold unrepaired on the
                                        flow's mixed corners, as in release 1.0
Global route and repair       10:14     0 overflow; setup -0.521 ns (TNS -12.9), hold
                                        +0.050 ns, 442 hold buffers (release 1.0:
                                        -0.509 ns, TNS -11.1)
Detailed route                10:42     5_2_route_unrepaired.odb
Route repair, round 1         stopped   port_clocks: u_core.u_link_rx.link_credit is not
                                        on the tree of u_core.u_link_rx.g_entry[4].entry_clk
============================= ========= ===================================================

The route repair gives the registers of each port group leaves of their own. The link
receiver's group takes in link_credit, on the free link_clk tree, and FIFO entry registers,
each behind its gate; the gate balance had moved the group off the clock mean, so the step tried
to build one root for registers on different trees and stopped. 0f4c664 splits each group by the
root of its tree and builds leaves within each, so that no register leaves its gate.

Sign-off checks on the detailed route
-------------------------------------

signoff 1.6d ran parasitics, clocks and power (signoff/firebug.toml), and power for the idle and
drain windows, on a copy of release-12's 5_2_route_unrepaired.odb (before any route repair),
named as the final database in a scratch clone:

* parasitics passed (3 of 3) and power passed (5 of 5) in each window.
* clocks failed 4 of 27 items: clock pin slew at the typical corner 237.39 ps (at most 150) at
  u_core.u_blender.g_lane[0].u_lane.stage_source[74], 30 of 8,444 pins over, in each mode; and
  port skew in shift mode 1.7122 ns (at most 1.5), u_core.u_bank_if.lvl_wdata[96] at 5.186 ns
  against the mean 3.474 ns, 48 of 7,906 port registers over. Every other port skew item
  passed, the bist mode's among them (power-1: 1.65 ns).

The 31 slow pins (an own timing session on the typical-corner SPEF that signoff wrote) hang on
11 drivers: sg13g2_buf_4 leaves driving four to six registers up to 290 um away, and
sg13g2_buf_8 buffers of the blender lane's gated subtrees driving one or two registers at the
end of a long wire. The tree step's placement estimate had read 0 of them over 0.18 ns at the
slow corner; on the extracted slow-corner SPEF they read 0.24 to 0.38 ns. The register
lvl_wdata[96] hangs behind one of the 20 gates ahead of SRAM inputs, which kept their five offset
stages. The fixes in 0f4c664: each route repair round swaps every clock buffer that reaches a
sink slower than 0.18 ns at the slow corner on its extracted parasitics for the next size, and
gives end sinks still slower than that a repeater half way along their wire; the tree step does
the same on placement estimates; and the gate balance treats the SRAM-input gates like the
others, so a late one drops offset stages. On release-12's routed database with its signoff SPEF
(own session), the swaps took 31 pins over 150 ps at the typical corner to 16, and the swaps
and 16 repeaters to 0 (the repeaters' new nets estimated from placement).

Power on the detailed route
---------------------------

Core power is signoff's power_mw less pad_power_mw; the targets of release 1.1 are 65 mW in the
peak window and 20 mW in the idle window. Release-12's figures are on the detailed route
before repair, as power-1's were; release 1.0's are release-11's sign-off runs.

============== ========= ========= ========= ========= ========= =========
Kind (mW)      Peak 1.0  Peak 12   Drain 1.0 Drain 12  Idle 1.0  Idle 12
============== ========= ========= ========= ========= ========= =========
Clock buffers  40.18     23.22     39.92     11.33     39.92     10.70
Clock gates    0.57      0.93      0.52      0.76      0.52      0.74
Flops          32.18     19.53     28.83     5.16      28.87     4.53
Logic          11.08     10.51     0.76      0.59      0.16      0.19
SRAMs          9.18      9.19      0.38      0.39      0.00      0.00
Pads           9.89      9.88      11.71     11.69     9.31      9.30
Total          103.09    73.27     82.12     29.91     78.78     25.45
Core           93.20     63.39     70.41     18.22     69.47     16.15
============== ========= ========= ========= ========= ========= =========

Against power-1 (59.94, 13.87 and 11.95 mW of core power), release-12 spends 3.4 to 4.4 mW
more in each window. By unit, at idle: the BIST controller on the free clock 1.33 mW (power-1:
0.02), and the sort unit's clock buffers 3.90 mW, most of them the delay stages that the gate
balance put ahead of 154 early sort unit gates, of the 167 that it delayed (power-1's sort unit
took 3.01 mW in all).
0f4c664 delays link_clk gates only.

By unit (release-12, detailed route before repair; release 1.0's table by unit is in the
power-1 record):

==================== ========== ========== ==========
Unit (mW)            Peak       Drain      Idle
==================== ========== ========== ==========
Blender              23.24      0.16       0.16
SRAMs and wrappers   10.44      0.68       0.14
Mask unit            7.53       0.24       0.24
Shared clock tree    7.49       5.64       5.43
Sort unit            6.64       5.19       5.19
Bank interface       3.64       1.39       0.73
Spares               1.37       1.37       1.37
BIST                 1.35       1.33       1.33
Link receiver        1.07       1.00       1.01
Writeback            0.36       0.94       0.30
Clocks and resets    0.18       0.18       0.18
SPI registers        0.09       0.09       0.09
Fill, taps, decap    0.01       0.01       0.01
Pads                 9.88       11.70      9.30
==================== ========== ========== ==========

Release-13 and the tree after it
--------------------------------

Release-13, the release run of 0f4c664 (``make signoff NUM_CORES=12 ECO_THREADS=4`` in a fresh
clone, started at 11:32), built the same placement as release-12 and a tree step whose repair
ended at -0.867 ns of setup (TNS -18.1) and +0.051 ns of hold with 991 hold cells, against
release-12's -0.418 ns. The worst path, e4_colour_source to history_data[11] in the blender
lane, launched from the product stage's gate, which the gate balance had moved up to a trunk net
and the tree step's repeaters had then put behind an sg13g2_buf_8, 0.62 ns in all ahead of the
gate's subtree. It was stopped by hand after the tree step, at 12:32.

The tree step now mends slow clock drivers and sinks before the gates are balanced, and swaps
the drivers whose wires the balance lengthened once more after it, with no repeaters then. A tree
step with that order on release-12's placement (tree trial 8, 12 threads) ended at -0.529 ns of
setup (TNS -6.0) and +0.050 ns of hold with 1,110 hold cells; 16 drivers were swapped and 5
repeaters placed before the balance, 14 drivers swapped after it. Own timing sessions on its
database (placement parasitics) read 0 clock pins over 150 ps at the typical corner, and the
gates ahead of SRAM inputs at 3.8 to 3.9 ns of mean arrival at the slow corner (4.3 ns at most),
against 4.35 to 4.54 (5.0 at most) in release-12's tree. The sort unit's group gate lay at
2.06 ns, 1.4 ns before the free registers' mean of 3.5 ns: a first-pass move had overshot, and
pass 2 delays no core_clk gate. Core_clk gates over 0.6 ns early are now delayed as well (20ac579):
a tree step with that rule on the same placement (tree trial 9) delayed one sort unit gate
(0.628 ns early) beside the eight link_clk gates, and ended at -0.529 ns of setup (TNS -6.0)
and +0.050 ns of hold with 1,110 hold cells, as trial 8 did. 20ac579 has had no release run.

Route repair trial on release-12's detailed route
-------------------------------------------------

The first route repair round with 0f4c664's repair scripts (flow/route_repair.tcl through the
flow's run target, 3 threads) ran on a copy of release-12's 5_2_route_unrepaired.odb. The port
leaves were built within one tree each: the link group's registers on the free link_clk tree
took 3.046 to 3.128 ns against a clock mean of 3.096 ns (3.038 to 3.752 before). On the round's
extraction 21 clock drivers were swapped and 20 repeaters placed; after the setup and hold
repairs the flow's estimate read +0.152 ns of setup and +0.050 ns of hold. The reroute of the
1,807 changed nets ended with 0 violations, and the round was in its antenna loop (one antenna
violation left) when this record was written; its database was not signed off.
