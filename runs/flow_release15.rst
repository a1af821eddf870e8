Release run 15: release 1.0.2
=============================

Release 1.0.2 is release 1.0.1's design with one more RTL repair: after rst_n the SPI shifter
stays in reset until spi_cs_n has been high (RTL freeze in the plan, fifth change on the release
line). Release-15 was its release run: ``make signoff NUM_CORES=12 ECO_THREADS=4`` in a fresh
clone of branch release-1.0.2 with an empty build folder, started at 07:42 on 2174e25 (a first start at 07:29 on 2ad4dfc was
stopped before its tree step, when the bench's resets run from random register values failed;
2174e25 mends the bench's power-up). The clone
was brought forward three times, each time to a fix committed on the branch, and make signoff
was started again in it; the stages before the changed one had the same inputs and were kept.

* At 08:03 the tree step stopped on check_placement: decap_topup had placed decap_topup_0
  between row segments, the fault that 7b8087d fixed on main. With that fix (8cd35db) the run
  went on from the tree step at 08:30.
* The tree step then passed, but its decap top-up found one square of 100 um at (3025.2,
  585.32) um with full rows and no decap, which check_decap.py failed on that step's database
  and would fail at the end. The run was stopped at 08:33, and from f259ed1, which puts the
  decap of such a square over movable cells and lets a detailed placement move them, it went on
  from the tree step at 08:34. The top-up placed two cells, one of them on a full row, and
  check_decap.py passed on the tree step's database.
* It reached the chip GDS at 10:23, and the ECO group stopped at once: the word_order patch's
  hunk for the spi_reset case no longer applied. With the patch brought up to the new case
  (fb070ce) make signoff started again at 10:29 from the chip GDS.

From there every step of make signoff passed by 12:35: the sign-off run at 11:04, the own
layout checks at 11:14 and the ECO'd design's sign-off at 12:05. A single uninterrupted run of
fb070ce has not been made.

The repair
----------

spi_rst_n was rst_n & (test_mode | ~spi_cs_n). When rst_n rose in the middle of a frame with
spi_cs_n still low, the shifter left reset at once and counted the rest of the frame from its
first bit, so the rest of a 40-clock frame could form a whole RASTER_CTRL write, and the rest of
a 32-clock frame could decode as a read of ID and drive spi_miso high. The shifter's reset now
also needs spi_cs_n_seen, a core_clk flop set through a two-flop synchronizer once spi_cs_n has
been high and cleared while rst_n and spi_cs_n are both low. Test mode is unchanged.

The bench's spi_reset case (scenario 16) cuts eight 40-clock frames with rst_n after rising
edges 1 to 8, each with the rest forming a write of 1 to RASTER_CTRL, and reads RASTER_CTRL
after the 128 fresh credits. It then cuts a 32-clock write with 8'hC3 in bits 23 to 16 across its
15th rising edge and checks spi_miso at every edge. On release 1.0.1's RTL (da2e522) and on
main before the repair (3178db4) it fails with RASTER_CTRL reading 0001 after each of the eight
frames and spi_miso 1 at rising edges 31 and 32. On the repaired RTL it passes, as do spi and
resets. The power-up of the bench now lets clk sample spi_cs_n high before the first rst_n edge:
without that, the resets run that starts registers at random values (seed 3) began with
spi_cs_n_seen at 0, gave the shifter no reset edge, and read ID as 0000.

The flow
--------

The stages, from the flow's own logs (placement parasitics before detailed route, extraction
after it):

======================================== ==================== ====================
Stage                                    Release-14 (1.0.1)   Release-15 (1.0.2)
======================================== ==================== ====================
Synthesis (size check)                   48,598 cells         48,758 cells
Placement repair                         setup +0.005 ns      setup +0.010 ns
Tree step                                setup -0.088 ns,     setup -0.111 ns,
                                         807 hold cells       654 hold cells
Global route and its repair              0 overflow;          0 overflow;
                                         -0.197 ns (TNS -2.4) -0.494 ns (TNS -5.4)
Detailed route                           0 violations,        0 violations,
                                         24 min 43 s          17 min 26 s
Route repair, round 1 (extraction)       -0.60 / -0.20 ns     -1.07 / -0.19 ns
Route repair, round 2 (extraction)       +0.20 / +0.03 ns     +0.06 / +0.02 ns
Fill round (extraction)                  +0.25 / +0.05 ns     +0.25 / +0.02 ns
Skew ECO                                 no stage inserted    no stage inserted
======================================== ==================== ====================

On its own estimates the first repair round ended at +0.30 ns of setup and +0.05 ns of hold, and
the second round and the fill round at +0.30 and +0.02 ns. Each detailed route of the changed
nets ended with 0 violations. The skew ECO read +0.20 ns of setup at the slow corner in func and
bist and +5.10 ns in shift, inserted no clock stage and left the database as it was.

Sign-off
--------

signoff 1.6d on the final database (make signoff's signoff-run step, 32 min) gave SIGNOFF OPEN
for firebug: 28 checks passed, open only the routing check's top-layer row (the same 39 port
terminals on the bond pads' TopMetal2, a 'tool:' row of the pending list). From its report:

========================================= ===================== =====================
Figure                                    Release-14 (1.0.1)    Release-15 (1.0.2)
========================================= ===================== =====================
Setup, func and bist, slow corner         +0.248 ns             +0.197 ns
Setup, shift, slow corner                 +5.05 ns              +5.10 ns
Hold, every mode, fast corner             +0.051 ns             +0.051 ns
Port skew                                 1.011 ns              1.084 ns
Clock slew                                93.7 ps               125.7 ps
Power, peak window                        101.65 mW             102.23 mW
Power, drain and idle windows             81.09, 77.74 mW       81.74, 78.45 mW
IR drop in the peak window                1.14% (13.7 mV)       1.16% (13.9 mV)
Cells after repair                        1,105,479 um2         1,102,845 um2
Wire length                               3,883,006 um          3,830,620 um
Mutants (all, control)                    26 of 30, 18 of 20    26 of 30, 17 of 20
Coverage (lines, branches)                99.3%, 99.1%          99.3%, 99.1%
========================================= ===================== =====================

Every other check passed: size, structure, equiv (6 of 6), rtl (6 of 6), crossings (24 of 24,
the three new entries among them), gatesim (24 of 24), bench (17 of 17), parasitics, electrical
(28 of 28), slack (60 of 60), corners, clocks (27 of 27), grid (11 of 11), power, ir, drc, lvs
(26 of 26), macros, sdc, constrained, exceptions (25 exceptions, the new spi_cs_n bound among
them) and goals. The bench's runs took 43 s.

The netlist simulations on the final netlist passed: 7,913 flops on 8 chains (990, 989 six
times, 988) with 260 lockup latches shifted in 2,224 cycles, BIST done at cycle 2,569 with no
fail flag, and no unknown control output until 15,260 ns on the RTL or the netlist.

The own layout checks on the final database passed: spares 1.77% (19,204 of 1,085,024 um2) in
56 clusters with the farthest flop 173.0 um away, decap 5.12% (13,809 cells) with every one of
19,816 squares of 100 um that hold rows holding decap, the composed peak (scale 1.262) at 1.34%
on VDD and 1.47% on VSS with Metal1 at 78% and 85% of the 70% density limit, and 55,903 routed
nets with every wire on Metal1 to Metal5.

The ECO
-------

The metal-only ECO of RASTER_CTRL.word_order took spare_x05_y1_inv5 for D (109.8 um) and
spare_x05_y1_inv6 for Q (115.0 um), changed none of 163,329 cells, and rerouted 550 nets (544
of them not rewired) with 0 router violations. The XOR of the two chip GDS files found no
difference on the 14 front-end layers. The ECO's planted faults (a frozen database, timing
thresholds above the slack, the frozen RTL against the patched bench, a moved cell under the
XOR) each failed as they must, and the patched bench passed 17 of 17 on the patched RTL.
signoff 1.6d on the ECO'd database (firebug-eco) gave SIGNOFF OPEN: 28 checks passed, open only
the same routing row; setup +0.201 ns, hold +0.051 ns, port skew 1.084 ns, clock slew 125.7 ps,
102.23 mW and IR 1.16%, the frozen check 6 of 6 and the goals 6 of 6, and the patched RTL
synthesized to 48,384 cells. Its mutant survivors are the frozen design's.

make signoff's own layout checks on the ECO'd database passed with the frozen database's
figures (spares 1.77% without the two that the ECO uses, 19,189 um2, farthest flop 173.0 um;
55,905 routed nets), as did their planted-fault test, the netlist simulations on the ECO'd
netlist (the same chains, BIST and X figures) and make handoff (GDS, LEF, Liberty slow and fast,
netlist of 60,367 instances, SPEF slow and fast, SDC for func, shift and bist, each read back;
func setup +0.201 ns and hold +0.0514 ns on the views).

Latch-up rules
--------------

make chip-drc-latchup ran from the run's clone on a copy of release-15's chip GDS (md5
f18335f9ac360960fdfea3236c0f63b9, the same as the final chip GDS), at 3 threads beside the
sign-off steps, from 10:33 to 12:21 (6,484 s). flow/drc_latchup.py wrote the run-time deck (the
kit's LU.a, LU.c, LU.c1, LU.d and LU.d1 with 100 of the maximal deck's 573 derived layers) and
judged it clean: every rule counted with 0 markers and the closing count read. The rules read
front-end layers only, on which the XOR found the ECO'd chip GDS equal to the frozen one, so
this run judges both.

Mutant survivors
----------------

The mutant run left four survivors in the whole draw and three in control logic. Each was read
against the RTL and the interface specification, and the ones marked below were also built by
hand into a copy of the RTL and run through the bench. None is argued away by a change to the
RTL or the draw.

* 13, u_lvl1_b3's read_pending stuck at 1. The kit's SRAM model changes A_DOUT only on an edge
  with MEN and REN high, and read_pending is high exactly in the cycle after such an edge, so
  extra loads of rdata reload the word that it already holds. The one difference is rdata from
  rst_n up to the first read, and no unit uses rdata in that window: the sort unit takes a
  record's words two edges after its own read, a lane takes bank data only for a pixel whose
  read issued, the drain only with drain_rdata_valid and the BIST controller only at its
  compare stage. No pin can show it.
* 21, bit 7 of orphan_ahead's clear value inverted. orphan_ahead is read only while
  orphan_count is not 0, and orphan_count leaves 0 only on the edge that reloads orphan_ahead,
  so every value that is read agrees. Equivalent.
* 103, copy_step's 'copy_index != 2'd0' inverted. The two copy conditions (the mask unit idle
  and no span taken in the last cycle) are both true whenever a mask record waits in the sort
  unit's output register, since a tile end always reaches the mask unit ahead of the next
  tile's first mask record. A probe bound into the bench counted no cycle with a mask record
  waiting and either condition false, over all twelve runs. Equivalent.
* 8, scan_en stuck at 0 at its pad. In this RTL scan_en reaches only the clock gates' test
  enables, which are open in every mode that the bench runs, and the scan chains exist only
  after the flow inserts them. No pin of the RTL can show it (the scan shift simulation of the
  netlist covers the pad).
* 12, the link hold synchronizer's stage never reset. It differs only after rst_n falls while
  link_hold is high with link_clk stopped for the whole reset, and shows only if a CTRL write
  follows before link_clk has made two edges. A hand-built scenario in func mode read STATUS
  0006 on the design and 0002 on the mutant 1 us after such a write, and the same values on
  both once link_clk ran. The specification gives no outcome for a soft reset with link_clk
  stopped, and its sentence on STATUS.clear_done read literally describes the mutant's value,
  so no test was added (listed as a weakness).
* 100, px_valid stuck at 1 in the mask unit's advance. The mask unit then also stops with an
  empty output slot while the blender is full, which delays blending by a few core cycles after
  such a stall with short spans. The specification bounds throughput only for full-row spans,
  where the mutant matches the design, and word timing differed only in runs whose outcomes the
  bench accepts either way (random_3, resets, bist). No test was added.

Mutant 109 of this draw (u_bank_if.clear_hit[6] stuck at 0) is caught since the drain_reset case
blends a chunk of the tile that each soft reset discards (5f73f87 on main, after this run). With
that case signoff's mutant check on release-1.0.2's RTL caught it in drain_reset (control 18 of
20); this run's figure predates it.

What was not run
----------------

* The kit's extra DRC rules (make chip-drc-extra) were not run on release-15's chip GDS.
* No clock tree report (make flow-clock-tree, a target of main) was made for release-15.
* A single uninterrupted make signoff of fb070ce was not made (see above).
