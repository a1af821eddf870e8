firebug-tbc design review
=========================

Before design work the plan was reviewed against the requirements alone, with concrete
cases and recomputed budgets. Fifteen faults in ordinary operation (O), limits and mode
changes (L) and budgets (B) were shown and fixed in the plan. Bench runs are named by their
+test argument, with the seed where the run sets one. make model runs the Murphi models
link_tile.m and rmw_loop.m. Run records are named as in the runs table, and signoff checks by
their names.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Mask and coverage scaled alpha only. Mask 0 over C = 255 left 255, and coverage 128 over C = 200 gave 255, not 228.
     - high
     - f = coverage x mask scales C, M, Y, K and alpha.
     - Bench run review, mask and coverage in each mode.
   * - O2
     - Forwarding from pipeline registers. A (row 0, x 0-3), C (row 1, x 2-3), a bubble, then B (row 0, x 0-3) read a write register already reloaded with C.
     - high
     - A history of results per lane, tagged with level, row and x, is the only forwarding source.
     - rmw_loop.m. Bench run review, this sequence with 0 to 3 spacers.
   * - O3
     - A group-opening span took a backdrop result as its destination, and a resolve read the group before the closing span's write.
     - medium
     - Group open and resolve wait for an empty loop. Forwarding matches the level.
     - rmw_loop.m. Bench run review, open over backdrop, resolve after close.
   * - O4
     - One cycle of wait was too little. X, Y, a bubble, Z, then C met two same-bank writes in a row.
     - medium
     - The read waits while its bank has a write at E8, rechecked each cycle.
     - rmw_loop.m. Bench run review, this sequence.
   * - O5
     - After a blank tile the mask copy waited for a span that never came. The next soft tile read an old mask or the link stopped.
     - medium
     - Mask records are copied once the current tile has no undispatched span and none in the mask unit.
     - link_tile.m. Bench run review, soft, blank, soft tiles.
   * - L1
     - The credit Gray count, changing every 7.5 ns, was bounded at 20 ns, so 1, 3, 2 could be read as 0 and grant 255 credits.
     - high
     - Each Gray bus is bounded by one source period, with a matching skew bound.
     - signoff crossings and constrained. Bench run resets (seed 3), 128 credits after every reset and soft resets while credits cross.
   * - L2
     - A soft reset split the FIFO and credit state between domains, giving stale bytes, duplicate credits or a deadlock.
     - high
     - Both ends of each crossing reset together, released by a handshake. The controller restarts from zero credits.
     - link_tile.m. Bench run resets (seed 3), each reset in traffic and while credits cross, access right after. Bench run drain_reset, fresh credits taken during a drain.
   * - L3
     - pipe_reset in a drain left an odd word count or a cleared level and moved the word cadence off the divider phase.
     - high
     - Writeback and draining level reset after the tile's last word. The divider is reset by rst_n only.
     - Bench run resets (seed 3), reset in mid-drain, words and phase checked, and pipe_reset at tile boundaries. Bench run drain_reset, a tile blended and drained after the old tile's last word.
   * - L4
     - With spi_sclk stopped, a synchronized reset release lost the first two bits of the first frame after reset.
     - medium
     - The shifter's reset is released asynchronously when spi_cs_n falls, timed as recovery.
     - Bench run spi, access right after each reset. signoff slack (recovery).
   * - L5
     - A chunk of 128 spans never dispatched, because its chunk-end record needed a 129th slot.
     - high
     - Chunk and tile ends are flags on the last record. A marker only ends an empty chunk.
     - link_tile.m at chunks as large as the slots. Bench run review, 128-span chunk.
   * - B1
     - With pad rows 140 um in, the south row needs 3.52 mm, and a 3.5 x 1.45 mm die left too little core.
     - high
     - The die is 4,010 x 1,600 um with a core of 3,300 x 888 um, sized from the measured cell area at 53% and fixed at RTL freeze.
     - Run records flow_lanes1 and flow_release1 (53.5% at global placement). flow/check_floorplan.py in CI.
   * - B2
     - A one-stage blend did not fit the 6.2 ns left after uncertainty, flop overhead and OCV at the slow corner.
     - high
     - Two blend stages, loop distance seven, same-pixel waits.
     - Run record lane_slow_synth. rmw_loop.m.
   * - B3
     - spi_miso launched on the falling edge needed 5.4 ns into 8 pF against 4.8 ns.
     - medium
     - spi_miso is launched on the rising edge, a full-cycle path.
     - signoff slack (func, slow). Bench run spi at 10 MHz.
   * - B4
     - The budget left out the mask products and about 1,100 hold delay cells at the macro inputs.
     - medium
     - Macros clocked 0.8 ns early, units re-budgeted, core sized from measured area.
     - Run record cell_count and signoff size. Fast-corner hold in signoff slack. Channel density in run records flow_placed and flow_lanes1. Run record flow_release1: 1,311 hold cells after the tree, 424 of them at macro inputs.
   * - B5
     - No kit output pad is rated for 8 pF at the slow corner (2.6 pF for the 30 mA pad).
     - medium
     - sg13g2_IOPadOut30mA on every output, held to its delay tables' range with that reason.
     - signoff electrical and exceptions on the output ports.

Second review
-------------

A second review of the fixed plan found four cases where requests meet. All four
held and were fixed in the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Case
     - Outcome
     - Covered by
   * - R1
     - link_reset left records in the bin, so a slot kept a record of a tile that the controller resends.
     - link_reset runs the full pipe_reset sequence, discarding the unfinished tile and freeing every slot.
     - link_tile.m. Bench run review, link_reset with 40 spans resident.
   * - R2
     - Level roles could change while a resolve's clear writes were in the loop, so the next tile read an uncleared word.
     - Roles change and the next tile reads only after the loop is empty and the clear writes have landed.
     - rmw_loop.m with the tile change. Bench run review, group closed by the last span.
   * - R3
     - A mask record after a span of its tile had no safe copy point. Copied at once it changed the mask under earlier spans.
     - Mask records precede a tile's spans, a later one is error MASK_LATE, and dispatch waits for the copy.
     - link_tile.m. Bench runs review and errors, MASK_LATE.
   * - R4
     - A pixel two cycles behind its own update loaded its operand on the edge that loads the history, and took a stale value.
     - The pixel waits two cycles at distance one and one cycle at distance two.
     - rmw_loop.m. Bench run review, same-pixel followers at distances one to three.

Changes after the first release run
-----------------------------------

The first release run (run record flow_release1) led to four changes of the plan:
a centre corridor of 240 um and bank gaps of 120 um, tester budgets of 10 ns in
shift mode, no lockup latch from a rising-edge to a falling-edge flop, and spare
flops on core_clk. A review of the changed plan worked cases through them and
found these faults.

.. list-table::
   :header-rows: 1

   * - Item
     - Case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - u_bin (836 to 1,621 um on the die) covers the b0/b1 gap (1,168 to 1,288 um) from below, and u_mask the b2/b3 gap. A net from (1,400, 600) to the channel at (1,400, 1,000) reaches a gap only through the 10 um strip under level 1, about 30 tracks, a detour of at least 666 um.
     - high
     - Fixed in the floorplan. u_mask hangs under lvl1_b3 alone, so the b2/b3 gap is open from below, and the strip above u_bin and u_mask is 40 um, a routing channel that leads to the b0/b1 gap.
     - make flow-detours: 122 nets over 500 um beyond their half-perimeter in release-2, 68 in closure-1 after detailed routing (runs/flow_closure1.rst).
   * - C2
     - Rows survived in the hard-blocked gaps, 31 of them 99.84 um long in each, and decap.tcl placed nothing there, so a 100 um square of rows held no decap.
     - medium
     - flow/rows.tcl removes rows inside hard blockages. Release-2 was placed before the fix.
     - flow/check_decap.py.
   * - C3
     - Without the latch, chain 7's nine falling-edge link_rx flops take a bit half a cycle after the last rising flop, so the chain shifts in 981 cycles for 982 flops, and the scan simulation compared against 982.
     - medium
     - tests/netlist/netlist.py counts a rising-to-falling step without a latch as no shift stage.
     - make netlist-sims on the release-2 netlist.
   * - C4
     - The scan simulation sampled raster_d 5 ns before the edge while the tester strobes 10 ns before it.
     - low
     - The bench samples 10 ns before the edge.
     - make netlist-sims.

Checked and found sound: die, core and utilization unchanged (53.5%), pad order and
the clk pad on the corridor's centre line, end strips (the SPI and test pads lie below
the band), the east corridor for the drain, the corridor's 600 tracks after the
router's adjustments, the channel at 44% of its area, all 56 spare clusters within
169 um of every free row point, shift budgets of 15 ns on the half-cycle paths, and the
spare flops on the register tree.
