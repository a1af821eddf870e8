Closure run 4 (stopped in the fill round)
=========================================

Closure-4 tested the reordered repair round on a full run: the port clock leaves built
ahead of the extraction, so that every timing repair of the round sees them, hold repaired
again in every mode after the setup repair, and port_clocks.tcl keeping tree nets by name.
It ran from a clean clone of 3b43e43 (the RTL before the sort unit change) at 8 threads,
make signoff, with flow/repair_steps.tcl and flow/port_clocks.tcl of 82b0ef6 checked out in
the clone before its repair stage began. It was stopped in the fill round to give the
machine to release-3, which carries the sort unit change and the fix that this run found.

Flow (the flow's constraints, slow and fast corners)
----------------------------------------------------

=============================== ==============================================
Stage                           Result
=============================== ==============================================
Clock tree                      setup -0.473 ns (history_data[15]) after repair
Global route                    setup -0.864 ns after repair (history_data[15])
Detailed route                  0 violations after antenna repair
Repair stage, extracted start   setup -1.29 ns, hold -0.29 ns
Port clock leaves               link falling edge 9 flops on 3 leaves on the
                                link clock root, +0.27 ns from the clock mean;
                                raster words 17 on 5 leaves, -0.01 ns; BIST
                                flags 11 on 8 leaves, +0.04 ns; spi_clk root
                                split over 2 buffers
repair_design, SRAM outputs     90 resized, 71 buffers; 228 SRAM outputs
                                buffered beside the pin
Useful skew, setup, hold        history_data[12], [13], [15] later by 6 to 9
                                stages; setup +0.30 ns; hold +0.05 ns in func,
                                shift and bist, before and after the setup
                                repair after hold
Reroute                         1,527 changed nets, 0 violations
Fill round, extracted start     setup -0.30 ns (history_data[30]), hold -0.02 ns
Fill round, port leaves         BIST flags outside 0.25 ns, rebuilt on new
                                leaves (+0.046 ns); others kept
=============================== ==============================================

The fill round's group rebuild finished. Closure-3 had stopped there four times with
"invalid command name NULL". A scratch test on this run's clock-tree database ran
port_clocks.tcl twice, the second time with the window at 0 ns so that every group was
rebuilt over the first pass's leaves, and both passes finished (24 emptied leaves removed).
The cause in closure-3 was not found; the script now keeps the candidate tree nets by name
and stops with the name of any pin or net that it cannot find.

The first round's loss
----------------------

The first round ended at +0.30 ns on its estimates and the second round's extraction read
-0.30 ns. The worst path, e4_colour_backdrop[49] to history_data[30], runs through 24
sg13g2_buf_1 rebuffer cells in series, each the only load of the one before
(rebuffer16438 to rebuffer16461, 2.8 ns of the path). A scratch session on the repaired
database read that path at -0.302 ns on extracted parasitics (slow corner, capacitance x
1.12) and at -0.277 ns on placement estimates of every net, so the estimates themselves
were close; the chain had been judged before legalization put its cells apart (they lie
within 15 x 25 um of their driver in the repaired database). The database held 74 such
chained cells after the first round and 36 before it (from the global-route repair). The
stage after the clock tree already removes chains (flow/post_cts.tcl); the repair rounds
now do the same after each setup repair and size again (5826090).

Not run
-------

The fill round's reroute, finish, the chip GDS and the sign-off were not run on closure-4.
