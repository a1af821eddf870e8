Release run 14: release 1.0.1
=============================

Release 1.0.1 is release 1.0's design with three RTL repairs (RTL freeze in the plan, fourth
change), built with release 1.0's flow. Release-14 was its release run: ``make signoff
NUM_CORES=12 ECO_THREADS=4`` in a fresh clone of ef64172 (branch release-1.0.1, whose merge is
in main's history) with an empty build folder, started at 01:24. It reached the chip GDS at 03:32 and the ECO'd design's sign-off at 05:22,
both SIGNOFF OPEN with only the routing check's top-layer 'tool:' row open, and every step of
make signoff passed by 05:47.

The repairs, in short:

* A soft reset while raster_ready held a tile's last words dropped the next tile's drain after
  the bank clear pass had skipped its level, and the tile blended next on that level came out
  blended over the dropped tile. The writeback's clear now waits for every started tile.
* A link reset cleared link_credit from a core_clk register and could cut a credit pulse 5 to
  18 ns into its link_clk period. The credit signalling now takes the link domain's reset from
  rst_n alone, and the hold clears it on a link_clk edge.
* The mask unit's and the link receiver's checks fired in shift mode. They are off while
  test_mode is high.

The bench's drain_reset case (four soft resets with raster_ready held 1 to 6 words before a
tile's end, and eight link resets in a run of back-to-back credits) and bist case (twelve
entries into shift mode with soft group traffic and captures) hold them. On main's RTL before
1291532 (144021e) the soft resets fail with the busy bits low at word 2,048 and
TILE_COUNT at 1 for 2, the link resets with link_credit changing 14.36 and 19.36 ns after the
link_clk edge (5 of 8 resets), and the shift entries stop on mask_unit's mask_byte_ready in the
first entry. On release 1.0's RTL (e428652) the soft resets and the link resets fail the same
way, and the shift entries pass: with no clock gate forced open by scan_en, no register of that
RTL takes stray data in an RTL simulation of shift mode. On ef64172 all pass.

The flow
--------

The stages, from the flow's own logs (placement parasitics before detailed route, extraction
after it):

======================================== ==============================================
Stage                                    Release-14
======================================== ==============================================
Synthesis                                48,626 cells (the size check counts 48,598)
Placement repair                         setup +0.005 ns
Tree step                                setup -0.088 ns (TNS -0.2), 807 hold cells
Global route and its repair              0 overflow; setup -0.197 ns (TNS -2.4), 113 hold
                                         cells, hold +0.050 ns
Detailed route                           0 violations, 24 min 43 s
Route repair, round 1                    extraction -0.60 ns setup, -0.20 ns hold;
                                         repaired to +0.31 / +0.05 on estimates
Route repair, round 2                    extraction +0.20 ns setup, +0.03 ns hold;
                                         repaired to +0.30 / +0.05
Fill round and skew ECO                  extraction func slow +0.25 ns setup, fast +0.05
                                         ns hold; no setup endpoint below 0.05 ns, so no
                                         clock stage inserted
======================================== ==============================================

Release-11 read -0.509 ns (TNS -11.1) after its global-route repair and needed the skew ECO's
stage on one register; release-14's setup margin at sign-off is three times release-11's.

Sign-off
--------

signoff 1.6d on the final database (make signoff's signoff-run step) gave SIGNOFF OPEN for
firebug: 28 checks passed, open only the routing check's top-layer row (the same 39 port
terminals on the bond pads' TopMetal2 as in every run since release-2, a 'tool:' row of the
pending list). From its report:

========================================= ===================== =====================
Figure                                    Release-11 (1.0)      Release-14 (1.0.1)
========================================= ===================== =====================
Setup, func and bist, slow corner         +0.086 ns             +0.248 ns
Setup, shift, slow corner                 +5.04 ns              +5.05 ns
Hold, every mode, fast corner             +0.051 ns             +0.051 ns
Port skew                                 1.136 ns              1.011 ns
Clock slew                                98.8 ps               93.7 ps
Power, peak window                        103.1 mW              101.65 mW
Power, drain and idle windows             82.1, 78.8 mW         81.09, 77.74 mW
IR drop in the peak window                1.15% (13.8 mV)       1.14% (13.7 mV)
Cells after repair                        1,115,315 um2         1,105,479 um2
Wire length                               3,970,920 um          3,883,006 um
Mutants (all, control), coverage          26 of 30, 90%;        26 of 30, 90%;
(lines, branches)                         99.1%, 98.8%          99.3%, 99.1%
========================================= ===================== =====================

Every other check passed: size, structure, equiv (6 of 6), rtl (6 of 6), crossings (21 of 21),
gatesim (24 of 24), bench (17 of 17), parasitics, electrical (28 of 28), slack (60 of 60),
corners, clocks (27 of 27), grid (11 of 11), power, ir, drc, lvs (26 of 26), macros, sdc,
constrained, exceptions and goals. The mutant run set aside 10 mutants by rule and left
survivors 8 (scan_en stuck at 0 at its pad), 12 (the link hold synchronizer's stage never
reset), 13 (a level SRAM's read_pending stuck at 1), 21 (a constant bit in the sort unit's
orphan count) and, in control logic, 100 (px_valid stuck at 1 in the mask unit's advance); the
bench's runs took 49 s.

The netlist simulations on the final netlist passed: 7,910 flops on 8 chains (989 six times,
988 and 987) with 260 lockup latches shifted in 2,224 cycles, BIST done at cycle 2,569 with no
fail flag, and no unknown control output until 15,260 ns on the RTL or the netlist.

The own layout checks on the final database passed: spares 1.76% (19,204 of 1,088,105 um2) in
56 clusters with the farthest flop 170.9 um away, decap 5.13% (13,865 cells) with every one of
19,816 squares of 100 um that hold rows holding decap, the composed peak (scale 1.263) at 1.34%
on VDD and 1.44% on VSS with Metal1 at 71% and 68% of the 70% density limit, and 56,024 routed
nets with every wire on Metal1 to Metal5.

The ECO
-------

The metal-only ECO of RASTER_CTRL.word_order took spare_x06_y1_inv5 for D (98.9 um) and
spare_x06_y1_inv3 for Q (107.5 um), changed none of 163,580 cells, and rerouted 553 nets (547
of them not rewired) with 0 router violations. The XOR of the two chip GDS files found no
difference on the 14 front-end layers. The ECO's planted faults (a frozen database, timing
thresholds above the slack, the frozen RTL against the patched bench) each failed as they
must. signoff 1.6d on the ECO'd database
(firebug-eco) gave SIGNOFF OPEN: 28 checks passed, open only the same routing row; setup
+0.248 ns, hold +0.051 ns, port skew 1.011 ns, clock slew 93.7 ps, 101.65 mW and IR 1.14%, the
frozen check 6 of 6 and the goals 6 of 6, and the patched RTL synthesized to 48,733 cells.

make signoff's own layout checks on the ECO'd database passed with the frozen database's
figures (spares 1.76% without the two that the ECO uses, 19,189 um2, farthest flop 170.9 um),
as did their planted-fault test, the netlist simulations on the ECO'd netlist and make handoff
(GDS, LEF, Liberty slow and fast, netlist of 60,399 instances, SPEF slow and fast, SDC for func,
shift and bist, each read back). The same two steps had also been run by hand in the run's clone
on the ECO'd database while the ECO's sign-off ran, with the same results.

Gated-1: main's release 1.1 line with the repairs
-------------------------------------------------

Gated-1 was ``make signoff NUM_CORES=12 ECO_THREADS=4`` in a fresh clone of 1291532, main's
gated RTL with the same repairs, started at 00:06. Placement repair ended at +0.002 ns. The
tree step took 50 min 54 s and ended at -1.109 ns of setup (TNS -35.4, worst at the sort unit's
rank_part[4]) after inserting 2,625 and then 236 hold cells; its first hold repair found 9,971
endpoints below the margin, the worst at u_lvl0_b1's A_DIN[25] (-0.437 ns). The same scripts on
release-12's placement had ended at -0.529 ns with 1,110 hold cells. The step then stopped on
check_placement: decap_topup had put decap_topup_0 at (874.08, 627.48) um, where no row lies,
and 13 squares of 100 um with rows had no decap and no free gap.

The proc walked the taken stretches of every row segment at a row's height, so past a
segment's end it found a gap up to the next segment's first cell. A trial of the tree step at
3 threads on gated-1's placement, writing its database just before check_placement, repeated
the three cells and 13 stranded squares; on that database the old proc fails the check on
decap_topup_0, and the fixed one (7b8087d) places four cells and passes it, leaving 16 squares
without decap. Those squares, and the tree step's setup and hold, are open for release 1.1; the
hold cells fill the rows where decap would go.

What was not run
----------------

* The kit's extra DRC rules and latch-up rules (make chip-drc-extra, make chip-drc-latchup)
  were not run on release-14's chip GDS.
* No clock tree report (make flow-clock-tree, a target of main) was made for release-14.
