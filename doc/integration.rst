firebug-tbc integration
=======================

firebug-tbc is a tile-binned transparency compositor for colour laser printer
controllers, sold as a chip of its own. It takes 128-bit records from the
printer's main controller over an 8-bit DDR link, composites each 32x32-pixel
tile in SRAM and sends the finished tile to the engine's video input as 16-bit
words on a forwarded clock. The die is 4,010 x 1,600 um on IHP SG13G2, with 57
pads, a seal ring and fill, and the core runs at 133.3 MHz.

The pins, records and registers are specified in the firebug-tbc interface, and
the floorplan and budgets are derived in the firebug-tbc plan. This note gathers
what the board and the package need and says how each hand-off view is made.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the ECO'd database,
which make -f eco/eco.mk builds in build/eco/source/, and make signoff runs it
last. HANDOFF_ODB selects another database, and the GDS is taken from the chip
GDS step's output next to it. None of the views is committed. The sizes below
are of the views of closure-2's ECO, built in 4 minutes. make handoff wrote
and read back every view of release-10's ECO in about 3 minutes (the chip GDS
192,747,958 bytes, the netlist 60,959 instances), and those of release-11's ECO (release 1.0)
in about 3 minutes with the same sizes. Those of release-14's ECO (release 1.0.1) were
written and read back with a netlist of 60,399 instances, and those of release-15's ECO
(release 1.0.2) with a netlist of 60,367 instances. Figures that
name release-2 come from that earlier run.

======================== ================================= =================== ===============
File                     Written by                        Read back by        Size, closure-2
                                                                               ECO (bytes)
======================== ================================= =================== ===============
firebug_chip.gds         Copy of the chip GDS step         klayout             191,727,012
firebug_chip.lef         write_abstract_lef                openroad read_lef   8,039
firebug_chip.v           write_verilog                     sta read_verilog    8,253,714
firebug_chip_slow.lib    write_timing_model, slow corner   sta read_liberty    39,466
firebug_chip_fast.lib    write_timing_model, fast corner   sta read_liberty    39,455
firebug_chip_slow.spef   extract_parasitics, slow session  sta read_spef       58,323,796
firebug_chip_fast.spef   extract_parasitics, fast session  sta read_spef       58,361,617
firebug_chip_func.sdc    write_sdc, func constraints       sta read_sdc        14,623
firebug_chip_shift.sdc   write_sdc, shift constraints      sta read_sdc        11,312
firebug_chip_bist.sdc    write_sdc, bist constraints       sta read_sdc        14,623
======================== ================================= =================== ===============

* The GDS holds the routed chip with its seal ring, the front-end fill and the
  metal fill. The LEF is an abstract of the whole die, with 43 pins on the bond
  pads (TopMetal2), and obstructions on Metal1 to TopMetal1.
* The netlist is flat and holds the pads, tie cells and antenna diodes. Filler,
  decap, pad filler, corner and bond pad cells are left out because they hold
  no logic. The flow's own netlist also drops the antenna diodes, but the SPEF
  annotates their pins, and reading it on that netlist gave 17,347 warnings for
  the 2,756 missing diodes. The netlist has no supply connections.
* Each timing view is written in an OpenROAD session that loads one corner's
  libraries only, because with both corners loaded the fast model takes the slow
  corner's clock-to-output and hides hold misses at the board. The corners and
  the extraction rules are the flow's (slow 1.08 V and 125 C, fast 1.32 V and
  -40 C, with the SRAMs at -55 C). The rules are nominal, so the slow SPEF takes
  their capacitance times 1.12 and the fast one times 0.88, as sign-off does.
* The Liberty views model the func mode. They are written from the func SDC
  without its set_driving_cell lines, because write_timing_model counts the
  driving cell of the clock port into every arc. In a trial on release-2's
  database the driving cell raised the slow model's latest clk tree path from
  3.36 to 3.67 ns.
* write_timing_model gives a generated clock on an output port arcs from the
  port to itself. The model sessions therefore delete raster_clk as a clock, and
  raster_clk then has its arc from the falling clk edge that launches it, next
  to the raster_d and raster_valid arcs from the rising edge.
* The SDC views are self-contained. Each holds its mode's constraints as the
  timer read them on the routed database, with every clock propagated.

``make -f flow/handoff.mk handoff-check`` runs after the views are written. Every
view must exist, be non-empty and be read by its tool without a warning. The
GDS must have the single top cell firebug_chip, the seal ring and fill on nine
layers. Each Liberty view must carry its corner's voltage and temperature and an
arc to every output. Every driver that the SPEF leaves without parasitics must
drive nothing or only a port (a pad's outside pin, which meets its bond pad
without routing). The SDC views must not source other files. The pins of the
LEF, the Liberty views and the netlist must agree. ``make -f flow/handoff.mk
handoff-check-test`` plants four bad views (a truncated Liberty file, an empty
SPEF, a SPEF without the net from the clk pad and an SDC that sources another
file) and passes only if the check fails on each for its own reason. Both
passed on the release-2 views, and the check passed on closure-2's ECO views.
Two lines of the check and one of the planted run follow::

    CHECK PASS firebug_chip_slow.spef read by sta (read_spef), 1831 drivers without parasitics, none of them loaded
    CHECK PASS firebug_chip_fast.lib read by sta (read_liberty), 1.32 V and -40.0 C, 90 arc sets
    CHECK FAIL firebug_chip_fast.spef leaves 0 drivers partly and 1 loaded drivers wholly without parasitics, first u_pad_clk/p2c

Pad map
-------

Pads are listed west to east on the south and north edges and south to north
on the west and east edges. The south order is the previous part's, because the
board is reused. The coordinates are the bond pad centres in the LEF view of
release-2, with the die's lower-left corner at the origin. Bond pads are 70 um
square.

===== ===== =================== ============ ====== ===== ========== ====== ======
Edge  Order Pad cell            Signal       Dir    Drive Board load x (um) y (um)
===== ===== =================== ============ ====== ===== ========== ====== ======
South 1     sg13g2_IOPadIOVdd   IOVDD        supply                  377    105
South 2     sg13g2_IOPadIOVss   IOVSS        supply                  470    105
South 3     sg13g2_IOPadOut30mA link_credit  out    30 mA 8 pF       563    105
South 4     sg13g2_IOPadIn      link_valid   in                      656    105
South 5     sg13g2_IOPadIn      link_d[0]    in                      749    105
South 6     sg13g2_IOPadIn      link_d[1]    in                      842    105
South 7     sg13g2_IOPadIn      link_d[2]    in                      935    105
South 8     sg13g2_IOPadIn      link_d[3]    in                      1028   105
South 9     sg13g2_IOPadIn      link_clk     in                      1121   105
South 10    sg13g2_IOPadIn      link_d[4]    in                      1214   105
South 11    sg13g2_IOPadIn      link_d[5]    in                      1307   105
South 12    sg13g2_IOPadIn      link_d[6]    in                      1400   105
South 13    sg13g2_IOPadIn      link_d[7]    in                      1493   105
South 14    sg13g2_IOPadVdd     VDD          supply                  1586   105
South 15    sg13g2_IOPadVss     VSS          supply                  1679   105
South 16    sg13g2_IOPadIn      raster_ready in                      1772   105
South 17    sg13g2_IOPadOut30mA raster_valid out    30 mA 8 pF       1865   105
South 18    sg13g2_IOPadOut30mA raster_d[0]  out    30 mA 8 pF       1958   105
South 19    sg13g2_IOPadOut30mA raster_d[1]  out    30 mA 8 pF       2051   105
South 20    sg13g2_IOPadOut30mA raster_d[2]  out    30 mA 8 pF       2144   105
South 21    sg13g2_IOPadOut30mA raster_d[3]  out    30 mA 8 pF       2237   105
South 22    sg13g2_IOPadOut30mA raster_d[4]  out    30 mA 8 pF       2330   105
South 23    sg13g2_IOPadOut30mA raster_d[5]  out    30 mA 8 pF       2423   105
South 24    sg13g2_IOPadOut30mA raster_d[6]  out    30 mA 8 pF       2516   105
South 25    sg13g2_IOPadOut30mA raster_d[7]  out    30 mA 8 pF       2609   105
South 26    sg13g2_IOPadOut30mA raster_clk   out    30 mA 8 pF       2702   105
South 27    sg13g2_IOPadOut30mA raster_d[8]  out    30 mA 8 pF       2795   105
South 28    sg13g2_IOPadOut30mA raster_d[9]  out    30 mA 8 pF       2888   105
South 29    sg13g2_IOPadOut30mA raster_d[10] out    30 mA 8 pF       2981   105
South 30    sg13g2_IOPadOut30mA raster_d[11] out    30 mA 8 pF       3074   105
South 31    sg13g2_IOPadOut30mA raster_d[12] out    30 mA 8 pF       3167   105
South 32    sg13g2_IOPadOut30mA raster_d[13] out    30 mA 8 pF       3260   105
South 33    sg13g2_IOPadOut30mA raster_d[14] out    30 mA 8 pF       3353   105
South 34    sg13g2_IOPadOut30mA raster_d[15] out    30 mA 8 pF       3446   105
South 35    sg13g2_IOPadIOVss   IOVSS        supply                  3539   105
South 36    sg13g2_IOPadIOVdd   IOVDD        supply                  3632   105
North 1     sg13g2_IOPadVdd     VDD          supply                  1083   1495
North 2     sg13g2_IOPadVss     VSS          supply                  1173   1495
North 3     sg13g2_IOPadIn      clk          in                      2005   1495
North 4     sg13g2_IOPadIn      rst_n        in                      2095   1495
North 5     sg13g2_IOPadVdd     VDD          supply                  2848   1495
North 6     sg13g2_IOPadVss     VSS          supply                  2938   1495
West  1     sg13g2_IOPadIn      spi_sclk     in                      105    380
West  2     sg13g2_IOPadIn      spi_cs_n     in                      105    500
West  3     sg13g2_IOPadIn      spi_mosi     in                      105    620
West  4     sg13g2_IOPadOut30mA spi_miso     out    30 mA 8 pF       105    740
West  5     sg13g2_IOPadIOVdd   IOVDD        supply                  105    860
West  6     sg13g2_IOPadIOVss   IOVSS        supply                  105    980
West  7     sg13g2_IOPadVdd     VDD          supply                  105    1100
West  8     sg13g2_IOPadVss     VSS          supply                  105    1220
East  1     sg13g2_IOPadIn      test_mode    in                      3905   389
East  2     sg13g2_IOPadIn      scan_en      in                      3905   526
East  3     sg13g2_IOPadIn      bist_mode    in                      3905   663
East  4     sg13g2_IOPadIOVdd   IOVDD        supply                  3905   800
East  5     sg13g2_IOPadIOVss   IOVSS        supply                  3905   937
East  6     sg13g2_IOPadVdd     VDD          supply                  3905   1074
East  7     sg13g2_IOPadVss     VSS          supply                  3905   1211
===== ===== =================== ============ ====== ===== ========== ====== ======

* Every signal pad is a 3.3 V pad of the kit's I/O library. The outputs have no
  high-impedance state, so spi_miso cannot share a bus with another slave.
* Each input presents 0.244 pF (slow) or 0.240 pF (fast) in the Liberty views.
  The constraints drive every input through a sg13g2_buf_4.
* The board loads every output with 8 pF. The 30 mA pad's Liberty capacitance
  limit at the slow corner (2.6 pF) lies below that, while its delay tables run
  to 30 pF, so sign-off holds the outside pins of the output pads to the tables'
  range.

Supplies, power-up and reset
----------------------------

====== ===== =================== ======== ==================================
Net    Pads  Pad cell            Nominal  Signed off at
====== ===== =================== ======== ==================================
VDD    5     sg13g2_IOPadVdd     1.2 V    1.08 V (slow), 1.32 V (fast)
VSS    5     sg13g2_IOPadVss     0 V
IOVDD  4     sg13g2_IOPadIOVdd   3.3 V    3.0 V (slow), 3.6 V (fast)
IOVSS  4     sg13g2_IOPadIOVss   0 V
====== ===== =================== ======== ==================================

The core supply pairs sit two on the north edge and one each on the south,
west and east edges, all joined by the core ring. In release 1.0.2 (release-15)
the workload's peak window drew 102.23 mW, 9.9 mW of it in the pads, and dropped
1.16% statically, the drain window drew 81.74 mW and the idle window 78.45 mW
(release 1.0.1: 101.65, 81.09 and 77.74 mW, 1.14%; release 1.0: 103.1, 82.1 and
78.8 mW, 1.15%). The gated RTL and sized clock tree on main (release 1.1, not yet signed off)
drew 69.8, 25.6 and 21.3 mW in the same windows on a routed trial database
before its repair rounds (runs record flow_power1), with the pads' share
unchanged. The raster_clk output into the board's 8 pF draws most of the pads'
9.3 mW at idle, and keeps running whether or not words are sent.

rst_n asserts every flop asynchronously and needs no clock, so it must be held
low while VDD and IOVDD ramp. The sequence after that is as follows.

1. Set test_mode, scan_en and bist_mode for the mode. They may change only while
   rst_n is low, and every change needs a full rst_n pulse.
2. Hold rst_n low for at least 60 ns with both supplies in range. clk and
   link_clk need not run.
3. Release rst_n. The core and link domains leave reset on their second rising
   clock edge after it. A link domain whose clock starts late stays in reset
   until it has made those edges.
4. raster_clk starts once the core domain has left reset. The core runs its
   clear pass over both levels (256 core cycles) and then grants 128 credits.
   With link_clk running, the first credit appears on link_credit within
   2.5 us after rst_n rises.

Until its domain leaves reset, link_credit, raster_clk, raster_valid and
spi_miso are 0 and link_valid is ignored. The soft resets (CTRL.link_reset and
CTRL.pipe_reset) and the controller's part in them are given in the firebug-tbc
interface, section Resets.

Clocks
------

============ ========== ==================== ================================================
Clock        Pin        Period               Relations
============ ========== ==================== ================================================
core_clk     clk        7.5 ns (func, bist), High and low each 45 to 55% of the period
                        50 ns (shift)
link_clk     link_clk   20 ns                Asynchronous to clk, data on both edges, high and
                                             low 10 ns each
spi_clk      spi_sclk   100 ns or longer     Asynchronous to clk, low when idle, high 45 ns or
                                             longer, low 50 ns or longer
raster_clk   raster_clk 15 ns (output)       clk divided by two, rising on every second falling
                                             clk edge, 11.25 ns after the raster data changes
============ ========== ==================== ================================================

The divider's phase is set by rst_n alone, so soft resets keep the word
cadence. link_clk must run whenever records or credits are in flight. In shift
mode every flop is clocked by clk, and link_clk and spi_sclk are not used.

Timing at the pins
------------------

The budgets are those of the firebug-tbc interface, section Pins, with 225 ps
of setup and 50 ps of hold uncertainty. The figures come from the Liberty views
of release-2 at 8 pF, and the margins are what is left of each budget after the
uncertainty. The raster lag is the delay of raster_d and raster_valid from clk to
the pins less that of raster_clk, which the interface allows from -2.75 to
4.5 ns.

========================= =================================== ========================= =========================
Pins                      Budget at the pins                  Slow corner               Fast corner
========================= =================================== ========================= =========================
link_d[7:0], link_valid   Valid from 4.5 ns after each        Setup margin 3.00 ns,     Setup margin 4.44 ns,
                          link_clk edge until 0.5 ns after    hold margin 0.62 ns       hold margin 0.48 ns
                          the next, captured on that edge
link_credit               Changes 0 to 10 ns after a rising   5.96 to 6.44 ns           2.37 to 2.82 ns
                          link_clk edge
raster_d, raster_valid    Valid 6.75 ns before and 1.0 ns     Lag -1.15 to 0.59 ns,     Lag -0.74 to 0.35 ns,
                          after each rising raster_clk edge   margins 3.68 and 1.55 ns  margins 3.92 and 1.96 ns
spi_mosi, spi_cs_n        Change 0 to 45 ns after a falling   Setup margin 3.73 ns      Setup margin 4.42 ns
                          spi_sclk edge
spi_miso                  Valid 45 ns before the rising edge  6.15 to 6.43 ns after     2.47 to 2.87 ns after
                          after its launch                    the rising edge           the rising edge
========================= =================================== ========================= =========================

raster_ready and rst_n are asynchronous and synchronized in the core. After
raster_ready falls the engine must accept up to four more words.

Release-2 sign-off judged the same budgets at the ports with extracted
parasitics and 5% OCV. It found the port skew between the raster word
registers at 0.55 ns (0.5 ns allowed) and between the link capture flops at
0.74 ns (0.6 ns allowed). Both stand in the sign-off pending list.

Test modes
----------

======== =========== ========= =========== ============= ================================
Mode     test_mode   scan_en   bist_mode   clk           Pins used
======== =========== ========= =========== ============= ================================
func     0           0         0           7.5 ns        All
shift    1           1 shift,  0           50 ns         Chains in on link_d[7:0], out on
                     0 capture                           raster_d[7:0]
bist     0           0         1           7.5 ns        Results on raster_d[10:0]
======== =========== ========= =========== ============= ================================

Scan
~~~~

With test_mode high every flop is clocked by clk through the test clock muxes,
the reset synchronizers pass rst_n straight through, the spi_cs_n reset is
blocked and scan_en enables every clock gate. The tester holds rst_n high
during shift and capture.

* Eight chains, balanced to within one flop. Chain i enters on link_d[i] and
  leaves on raster_d[i].
* Shift runs at 20 MHz with scan_en high, and capture with scan_en low, on the
  same clock.
* The shift constraints time tester inputs (scan_en and the chain inputs) that
  change 5 to 10 ns after a rising clk edge, and outputs sampled 10 ns before
  the next rising edge, as the interface specification gives under Scan test.
* Release-2 has 7,861 flops in chains of 982 and 983 flops with 259 lockup
  latches. In its netlist simulation five chains shifted in 983 cycles, two in
  982, and chain 7 in 981 cycles for its 982 flops, because its last flops take
  their bit on the falling edge. A full load takes 983 x 50 ns = 49 us.

Memory BIST
~~~~~~~~~~~

With bist_mode high and test_mode low, March C- runs on all ten SRAMs in
parallel at the core clock. It starts when the core domain leaves reset, on
the second rising clk edge after rst_n rises.

* raster_d[0] is the done flag and raster_d[10:1] are the sticky fail flags of
  u_bin, u_mask, u_lvl0_b0 to b3 and u_lvl1_b0 to b3, from bit 1 up.
  raster_d[15:11] and raster_valid are 0, and raster_clk runs.
* Done rises within 2,600 core cycles after the release. The release-2 netlist
  simulation saw it at cycle 2,569 with no fail flag.
* The result holds until the next rst_n and can also be read over SPI
  (BIST_STATUS and STATUS.bist_done). The link grants no credit in this mode.

The ECO
-------

The metal-only ECO changes the reset value of RASTER_CTRL.word_order from 0 to
1, so that after rst_n the engine receives each pixel's K and Y word first. The
field keeps its meaning, and software can still write either value.

=========== ============================ ============================
word_order  Word A (raster_d[15:0])      Word B
=========== ============================ ============================
0           M in [15:8], C in [7:0]      K in [15:8], Y in [7:0]
1 (reset)   K in [15:8], Y in [7:0]      M in [15:8], C in [7:0]
=========== ============================ ============================

The register flop keeps its place and its reset-to-0 cell, and two spare
inverters beside it store the bit inverted, as the firebug-tbc plan describes
in section Spares and the ECO. Soft resets leave RASTER_CTRL alone, as before.
The final GDS must be XOR clean against the frozen GDS on every layer below
Metal1. Nothing else at the pins changes. On release-5 the ECO took the spare
inverters spare_x05_y1_inv2 (D side, 72.3 um from the register) and
spare_x05_y1_inv6 (Q side, 73.5 um), rewired four signal nets and two of the
spares' tie nets, and changed no cell of 163,668. The detailed route ended with
no violation, and the XOR found no difference on the 14 front-end layers of the
kit's layer map. On release-3 it had taken spare_x06_y1_inv5 and
spare_x06_y1_inv2, about 100 um away. On release-7, the first layout of the
sort unit's OVERFLOW fix, it took spare_x06_y1_inv6 (D side, 110.2 um) and
spare_x06_y1_inv2 (Q side, 113.0 um), changed no cell of 162,932, rerouted 551
nets (545 of them not rewired) with no violation, and the XOR found no
difference on the 14 front-end layers. On release-9 it took spare_x06_y1_inv6
(D side, 110.2 um) and spare_x06_y1_inv1 (Q side, 113.8 um), changed no cell of
163,046 and rerouted 550 nets (544 of them not rewired); its sign-off and XOR
had not finished when its record was written. On release-10, the release, it
took the same spares at the same distances, changed no cell of 163,048 and
rerouted 6 nets, all of them rewired, with no violation; the XOR found no
difference on the 14 front-end layers, and the ECO'd design's sign-off ended
OPEN with only the routing check's top-layer row open (release-10 record).
Release-11, release 1.0, is release-10 built again from an empty build folder;
its ECO took the same spares, changed no cell and rerouted the same 6 nets,
and its sign-off ended OPEN in the same way (release-11 record). On release-14,
release 1.0.1, it took spare_x06_y1_inv5 (D side, 98.9 um) and
spare_x06_y1_inv3 (Q side, 107.5 um), changed no cell of 163,580 and rerouted
553 nets (547 of them not rewired) with no violation, and the XOR found no
difference on the 14 front-end layers (release-14 record). On release-15,
release 1.0.2, it took spare_x05_y1_inv5 (D side, 109.8 um) and
spare_x05_y1_inv6 (Q side, 115.0 um), changed no cell of 163,329 and rerouted
550 nets (544 of them not rewired) with no violation, and the XOR found no
difference on the 14 front-end layers (release-15 record).

What was not checked
--------------------

* Neither the frozen design nor the ECO'd design has SIGNOFF PASS. Release-15
  (release 1.0.2) ended SIGNOFF OPEN for the frozen design, with every check
  passed except the routing check's top-layer row, which counts the ports'
  terminals on the bond pads' TopMetal2 as signal routing (a fault of the
  check; every routed wire lies on Metal1 to Metal5, by the flow's own route
  layer check). Setup is met by +0.197 ns and hold by +0.051 ns at sign-off
  (release 1.0.1: +0.248 and +0.051 ns). The ECO'd design's sign-off is in the
  release-15 record.
* The SPEF views scale one nominal extraction by 1.12 and 0.88. Sign-off
  extracts its own parasitics for each corner. On the release-2 views, which
  then carried the nominal extraction at both corners, the check read a worst func setup slack of -0.658 ns at the slow corner,
  against sign-off's -1.02 ns, and a worst hold slack of -0.0002 ns at the fast
  corner (on a scan data pin of the writeback), where sign-off met hold. That
  difference was not traced.
* The Liberty views cover the func mode only, and no typical corner is written.
  The supply pins appear in them as inputs without timing. They also give
  link_d setup and hold arcs against clk, which come from the scan data pins of
  the chains' first flops and have no function in this mode.
* The ECO'd design's own sign-off and the own layout checks on the ECO'd
  database are reported in the release-15 run record. The kit's extra DRC
  rules ran on release 1.0's chip GDS (release-10 record) and not on a later
  one. The kit's latch-up rules
  ran on release 1.0.2's chip GDS and found no marker (release-15 record).
* The LEF view has no obstruction on TopMetal2, which carries the core ring and
  the grid's horizontal straps.
* The order of VDD and IOVDD at power-up, the pads' behaviour with one supply
  missing, ESD, the simultaneous switching of the 18 raster outputs and the
  board's signal integrity were not analysed.
