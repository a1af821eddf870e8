firebug-tbc plan
================

firebug-tbc composites 32x32-pixel tiles of transparent page objects for a
colour laser printer. The main controller bins page objects into tiles and
sends each bin as 128-bit span records over an 8-bit DDR link. We sort each
chunk of a bin by paint key, clip and mask each span, blend its pixels into a
tile held in SRAM, and stream the finished tile to the engine at one pixel every
four core cycles. The chip is one flat core of 31,972 cells (first synthesis,
one blend lane) and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked at
133.3 MHz (7.5 ns).

The ports, records, registers and arithmetic are specified in the firebug-tbc
interface document. This plan gives the structure behind them, the floorplan,
the clocking and the budgets. Figures marked as estimates rest on the typical
SRAM power figures, on planned cell counts or on abstract models, and are
replaced by measured figures cited by run name as the runs are made.

Units
-----

Everything runs on core_clk except the link capture (link_clk), the SPI shifter
(spi_clk) and the forwarded raster clock. LANES sets the number of blend lanes
and may be 1 or 2. We build LANES=1, chosen from the first synthesis. Lane i
owns the pixels with x mod LANES = i and bank b holds the pixels with x mod 4 =
b, so a pixel always meets the same lane and its forwarding stays inside that
lane.

The planned counts were made for two lanes. The measured counts are from the
first synthesis with the hierarchy kept, before scan and placement (run record
cell_count).

=================== ===================================================== ========= ========= =========
Module              Job                                                   Planned   LANES=2   LANES=1
=================== ===================================================== ========= ========= =========
link_rx             DDR capture, byte FIFO (Gray pointers), record        1,800     1,313     1,313
                    assembly, credit return
sort_unit           Stable sort by key per chunk, slot free list,         9,000     14,831    14,834
                    dispatch, tile, chunk, group and level sequencing,
                    protocol errors
mask_unit           Span to pixels, clip, f = coverage x mask, the        5,000     5,779     3,337
                    products of each lane
blender, blend_lane RMW scheduler, forwarding history, blend, group       11,000    14,815    7,652
                    resolve
bank_if             Port muxing of the eight level banks, registers at    2,500     3,038     2,179
                    the macro pins, clear pass
writeback           Read-and-clear drain, raster word registers,          1,200     556       556
                    divider, ready synchronizer
spi_regs            SPI shifter and register file                         1,200     359       359
mbist               March C- on all ten macros                            1,500     608       608
SRAM wrappers       Read registers at the macro pins                      in 800    1,010     1,010
clock_reset, glue   Reset synchronizers, soft reset sequencer, test       800       124       124
                    clock muxes
Total               Sum of units                                          34,000    42,433    31,972
Chip, flat                                                                          40,473    31,972
=================== ===================================================== ========= ========= =========

A lane costs 8,501 cells, as the plan's 8,500 predicted, but the sort unit came
out 5,800 cells above its plan, mostly in its 4,146 flops. LANES=2 would have
been 31% above the estimate of 31,000 cells in the requirements and LANES=1 is
3% above it, so we set LANES=1 in firebug_core. Function was neither padded nor
cut to reach the count.

The link delivers a record every 160 ns (16 bytes at 100 MB/s), which is 21.3
core cycles, so up to 192 records arrive in the 4,096 cycles that a tile takes
to drain. One lane blends a pixel a cycle, four times the drain's rate, so a
fully covered layer of 1,024 pixels takes 1,024 cycles, and a tile can hold just
under four such layers before blending, not the drain, sets the pace.

Memories
--------

All ten memories are single-port kit macros with a BIST port. Sizes are from
the kit's LEF views.

================ ================================ ================================= ==================
Instance         Macro                            Contents                          Size (um)
================ ================================ ================================= ==================
u_bin            RM_IHPSG13_1P_256x64_c2_bm_bist  128 records, two words each       784.48 x 118.78
u_mask           RM_IHPSG13_1P_256x32_c2_bm_bist  Soft mask, four pixels a word     416.64 x 118.78
u_lvl0_b0..b3    RM_IHPSG13_1P_256x48_c2_bm_bist  Level 0, bank b holds x mod 4 = b 596.48 x 118.78
u_lvl1_b0..b3    RM_IHPSG13_1P_256x48_c2_bm_bist  Level 1, same layout              596.48 x 118.78
================ ================================ ================================= ==================

The macro area is 93,181 + 49,489 + 8 x 70,850 = 709,470 um2, or 0.71 mm2.

Every macro sits behind a wrapper with A_DLY and the byte masks tied high. At
the slow corner the read data leaves the macro 5.15 to 5.57 ns after its clock,
over the load range of its tables (0.8 to 64 fF). A read therefore lands in a
register placed at the macro pins, with nothing else between. The macro inputs
have hold times of 1.0 to 1.25 ns on A_DIN at the slow corner over the range of
their tables, against a flop clock-to-output of about 0.3 ns. We clock the
macros about 0.8 ns ahead of the register tree, which covers most of that and
shortens the read path by the same amount, and we budget delay cells for the
rest.

Read-modify-write loop
----------------------

A pixel's bank read and its bank write are seven cycles apart. An 8x8 product
fills most of a slow-corner cycle, and the three-operand sum, the divide by 255
and the forwarding mux need about 3 ns more, so the blend takes two stages.
The slow-corner synthesis of one lane (run record lane_slow_synth, ideal clock
and no wires) met every stage, so the stage map below stands.

The first chip placement showed E3 failing once wires were added, because the
history match and the factor add sat in one stage. We now take the match at E2,
against the history as it will stand one cycle later, and register it as
one-hot selects, so E3 holds only the operand select. E4 forms the three
products of multiply mode in parallel, and E5 sums them, divides by 255 and
clamps. The lane synthesis then gave +4.48 ns at E3, +2.13 ns at E4 and
+2.15 ns at E5, about 1,070 cells a lane more than before.

===== ============================================= ===============================
Stage Register                                      Placed
===== ============================================= ===============================
E1    Bank samples the read address                 Macro
E2    Read register, forwarding match               At the macro pins, selects in
                                                    the lane
E3    Operand register (select only)                Lane
E4    Product register (three products in parallel) Lane
E5    Result register (sum, div255, clamp)          Lane, also loads the history
E6    Transport register                            Lane
E7    Write register                                At the macro pins
E8    Bank samples the write                        Macro
===== ============================================= ===============================

The distance of seven is odd on purpose. At LANES=1 the bank steps through all
four, and seven is not a multiple of four. At LANES=2 a lane steps x by two each
cycle, so its bank alternates between two banks, and an even distance would put
its read and its write in one bank on every cycle of a span.

Each lane keeps a history of its results from E5 until their bank write has
landed, tagged with level, row and x. Five entries cover distances three to
seven, and at distance eight the bank already holds the write. The first two
entries are the lane's own E5 result and E6 transport registers, so the
history adds three registers. A pixel takes its operand from the youngest
matching entry and skips its bank read. The write register at the macro pins
is never the source, because it is reloaded by other pixels (finding O2).

The loop has these stalls and no others.

* Same pixel. The operand register (E3) can take the previous update of the
  same pixel only from the history, which is loaded at E5. A pixel therefore
  starts (E1) at least three cycles after its previous update's E1. It waits two
  cycles at distance one and one cycle at distance two. At distance two its E3
  load would fall on the same edge as the history load. Distances three to
  seven forward from the history, and from eight on the bank holds the result.
* Bank conflict. Within a span a lane's read and write fall in different banks.
  Across span boundaries they can meet, and the write wins. The read waits while
  its bank has a write at E8, rechecked each cycle, so a run of same-bank writes
  can hold it for up to seven cycles (finding O4).
* Group open and resolve. A group-opening span and the start of a resolve wait
  until the loop is empty, at most seven cycles, so no result crosses between
  levels through the history (finding O3). The resolve reads both levels and
  writes the backdrop and the cleared group word in one pass.
* Tile change. Level roles change, the drain starts and the next tile's first
  bank read happens only after the loop is empty and every clear write of a
  resolve has landed.

Levels
~~~~~~

Two levels take three roles (backdrop, group and drain). When a tile's last chunk
has been blended and any open group resolved, its level passes to the drain and
the other level, cleared by its own drain, becomes the next tile's backdrop. The
drain reads a word every four cycles and writes it to zero once read, so it
leaves the level clear with no separate pass. The read data reaches the
writeback three cycles after its request (drain_rdata_valid after
drain_rd_valid), through the address register at the macro pins, the macro and
the wrapper's read register. A tile that opens a group needs the second level,
so its group-opening span waits for the drain. The
level clear pass (256 cycles, all eight banks in parallel) runs only after rst_n
and in a soft reset.

The peak that the requirements name, back-to-back multiply spans in a
soft-masked group while the previous tile drains, cannot occur, because a group
never overlaps a drain. We use a composed peak instead. The workload's peak
window runs back-to-back multiply spans in a soft-masked group at one pixel a
cycle, and the drain's own power is added to it. That is the power of a
drain-only window less that of an idle window with the same clocks and no
traffic. In the workload the peak window is 120 spans of 32 pixels, 3,840
pixels or about 3,840 cycles.

Clocks
------

============ ============================ ====================== ====================================
Clock        Source                       Period                 Reaches
============ ============================ ====================== ====================================
core_clk     Pad clk                      7.5 ns (func, bist),   Every flop in shift mode, all core
                                          50 ns (shift)          logic, the macros 0.8 ns early
link_clk     Pad link_clk                 20 ns, both edges      Capture stage, FIFO write side,
                                                                 credit output
spi_clk      Pad spi_sclk                 100 ns                 SPI shifter
raster_clk   core_clk divided by 2        15 ns                  Pad raster_clk, generated clock on
                                                                 the port
============ ============================ ====================== ====================================

The budgets below use the kit's slow-corner cell data. A flop's clock-to-output
is 0.29 to 0.50 ns at light loads and its setup time about 0.2 ns. The input pad
(sg13g2_IOPadIn) passes a rising edge in 0.13 to 0.16 ns and a falling edge in
0.68 to 1.22 ns for board edges of 0.12 to 1.2 ns. The 30 mA output pad takes
3.7 ns (fall) to 3.9 ns (rise) into 8 pF. Uncertainty is 225 ps for setup and
50 ps for hold.

Clock tree
~~~~~~~~~~

The tree builder (CTS_CLUSTER_SIZE 8 and CTS_BUF_DISTANCE 100, because the
library's fanout limit of 8 binds clock nets too) hangs the ten SRAMs and the
260 clock gates on one tree from the clk pad and the 4,100 registers on a
second tree behind a root buffer (net core_clk_regs). On its own it reached the
SRAMs only 0.2 to 0.5 ns before the registers. flow/post_cts.tcl therefore puts
five sg13g2_buf_16 in front of the register tree, about 0.09 ns each at the slow
corner, which brings the lead to the 0.8 ns that the hold budget at the macro
inputs assumes. During placement repair, before the tree exists, the SRAM clock
pins are given the same lead (flow/pre_place_repair.tcl). The constraints are
read again once the tree is built, so the port budgets follow it.

The five buffers are faster at the fast corner, where hold is also checked, and
release-1 still placed 351 delay cells on A_DIN and 73 on the other macro inputs,
out of 1,311 hold cells in all. With the wider corridors of release-2 the tree
stage placed 720 hold cells and the global-route stage 231 more. The plan's estimate without the lead was about
1,100 at the macro inputs.

Link capture
~~~~~~~~~~~~

Each byte is valid from 4.5 ns after its launching edge until 0.5 ns after the
next edge, 10 ns later, and the chip captures it on that next edge. Let D be the
delay from the data pin to the capture flop minus the insertion delay of
link_clk to that flop.

* Setup: 4.5 + D + 0.2 + 0.225 <= 10, so D <= 5.0 ns.
* Hold: 0.5 + D >= 0.05 + hold, so D >= -0.4 ns for a hold time near zero.

The window for D is -0.4 to 5.0 ns, at both corners and for both edges. Data and
clock pass through the same pad type, but a falling edge is slower through it
by up to 1.06 ns at the slow corner. A rising data bit captured by a falling
clock edge therefore starts at D = -1.06 ns plus the data wire, so the capture
flops sit beside the link pads and the data path gets hold delay until the
window holds. The byte captured on a falling edge is written into the FIFO at
the next rising edge, a half-cycle path of 10 ns inside the link domain.

link_credit is launched on a rising link_clk edge and must change within 10 ns
at the pin. The clock pad (0.16 ns), the local tree (about 0.5 ns), the flop
(0.5 ns) and the output pad (3.9 ns) add to about 5.1 ns.

Raster output
~~~~~~~~~~~~~

raster_d and raster_valid change on a rising core_clk edge at time T. The divider
flop runs on the falling edge, and raster_clk rises at T + 11.25 ns. The engine
needs data 6.75 ns before that edge and 1.0 ns after it, and the next word leaves
at T + 15 ns. Let L be the lag of the data over the clock at the pins, each
measured from its own flop's clock edge.

* Setup: T + L + 6.75 <= T + 11.25, so L <= 4.5 ns.
* Hold: T + 15 + L >= T + 11.25 + 1.0, so L >= -2.75 ns.

The word registers and the divider sit beside the raster pads, and all 18
outputs use sg13g2_IOPadOut30mA with the same 8 pF load, so their pad delays
cancel to within 0.2 ns. A core_clk duty cycle of 45 to 55% moves the falling
edge by 0.375 ns. We expect L within about 1 ns of zero, well inside -2.75 to
4.5 ns less uncertainty, and the port check measures it.

The pad's Liberty capacitance limit at the slow corner (2.63 pF) is below the
board's 8 pF, while its delay tables run to 30 pF. The outside pins of the 18
raster pads, link_credit and spi_miso are therefore held to the tables' range in
the constraints, with that reason (finding B5).

raster_ready passes through a two-flop synchronizer. After it falls, the first
core edge samples it within 7.5 ns and the second stage within another 7.5 ns,
with one more cycle for a metastable first stage, so the writeback sees it
within 22.5 ns. A word launched up to that point reaches its raster_clk edge
11.25 ns later, and words launched from 11.25 ns before the fall onward are
still presented after it. That covers 33.75 ns, or at most three words at one
word per 15 ns. The interface gives four, one word of margin.

SPI
~~~

spi_mosi and spi_cs_n change up to 45 ns after a falling spi_sclk edge and are
sampled on the next rising edge, 50 ns after it. That half-cycle path leaves
about 5 ns for the input pad, the data wire and the tree difference, so the
shifter sits beside its pads. The same 5 ns covers the recovery of the shifter's
reset, released when spi_cs_n falls, against the first rising edge.

spi_miso is launched on the rising edge just after the master has sampled the
previous bit, and is sampled on the next rising edge. The path has 100 - 45 =
55 ns for about 5.3 ns of clock pad, tree, flop and output pad into 8 pF. A
launch on the falling edge would leave 50 - 45 - 0.225 = 4.8 ns for the same
5.4 ns (finding B3).

Crossings
~~~~~~~~~

Every bit that crosses between clocks goes through a sync_bit wrapper or is
held stable by a handshake. A Gray-coded bus is bounded by one period of its
source clock, with a matching skew bound, because its bits must arrive in the
order of change. For the link domain we take the 10 ns between its edges as
that period. A handshake is bounded by one period of its destination.

========================= ================ ======================== ===============
Crossing                  Direction        Kind                     Bound
========================= ================ ======================== ===============
FIFO write pointer        link to core     4-bit Gray, 2 stages     10 ns
FIFO entries              link to core     Held until read          10 ns
FIFO read pointer         core to link     4-bit Gray, 2 stages     7.5 ns
Credit count              core to link     8-bit Gray, 2 stages     7.5 ns
Soft reset hold           core to link     Level, 2 stages          20 ns
Hold acknowledge          link to core     Level, 2 stages          7.5 ns
SPI write request         spi to core      Toggle, data held        7.5 ns
SPI read request          spi to core      Toggle                   7.5 ns
SPI read data             core to spi      Held until bit 15        100 ns
raster_ready              pin to core      Level, 2 stages          none
rst_n release             pin to core,     sync_reset, 2 stages     none
                          link
rst_n release             pin to spi       Asynchronous reset       7.5 ns
spi_cs_n release          pin to spi       Asynchronous reset       Recovery, 5 ns
Core reset release        core to spi      Asynchronous reset,      100 ns
                                           2 stages for the
                                           acknowledge
========================= ================ ======================== ===============

A Gray bus bounded by the destination period instead would let the credit count,
which can change every 7.5 ns, be read out of order in the 20 ns link domain
(finding L1).

Resets
------

rst_n asserts every flop asynchronously and is released in the core and link
domains by a sync_reset on the second rising edge of each clock. Entering reset
needs no clock. The pulse must cross the input pad, which can shorten a low
pulse by up to 2.5 ns for slow board edges, the reset tree (about 1 ns of skew)
and the flops' minimum reset pulse of up to 0.85 ns, about 4.4 ns in all. The
interface asks for 60 ns, so that a pulse at that length also spans two
link_clk periods and one core period of phase while the clocks run. A link_clk
that starts late only delays the link domain's release, and credits wait for
it. The first credit after rst_n rises comes after the synchronizer release
(15 ns), the clear pass (1,920 ns), the Gray count update and its two link
stages (about 90 ns), about 2.03 us in all, within the 2.5 us of the interface.

The soft resets run a sequence in clock_reset. It sets the hold, waits for the
acknowledge, clears the pipeline for 16 cycles, releases the hold, runs the
clear pass and grants the credits. Each unit takes pipe_clear from a flop of
its own (sort_unit, mask_unit, blender and bank_if), all loaded from the same
step of the sequence, so that no single net fans out across the core. The
flops carry a keep attribute, and the flow must not merge them. The writeback
clear waits for the last word of every tile whose drain has started (at most
two, the tile on the wire and the one read ahead), and the busy bits fall once
the last of those words and the first fresh credit have both gone. The 16
cycles (120 ns) cover the link domain's release from a link reset, at most
three link_clk periods (60 ns), so the capture stage runs again before the hold
falls. The timing counted from the 32nd rising spi_sclk edge of the CTRL write
is as follows.

=================================== ========================================= ============
Step                                Arithmetic                                Worst case
=================================== ========================================= ============
Write reaches the core              Toggle, 2 sync stages, edge detect,       45 ns
                                    register, 6 cycles
hold set in the core                1 cycle                                   52.5 ns
link_hold in the link domain        3 link periods                            112.5 ns
Last credit seen by the controller  Pad and sampling edge                     120 ns
Acknowledge back in the core        3 core cycles                             135 ns
Pipeline clear                      16 cycles                                 255 ns
Release                             3 link periods, 3 cycles                  337.5 ns
Clear pass                          256 cycles and 2 to start                 2,272.5 ns
First fresh credit at the pin       Count update, 3 link periods, 1 period    2,360 ns
=================================== ========================================= ============

The controller's guard of 200 ns covers the 120 ns. The first fresh credit comes
no earlier than the 1,920 ns of the clear pass and no later than 2.5 us, with
140 ns to spare. A kept tile does not delay the credits, because the clear pass
skips the level being drained and the drain zeroes every word it reads. Credits
therefore return after the clear pass without waiting for the drain, in the
window that the interface gives under Soft resets. The bench's resets run
measured 2,220 to 2,270 ns over 35 soft resets, 14 of them with a tile
draining. The handshake holds
link_hold for at least one link_clk rising edge, so both ends of every crossing
are reset together (finding L2). The raster divider is reset only by rst_n,
and the word strobe follows the divider, so the word cadence never loses its
phase (finding L3).

Fresh credits can bring a whole tile before the last kept tile has sent its last
word. If that tile finishes blending while the writeback clear still waits, the
writeback keeps its drain start and drains it once the clear has acted
(writeback, deferred start). The blender holds its level as draining from the
start until the writeback is busy (drain_pending). A later soft reset discards
such a tile, like every tile whose drain has not started.

The SPI shifter is reset while rst_n is low or spi_cs_n is high, and released
asynchronously when spi_cs_n falls with spi_sclk low. After rst_n it also waits
for spi_cs_n_seen, a core_clk flop set once a two-flop synchronizer has sampled
spi_cs_n high and cleared while rst_n and spi_cs_n are both low, so the clocks
left of a frame that rst_n cuts never count as a frame. Frames are at least
100 ns apart, so the flop is set long before the next frame starts. A synchronized release
would need two spi_sclk edges that a stopped clock never gives, and would lose
the first two bits of a frame (finding L4). The write holding register and its
request toggle take the core reset, which leaves reset on a core clk edge, and
not the shifter's. A frame's write therefore still reaches the core when
spi_cs_n rises right after the falling edge that follows its 32nd rising edge.

Pad ring and die
----------------

All pads are 80 x 180 um and the corner cells 180 x 180 um. Each pad row sits
140 um inside the die edge (70 um of seal ring offset and the 70 um bond pad).

============ ========================================================================
Edge         Pads in order (west to east, south to north)
============ ========================================================================
South (36)   IOVDD, IOVSS, link_credit, link_valid, link_d[0..3], link_clk,
             link_d[4..7], VDD, VSS, raster_ready, raster_valid, raster_d[0..7],
             raster_clk, raster_d[8..15], IOVSS, IOVDD
North (6)    VDD, VSS, clk, rst_n, VDD, VSS
West (8)     spi_sclk, spi_cs_n, spi_mosi, spi_miso, IOVDD, IOVSS, VDD, VSS
East (7)     test_mode, scan_en, bist_mode, IOVDD, IOVSS, VDD, VSS
============ ========================================================================

The south order is the previous part's, because the board is reused. The south
row alone sets the die's minimum width.

* Pads: 36 x 80 = 2,880 um. Corners: 2 x 180 = 360 um. Insets: 2 x 140 = 280 um.
* Minimum die width: 2,880 + 360 + 280 = 3,520 um.

The core lies 140 + 180 + 35 = 355 um inside each die edge. The 35 um hold the
core ring (two 10 um rings 2 um apart, 4.5 um from the core, 26.5 um in all)
and its clearance from the pads. The core is fixed by 53% utilization, counting
standard cells and macros over the core area, measured after global placement
with scan flops and spares in. flow/floorplan.py derives the die and core from
the cell area as follows.

* Cells: 0.85 mm2 (CELL_AREA_UM2 = 850,000), the 829,473 um2 that global
  placement reported with scan flops in run flow-base-7 plus 19,610 um2 of
  spares. Macros: 709,468 um2.
* Core area: (0.850 + 0.709) / 0.53 = 2.942 mm2.
* With a die of W x H at W = 2.5 H and the core 2 x 0.355 = 0.71 mm smaller
  each way, (2.5 H - 0.71)(H - 0.71) = 2.942 mm2 gives H = 1.603 mm. We round H
  to 1,600 um and W = 2.5 x 1,603 up to 4,010 um.
* The core is snapped to the 0.48 um site and 3.78 um row grid, from (355.20,
  355.32) to (3,654.72, 1,243.62). That is 3,299.52 x 888.30 um, or 2.931 mm2.

The die is 4,010 x 1,600 um (DIE_AREA 0 0 4010 1600). The west row needs
8 x 80 = 640 um and the east row 560 um of the 1,600 - 2 x 320 = 960 um between
the corner cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a60a5c0, the last change to rtl/. The release run
of that RTL (make signoff, runs record flow_release) measured at global
placement 858,663 um2 of standard cells (790,667 of logic and flops, 48,386 of
tie cells and 19,610 of spares) and 709,468 um2 of macros on the 2.931 mm2
core, which is 53.5% utilization. The floorplan check counts every core cell,
about 9,600 um2 more than the area that the flow reports at the same point, from
which CELL_AREA_UM2 was taken. The frozen outline is the die of 4,010 x 1,600 um
and the core above. A later change to rtl/ needs a reason from a report, a
review or a failing test, named in its commit message.

One change followed, at 82b0ef6, for closure-2's sign-off report (setup -0.32 ns
from quarter_select to rank_part in the sort unit, runs record flow_closure2).
The sort unit's count step had one adder tree behind a select of 32 of the 128
counted bits, so quarter_select drove 128 gates across the unit, about 3 mm
wide at global placement, and the broadcast took most of the path. Each
quarter now has an adder tree of its own and the step selects one of the four
6-bit counts. quarter_select is zero or one-hot (loaded with 0001 and shifted),
so the selected count equals the count of the selected bits, and the cycle
behaviour is unchanged: the bench and its mutants passed on the new RTL. The
flow's synthesis counted 48,750 cells against 48,067 before (+1.4%). After the
global route's repair the flow's constraints read -0.03 ns in release-3, the
first run of that RTL, against -0.86 ns in closure-4, the RTL before it on the
same scripts (runs records flow_release3 and flow_closure4).

A second change followed release-3's sign-off report, whose check of the netlist
against the RTL failed on 184 registers of the order array. insert_above[1]
equals insert_at[0] and low_at_or_above[0] equals low_at[0] in every cycle, and
synthesis merged each pair, keeping a different name of the pair in release-3
than before. Those four selects now come from insert_at[0] and low_at[0]
(insert_above[0] is the constant 0 that it always was). The bench, its mutants
and coverage and the unit benches passed on it; release-4 to release-6 are its
layouts.

A third change followed the bench case for an OVERFLOW record alone in its chunk
(scenario 13, sent after rst_n before the fresh credits), which the RTL failed
with 614 errors: its chunk_end and tile_end took effect, so a blank tile drained
and every later tile came one late, where the interface specification (Protocol
errors) keeps an OVERFLOW record's flags only if its chunk holds another record.
The sort unit now keeps a flag, chunk_credited, set by a credited record and
cleared at each chunk end that takes effect and by pipe_clear, and a record
without credit passes its chunk and tile ends on only while it is set. The case
joins the errors run of the bench, and the sort unit's bench now expects two
records without credit, each alone in its chunk, to leave the tile and its group
open. Both fail on the RTL before the change (the errors run with 1,315 errors,
the unit bench by its time-out) and pass on the new one.

A fourth change repairs three faults found at the pins with legal input. A
soft reset while raster_ready held back a tile's last words dropped the next
tile's started drain after the clear pass had skipped its level, which left
that level dirty under the next tile. A link reset cleared link_credit from a
core_clk register, cutting a credit pulse. The checks in the mask unit and the
link receiver fired in shift mode. The writeback's clear now waits for every
started tile, the credit signalling takes the link domain's reset from rst_n
alone, and the checks are off while test_mode is high. The bench's drain_reset
case (soft resets with raster_ready held near a tile's end, and link resets in
a run of credits) fails on the RTL before the change and passes on the new one.
Its bist case (entries into shift mode with traffic) passes on both: with no
clock gate forced open by scan_en, no register of this RTL takes stray data in
an RTL simulation of shift mode, and the checks' test_mode term only matters on
the gated RTL of release 1.1, where that case fails without it.

A fifth change keeps the SPI shifter in reset after rst_n until spi_cs_n has
been high (Crossings). The spi_reset case cuts frames with rst_n at rising edges
1 to 8 and 15; it fails on the RTL before the change and passes on the new one.

A smaller die (3.5 x 1.45 mm) fails the south row and leaves a core below the
needed area (finding B1).

Floorplan
---------

Metal5 is horizontal and is the only signal layer over a macro, since the macros
use Metal1 to Metal4. No signal crosses a macro row vertically, and the plan
follows from that. The coordinates below are those that flow/floorplan.py
writes, taken from the core's lower-left corner (355.20, 355.32) on the
3,299.52 x 888.30 um core.

=================== ==================== ==================== ===================================
Object              x (um)               y (um)               Orientation and pins
=================== ==================== ==================== ===================================
u_lvl0_b0..b3       216.48 to 3,082.88   769.52 to 888.30     R0, pins down into the channel
u_lvl1_b0..b3       as level 0           435.74 to 554.52     MX, pins up into the channel
Channel             216.48 to 3,082.88   554.52 to 769.52     Blender lane and bank_if, density
                                                              capped at 60%
u_bin               480.96 to 1,265.44   276.96 to 395.74     R0, pins down
u_mask              2,576.16 to 2,992.80 276.96 to 395.74     R0, pins down
Centre corridor     1,529.60 to 1,769.76 both macro rows      Repeaters only
Bank gaps           812.96 to 933.12 and both macro rows      No cells
                    2,366.24 to 2,486.40
End corridors       66.48 to 216.48 and  both macro rows      Repeaters only
                    3,082.88 to 3,232.88
End columns         0 to 216.48 and      435.74 to 888.30     Density capped at 15%, corridors
                    3,082.88 to 3,299.52                      included
Central region      0 to 3,299.52        0 to 266.96          link_rx south-west, sort_unit
                                                              west, mask_unit east, writeback
                                                              south-east
=================== ==================== ==================== ===================================

* The eight level banks form a band along the north edge, 2,866.40 um wide:
  4 x 596.48 um of banks, a centre corridor of 240.16 um and two gaps of
  120.16 um between b0 and b1 and between b2 and b3, after snapping to the site
  grid. The band is centred on the core and the die, so the clk pad and the
  centre corridor share the centre line (x = 2,005 um on the die). Level 0 is
  flush with the core's north edge.
* u_bin hangs 40 um under the west half of level 1, across the b0/b1 gap, since
  it is wider than a bank. u_mask hangs under b3 alone, so that the b2/b3 gap is
  open from below. The 40 um strip above each is a routing channel without
  cells, which leads nets from under u_bin to the b0/b1 gap. In release-2 the
  strip was 10 um and u_mask spanned the b2/b3 gap, and 123 nets detoured over
  500 um round it (finding C1). Their top edges face level 1's pinless edge,
  and their pins face the sort and mask units.
* spi_regs sits at the west end by its pads and the test controls at the east
  end. The end strips outside the corridors take standard cells.
* Corridors carry soft blockages (repeaters only), gaps between macros carry hard
  blockages, and the channel carries a density cap, so that the placer cannot
  fill them.
* The end columns, from the core's side edges to the band and from level 1's
  lower edge to the core top, carry a density cap of 15%. Soft blockages bind the
  legaliser but not global placement, which in closure-5 put 10,800 um2 of the
  sort unit into the west column; its nets then crossed the SRAMs and global
  routing did not converge (runs/flow_closure5.rst). With the cap the columns
  held about 2,300 um2 each in closure-6.

Channel
~~~~~~~

The channel was planned for two lanes, whose blender and bank_if (13,500 cells
at about 20.6 um2 and about 1,100 hold delay cells of 16.3 um2) needed 0.296 /
0.55 / 2.486 = 217 um at a density of 55%, so we set 215 um. At LANES=1 the two
units measure 9,831 cells, 0.19 mm2 at the chip's mean of 19.3 um2. Grown by
the 1.35 times from synthesis to global placement (615,971 to 830,000 um2) and
with the hold cells (0.018 mm2), they need about 0.27 mm2 of the channel's
0.215 x 2.866 = 0.616 mm2, or 44%, under the cap of 60%. We keep 215 um and
check the density in each placement record. Every bank's pins face the channel, so the bank
buses leave the macros straight into it.

Corridors
~~~~~~~~~

Metal2 and Metal4 run vertically at a pitch of 0.48 um, and no signal crosses
a macro row on any other layer. We planned the centre corridor at 80 um for the
lane input stream from the mask unit (87 nets at LANES=1), BIST (30), control
and status (30), clk and rst_n, about 150 nets, with the bank gaps at 10 um.

The release run routed that floorplan with no global-routing overflow, but the
detailed router then took nets between the central region and the channel
around the macro band: 178 nets ran over 500 um longer than their bounding box,
the worst 2 to 4 mm, all of them crossing level 1 between x = 1,150 and 2,100 um
on the die. The extra wire reached 436 fF on a sg13g2_nor3_1 (8.3 ns slew) and
581 fF on a clock buffer, and gave the worst setup paths of that run. Nets also
cross in larger numbers than planned, because the clock tree, the hold delay
cells and the repair buffers of the channel's logic use the same paths.

* Centre corridor: 240.16 / 0.48 = 500 tracks per layer. After the router's
  layer adjustments (0.65 on Metal2, 0.15 on Metal4) that is 175 + 425 = 600
  tracks, against about 180 at 80 um.
* Bank gaps: 120.16 um each, 250 tracks per layer. u_bin and u_mask lie under
  the gaps and are wider than a half band, so from the central region a gap is
  reached only through the 10 um strip between them and level 1 (about 30
  tracks after the adjustments). The gaps serve nets between the channel and
  the strip's ends; nets from the central region cross at the centre corridor
  or the end corridors. A taller strip (HANG_GAP) would open them and is not
  yet tried.
* Rows inside the gaps and strips are removed (flow/rows.tcl), because nothing
  may be placed there and they would count as rows without decap.
* End corridors: 150 / 0.48 = 312 tracks per layer. The east one carries the
  drain to the writeback (about 60 nets).
* Over a macro row Metal5 offers 118.78 / 0.42 = 282 horizontal tracks, less the
  supply straps below.

Power grid
----------

A core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides) joins
all five VDD and VSS pads. TopMetal1 runs vertical straps and TopMetal2
horizontal straps over the whole core. Metal5 straps cross each macro row to
reach the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!). Metal1 follows the
standard cell rows and is stacked up to TopMetal1 at every strap crossing.
signoff feeds the grid only at the pads. The design is flat, so the whole IR
budget belongs to this one level.

Peak current (estimate)
~~~~~~~~~~~~~~~~~~~~~~~

The estimate below sizes the grid. The measured figure comes from the signoff
power and IR checks on the workload's peak window.

* Macros: the kit gives about 55 uW/MHz typical for a 256x48 macro, or 7.4 mW at
  133.3 MHz when accessed every cycle. In the composed peak, the one lane gives
  the group level a read and a write each cycle across its four banks, the
  draining level sees about one access every two cycles across its four banks,
  and u_bin and u_mask little. That is about 2 x 7.4 + 3.7 + 2 = 21 mW.
* Logic: 7,540 flops at about 4 fF of clock load each give 5.8 mW, and 24,400
  gates at a quarter toggle per cycle and 6 fF give 7.0 mW, doubled for
  glitches in the products. With the flops' data, about 24 mW.
* Peak: about 45 mW, 56 mW at 1.25 times, or 47 mA at 1.2 V. We size the grid for
  100 mA per rail, 2.1 times that. Two lanes would have given about 60 mW and
  63 mA.

Current density
~~~~~~~~~~~~~~~

The technology LEF limits average DC current to 15 mA/um on TopMetal1, 16 mA/um
on TopMetal2, 2 mA/um on Metal2 to Metal5, 1 mA/um on Metal1, and per cut 10 mA
(TopVia2), 1.4 mA (TopVia1) and 0.4 mA (Via1 to Via4). We keep every element
under 70% of its limit at 100 mA.

============================ ===================================== =========== =========
Element                      Current at 100 mA                     Size        Of limit
============================ ===================================== =========== =========
Core ring, each net          Half the total, 50 mA                 10 um       33%
TopMetal1 strap              Column of 60 x 888 um at three times  4 um at     5%
                             the mean density, 5.5 mA, fed from    60 um
                             both ends, 2.7 mA
TopMetal2 strap              Cross-feed between TopMetal1 straps   4 um at     under 5%
                                                                   60 um
Metal5 over a macro row      6.1 mA per 256x48 macro and net       2 um at     25%
                                                                   20 um
Via4 into macro pins         6.1 mA per macro and net              22 cuts     69% at 22
Metal1 rail (0.44 um)        60 um segment fed at both ends,       Cell rail   3%
                             0.013 mA
============================ ===================================== =========== =========

The Metal5 straps cross each macro row every 20 um for each net, 12 straps of
2 um in all. With their spacing they take about 70 of the 282 horizontal tracks
over a macro row, which leaves about 210 for signals.

IR drop
~~~~~~~

signoff judges the drop in the peak window against 1.6% (2% divided by 1.25),
or 19.2 mV at 1.2 V. Our own script applies the composed peak and the current
density limit. We estimate the drop at 100 mA per rail as follows.

* Along the core, half the core (L = 1,640 um) draws 50 mA between the centre
  pads and an end pad, through TopMetal2 of total width W = 2 x 10 um of ring
  plus 15 x 4 um of straps. A line fed at both ends drops
  I L R / (8 W) = 0.05 x 1,640 x 0.0145 / (8 x 80) = 1.9 mV.
* Across the core, TopMetal1 straps span 60 um between TopMetal2 feeds. At
  three times the mean density (103 mA/mm2) and an effective sheet of 0.021 x
  60 / 4 = 0.32 ohm, the drop is J R h^2 / 8 = 0.02 mV.
* Metal1 rails between stacks 60 um apart drop 0.06 mV.

That gives about 2 mV, or 0.17%, at 100 mA, which is 2.1 times the current at
1.25 times the estimated peak. Release-2 measured 0.997% (12.0 mV) in the peak
window at 100.3 mW, over six times this estimate, so the vias, the pads and the
Metal1 rails, which the estimate left out, carry most of the drop. The vias and pads are still to add. TopMetal1
and TopMetal2 need a density of 25% in every 200 um window, above what the
straps cover (13%), and the flow's fill makes up the rest.

Composed peak
~~~~~~~~~~~~~

The windows and the rule are given in the firebug-tbc interface document
(Peak power). flow/check_power.py reads the three power runs (make signoff-run,
signoff-drain and signoff-idle) and fails unless they read one database, count
disjoint windows of one workload run and pass their own power check. It then
scales signoff's drop and current map from the peak window by
1.25 x (peak + drain - idle) / peak, with pad power left out of each term, and
holds the result to 2% and to 70% of the DC current limits.

Adding the whole drain window instead counts the clock tree (38.5 mW of the
drain window's 68.1 mW), leakage and idle switching a second time. That gave a
factor of 2.191 on release-2, which is an error and not a margin. The figures
below take the peak and drain windows from the release-2 sign-off runs and the
idle window from a power run over the same release-2 database (same digest)
with the idle markers in the testbench. Pad power is left out of every row.

=============================== ================== ==================
Release-2 database              Whole drain added  Drain less idle
=============================== ================== ==================
Peak window                     90.37 mW           90.37 mW
Drain window                    68.05 mW           68.05 mW
Idle window                     not used           67.25 mW
Added to the peak               68.05 mW           0.80 mW
Scale                           2.191              1.261
VDD drop                        2.18% (26.2 mV)    1.26% (15.1 mV)
VSS drop                        2.10% (25.2 mV)    1.21% (14.5 mV)
Worst Metal1 segment, VDD       140% of 70%        80% of 70%
Worst Metal1 segment, VSS       147% of 70%        84% of 70%
=============================== ================== ==================

Of the drain's own 0.80 mW, the per-instance power tables put 0.37 mW in the
four banks of the draining level. Both drops and both densities are now within
their limits. The script still fails on this database, because two VDD and one
VSS Metal1 segments of about 0.1 mA in the solver's map lie on no shape that
the script reads. They run along the short Metal1 stubs of the cells' own
supply pins (for example in _71665_, an sg13g2_or3_1), which the script does not
collect as shapes of the net.

Decap
~~~~~

Decap covers at least 4% of the row area, with no 100 um square of rows lacking
it. The row area is every row left after the cuts around the macros, 2.10 mm2,
so 4% is 0.084 mm2. flow/decap.tcl places decap after the clock tree and its
repairs and before global routing, when the logic no longer moves: each row owes
decap for 5% of its length up to the current point and pays it in the next free
gap, sg13g2_decap_8 where the gap allows and sg13g2_decap_4 otherwise, with
neighbouring rows offset so that short row ends still meet decap. The release
run placed 14,537 cells, 5.12% of the row area, and the own check found at least
8 decap cells in every 100 um square that rows cover (after the clock tree). The finishing filler is
plain sg13g2_fill_*, because decap dropped between routed wires can break M1.b.

Spares and the ECO
------------------

Spare clusters total at least 1.5% of the cell area. A cluster holds six
sg13g2_inv_2, three sg13g2_nand2_1, two sg13g2_nor2_1, two sg13g2_mux2_1, three
sg13g2_sdfbbp_1 (scan flop with set and reset) and the tie cells for their
inputs, three sg13g2_tielo and two sg13g2_tiehi at no more than eight loads
each, 343 um2 in all. The gates are dont_touch. The flops hang on core_clk with
their data and scan inputs tied, so the tree balances them and an ECO that uses
one needs no clock wiring.

* Grid: a flop at most 200 um from the nearest cluster needs a grid pitch g with
  g / sqrt(2) <= 200 um, so g <= 282 um. flow/spares.tcl takes at most 250 um,
  which leaves room for clusters that move off the macros: over 3,300 x 888 um
  that is 14 columns at 236 um and 4 rows at 222 um, 56 clusters, with a worst
  distance of sqrt(118^2 + 111^2) = 162 um before any moves. A cluster that
  falls on a macro or a keep-out moves to the nearest free rows, into the
  channel or a corridor edge (up to 40 um in the release run), and the check
  measures the distance from every flop after placement.
* Area: the spares are sized to 2% of the cell area at global placement, so
  that they stay above 1.5% after the tree and repairs add their cells: 56 x 343
  = 19,200 um2.

The metal-only ECO changes the reset value of RASTER_CTRL.word_order from 0 to
1. The flop keeps its place and its reset-to-0 cell, and stores the inverted bit
through two spare inverters, one on its input and one on its output, so the
register reads 1 after reset. Both inverters must lie within 200 um of the
register, the distance that the spare grid keeps from every flop. The final GDS
must be XOR clean against the frozen GDS on every layer below Metal1, so the
front-end fill is generated once at freeze and kept.

The frozen RTL and scripts stay as they are, and make -f eco/eco.mk eco builds
the ECO in a copy of the project:

* eco/word_order.patch changes the reset value in the RTL, the model, the bench
  and the unit test. The bench reads RASTER_CTRL in the first frame after every
  rst_n. The spi_reset run then sends tiles with no write since rst_n, after
  writes of 0 and 1, and after a second rst_n, and checks their word order, so
  the bench keeps its twelve runs. The copy's cases are generated again, and its
  RTL goes through the frozen flow's synthesis.
* eco/word_order.tcl works on the frozen 6_final.odb. It takes the two nearest
  spare inverters whose inputs are still tied, rewires both sides, destroys the
  wires of the six changed nets (old D and Q nets, two new nets, two tie nets)
  and routes them again by incremental global and detailed routing. It then
  checks that every consumer of the register reads 1 after reset and the value
  last written, and that no cell was added, removed, moved or changed.
* The tree's non-default rules are lifted for that route and set again after
  it. With them in place on the release-2 database, a new router session
  flagged 839 spacings on clock wires routed under those rules and still held
  829 after two repair passes.
  The rules add spacing only, since their widths are the default ones.
* ORFS's final report and GDS steps follow, then flow/chip.mk with the frozen
  fill_front.gds. eco/word_order_timing.tcl times the register's D and Q paths
  in func mode at the slow corner on the final report's extraction, before and
  after the ECO. eco/xor.py compares every front-end layer of the kit's layer
  map with the frozen chip GDS.
* signoff/firebug-eco.toml signs off the copy, with a [frozen] table on the
  frozen database and goals of no added, removed, moved or resized cell.

Each script has a planted fault. The XOR must fail on a copy of the ECO'd GDS
with one sg13g2_inv_1 moved by a site, the logic check must fail on the frozen
database, the timing check must fail when it asks for a whole period of slack,
and the patched bench must fail on the frozen RTL.

The ECO on the closure-1 database (make -f eco/eco.mk with two threads) gave
these figures.

=============================== ==============================================
Item                            Closure-1
=============================== ==============================================
Register                        word_order$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at
                                1768.1, 663.4 um
Spares                          spare_x06_y1_inv3 on D at 104.1 um,
                                spare_x06_y1_inv1 on Q at 104.4 um
Nets with new wiring            6. The router rewrote 536 more clock nets with
                                the same shapes in 6_final.def (rule tags)
Routing violations              12, 1 and 0 after three passes, 0 antenna
                                violations
Cells added, removed or moved   0 of 161,294
Consumers after reset           4 of 4 read 1 (hold mux, SPI read-back,
                                raster word select, pixel order)
Slack, D setup and hold         4.721 and 0.901 ns frozen, 4.471 and 1.297 ns
                                after
Slack, Q setup and hold         3.809 and 0.646 ns frozen, 3.670 and 0.568 ns
                                after
Front-end XOR                   0 differences on 14 layers
=============================== ==============================================

The nearest free inverters lie 104 um from the register, beyond the 50 um
first planned but well inside the grid's 200 um. The longer wires cost 0.25 ns
of setup slack on the D path and 0.14 ns on the Q path, and the paths keep
3.7 ns or more. The patched bench passed its twelve runs. On the frozen RTL it
failed all twelve, in spi_reset first on the RASTER_CTRL read after rst_n
(register 04 reads 0000, expected 0001) and then on the first word of the tile
that followed (2010, expected 4030). The moved inverter gave XOR differences
on Activ, GatPoly, Cont and pSD.

From the copy we ran signoff's frozen, equiv, routing and goals checks on the
closure-1 ECO. frozen passed its six items with no cell added, removed, moved
or resized and 542 nets counted as rerouted. equiv proved all 7,909 registers
against the patched synthesis. routing failed only on top_layer, the 39 ports
on the bond pads' TopMetal2 shapes, which is the tool fault listed for the
main configuration. goals passed its four cell goals and could not judge
bench_tile_cycles and die_area_um2, whose checks were not run. Timing, DRC, LVS
and the other checks were not run on that trial. The ECO on closure-2 and its
full sign-off are in the run record of the ECO on closure-2, and the ECO on
release-3, the frozen design now, in the run record of release-3.

Scan
----

Full scan puts every flop on core_clk in test mode. link_clk and spi_clk are
replaced by clk through clock_mux, the reset synchronizers pass rst_n through,
the spi_cs_n reset is blocked, and scan_en enables every clock gate.

* Eight chains, balanced to within one flop, stitched by placement. Chain i
  enters on link_d[i] and leaves on raster_d[i].
* A lockup latch (sg13g2_dllrq_1) follows the last flop of a clock branch
  wherever a chain passes to another branch of the same edge. From a
  rising-edge to a falling-edge flop the capture is half a cycle away already,
  and a latch there would pass the bit at the capturing edge (the release run
  missed hold by 1.2 ns in shift mode on such a latch before link_rx).
* The raster divider, which runs on the falling edge, ends its chain, so only
  one half-cycle path (25 ns at 50 ns) is added. No chain ends on a
  synchronizer's first stage.
* Shift runs at 20 MHz with scan_en free, so capture is timed as well. The
  tester drives inputs 5 to 10 ns after its rising edge and strobes outputs
  10 ns before the next one. That leaves 15 ns for scan_en into a falling-edge
  flop and for the divider's output, which leaves on the falling edge, through
  the 30 mA pad (about 4 ns into 8 pF). With 20 ns budgets the release run
  missed both, by 1.2 and 5.4 ns.

The placed design has 7,861 flops in chains of 982 and 983 flops with 259
lockup latches (release-2), so a load takes 983 x 50 ns = 49 us. Chain 7 ends
with the nine falling-edge link_rx flops, a lockup and the divider, and shifts
in 981 cycles for its 982 flops, because its falling-edge flops take each bit
half a cycle after the last rising-edge one. The spare flops stay out of the
chains.

Memory BIST
-----------

mbist runs March C- on all ten macros in parallel at 133.3 MHz. A central
request register feeds, for each macro, its own port registers, expected-data
pipeline and comparator, and a registered mismatch flag ahead of its sticky
fail bit. The elements w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and r0 give 10 operations a word, so 256 words take 2,560 cycles.
The read data is compared two cycles after its read, and done rises after a
short flush, 2,568 cycles or 19.3 us after the core leaves reset. The
interface allows 2,600.

Model checking
--------------

The link and tile protocol and the RMW loop are modelled in Murphi ahead of the
RTL of the sort unit and the blender. make -C model/murphi builds each model
with rumur (4 threads, C compiled with -O2 -mcx16), runs it under a 300 s limit
and fails on any error or on the limit. It then builds every variant, each of
which restores one rule of the plan from before review, and fails unless that
variant fails with its expected message. These runs are outside CI.

============== ========== ================== ==========
Model          States     Time (4 threads)   Result
============== ========== ================== ==========
link_tile.m    3,548,788  48 s               No error
rmw_loop.m     1,237,774  11 s               No error
============== ========== ================== ==========

Link and tiles
~~~~~~~~~~~~~~

model/murphi/link_tile.m has a one-record capture stage, a byte FIFO of two
records with its Gray pointers kept as counts modulo 4, a bin of two slots, the
soft mask, ranking by key and dispatch by chunk, and the two levels in their
three roles. The controller picks every legal record. A run has two tiles of one
or two chunks, each chunk with zero to two spans, so a chunk can be as large as
the bin and a blank chunk is a marker. A tile may start with a mask record and
may hold a group within a chunk or across two. A run may also hold one late mask
record and one reset (rst_n, link_reset or pipe_reset) at any point.

* Ownership. No level is held in two roles, a level is clear when it is taken,
  no slot is filled while in use or freed twice, and credits plus records in
  flight plus used slots equal the slot count outside a reset.
* Data. A tile's level holds exactly its spans at the drain, and every span of
  a masked tile reads that tile's mask, never a late one.
* Order. Chunks paint in order, spans in ascending key with equal keys in
  arrival order, and tiles drain in order.
* Deadlock. No state is stuck before the controller holds all its credits again
  and every tile it sent in full has drained.

A message that a state does not expect stops the check, such as a record with no
free slot, a credit beyond the slot count, a resolve with no open group, or a
tile end with the group still open.

The model needed these decisions, which the interface states.

* The core takes the hold first and clears the sort unit, mask unit and blender.
  The link domain then clears the FIFO write pointer and its signalled credit
  count, and only after its acknowledgement does the core clear the read pointer
  and its granted count.
* A credit granted before a reset write can still reach the controller after it
  has zeroed its count, so the controller ignores link_credit until the hold is
  in the link domain. The model proposed 8 link_clk periods (160 ns). The
  interface sets 200 ns from the sequence timing under Resets.
* A mask record is copied once dispatch has passed the previous tile's end and
  the mask unit is empty. A tile's spans wait until none of its mask records is
  left in the bin.
* A slot's tile tag needs 8 bits, because 128 slots can hold 128 blank tiles.

The model leaves out the bytes of a record, synchronizer latency (each crossing
is one step), protocol errors other than MASK_LATE and GROUP, a mask record
ending a chunk, more than one mask record per tile and more than one reset per
run. The RMW loop and the drain are one step each. Deadlock is checked as a stuck
state. Every step uses up a record, a credit or a tile, so the state graph has no
cycle other than the final idle step, and a liveness run (44 s for 0.5 million
states) was dropped.

RMW loop
~~~~~~~~

model/murphi/rmw_loop.m steps one clock edge at a time through E1 to E8, with a
six-entry history tagged with level and pixel. A resolve covers the tile in
eight beats, each reading both levels and writing the backdrop result and the
cleared group word at E8. Data is reduced to versions. The model follows lane 0
from one watched pixel (row 0, x = 2, bank 2) on both levels, and every other
pixel op of the lane is another pixel of bank 2 or a pixel of bank 0. Lane 1
owns banks 1 and 3 and a history of its own, so it behaves the same way. The
model follows this LANES=2 bank pattern. At LANES=1 the lane also visits banks
1 and 3, which only the bench exercises. Each
cycle offers a pixel pair, an idle cycle, a group open, a resolve or a tile
change. A run has five pairs and one each of open, resolve and tile change, and
starts over from cleared levels.

It checks that every operand equals the latest version of its pixel and level,
that no bank sees two accesses on one edge, that no beat in flight uses the level
under drain, that the drain and the end of a run find every level at its latest
version, and that no state stutters forever. The model has only the stalls of
this plan. Every pixel reads its bank even when the history supplies the
operand, which is never less strict for conflicts. It leaves out rows and x other
than their relation to the watched pixel, lane 1, the drain's own bank accesses
(on the other level), pixel values, blend modes and clip rectangles.

With the level-tagged history and the three-cycle rule, the model finds no data
error even without the empty-loop wait for a group open and a resolve (2,287,234
states, 22 s). We keep the wait, and finding O3 is covered by the checks passing
with open, close and resolve in the run. The model's history has six entries
and the RTL's five, so the RTL's bank read at distance eight, just after the
write has landed, is not covered by the model.

Counterexamples
~~~~~~~~~~~~~~~

Every variant fails as expected, and each trace is a bench case.

================================================= ========= ==========================================
Variant                                           Item      Failure
================================================= ========= ==========================================
Mask copy waits for a span of the previous tile   O5        Deadlock after a blank tile and a masked
                                                            tile
Chunk end as a record of its own                  L5        Deadlock, two spans fill both slots and
                                                            the chunk end finds no credit
Soft reset clears only the core end               L2        Three stale credits after the release
link_reset keeps the bin and tile                 R1        Fresh credits while a slot holds a record
Late mask record copied                           R3        A span reads the late mask
Controller counts credits right after its write   Guard     A credit with no slot behind it
Same-pixel follower kept only off distance one    R4        Operand misses the entry loaded on the
                                                            same edge
Bank wait of one cycle                            O4        Read meets a second same-bank write
Tile change without waiting                       R2        The old tile's last write lands in the
                                                            level under drain
================================================= ========= ==========================================
