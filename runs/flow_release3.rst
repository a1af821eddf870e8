Release run 3
=============

Release-3 is the first full run of the sort unit change (82b0ef6) and the reordered repair
rounds. It ran make signoff in a clean clone of 82b0ef6 at 6 threads through synthesis,
placement, the clock tree, global and detailed routing. The first start of its repair stage
was stopped when closure-4 (runs/flow_closure4.rst) showed the rebuffer chains; the clone
then took the commits up to 5826090, which change only the repair scripts, and make signoff
was started again at 12 threads. make restarted at the repair stage from the routed
database (its checksums), so the layout is the one that a clean make signoff at 5826090
builds, apart from the thread count of the later stages. Before the sign-off step the clone
took 9b7e6bd and c807ea0, which change signoff/pending, the plan and the run records. The
sign-off ran with signoff 1.6d.

The ECO steps (make -f eco/eco.mk with the steps of make eco-all, at 4 threads) and the
kit's extra rules (make chip-drc-extra) were started by hand beside the sign-off once the
chip GDS was written, and make eco-netlist-sims and make handoff once the ECO'd layout was
written, so that they would end within the session. make signoff ran the steps from
signoff-run to own-checks-test in order and was stopped when it reached eco-all, whose
steps had run already.

Flow (the flow's constraints, slow and fast corners)
----------------------------------------------------

=============================== ==============================================
Stage                           Result
=============================== ==============================================
Synthesis                       48,750 cells (48,067 before the sort unit
                                change); 1 min 47 s
Placement repair                setup -0.044 ns (bank_if lvl_read_en[4])
Clock tree                      setup -0.008 ns (rank_part[3]) after repair
Global route                    setup -0.028 ns after repair, no overflow;
                                14 min (closure-4: -0.864 ns)
Detailed route                  0 violations; 59 min at 6 threads
Repair stage, extracted start   setup -0.47 ns, hold -0.54 ns
Port clock leaves               link falling edge 9 flops on 3 leaves on the
                                link clock root (+0.235 ns from the clock
                                mean); BIST flags 11 on 8 leaves (+0.004 ns);
                                spi_clk root split over 2 buffers
Repair stage                    112 resized, 79 buffers (slew, capacitance,
                                fanout); 215 SRAM outputs buffered beside the
                                pin; useful skew on 42 groups (bank_if write
                                data); setup +0.19 ns, 32 chained rebuffer
                                cells removed, +0.30 ns after sizing; hold
                                +0.05 ns in func, shift and bist
Reroute                         1,585 changed nets, 0 violations
Fill round, extracted start     setup +0.10 ns, hold +0.04 ns
Fill round                      BIST flags rebuilt (-0.003 ns); 2 chained
                                rebuffer cells removed; setup +0.30 ns and
                                hold +0.05 ns on estimates; 208 changed nets
                                rerouted, 0 violations; 31 min for the step
=============================== ==============================================

.. image:: flow_release3.png

Sign-off
--------

SIGNOFF FAIL, 26 checks passed; failed: rtl and electrical; open: routing (the top-layer
'tool:' row, still true). Slack, clocks, crossings, DRC, LVS, antenna, grid, power, IR
drop, equivalence, the gate-level bench, coverage and mutants passed.

============================== ==============================================
Figure                         Release-3 sign-off
============================== ==============================================
Setup, every mode, slow        +0.215 ns (60 of 60 items)
Hold, every mode and corner    +0.046 ns
Port skew, clock slew          pass (clocks, 27 of 27)
Static IR drop, peak window    VDD 1.05% (12.5 mV), VSS 1.12% (13.4 mV) at
                               101.9 mW
Drain and idle windows         81.5 mW (drain); idle as in the own checks
Cell area                      1,113,180 um2 of the 2,930,960 um2 core
Synthesized cells              48,722 (size check)
Wire length                    3.81 m
DRC, LVS                       clean; 801 markers inside the kit's pad cells
                               where a bond pad meets its I/O cell, not
                               counted by the check
============================== ==============================================

What failed
~~~~~~~~~~~

* electrical: one SRAM input, u_lvl1_b0 A_DIN[46], sees 0.833 ns of slew at the slow
  corner against the Liberty limit of 0.5952 (0.490 against 0.476 at typical), in every
  mode. Its net, level_wdata[238], runs from the sg13g2_sdfrbpq_2 register lvl_wdata[238]
  to the macro pin beside it and 360 um down to a wire buffer (1,016 um of wire, 0.19 pF).
  A scratch session on the final database with sign-off's slow SPEF saw the pin over its
  limit, and repair_design (margins of 20%) left it at 0.833 ns while it repaired 49 other
  nets. The repair rounds judge macro input pins only through repair_design. The fix is a
  buffer beside every SRAM input whose slew is over its limit, as the rounds already do
  for SRAM outputs; it has not been written or run.
* rtl: 184 of 7,895 registers' next states differ from the RTL: entry_slot and order_tile
  of the order entries in group 0 and at each group's first entry. Those entries read
  insert_above[1] and low_at_or_above[0], which equal insert_at[0] and low_at[0] in every
  cycle. Synthesis merged each pair: the netlist before the sort unit change kept
  insert_at[0] and low_at[0], and release-3's kept insert_above[1] and low_at_or_above[0]
  (register names in 1_2_yosys.v of closure-4 and release-3). The check passed in
  closure-2 on the first kind of merge and failed here on the second. The RTL now drives
  those selects from the registers that already hold them (after this run); the bench,
  mutants, coverage and unit benches were run on it, and no layout of it exists yet.

Own checks and netlist simulations
----------------------------------

All own layout checks passed, and each failed on its planted fault (make
own-checks-test): spares 1.75% of cell area (19,204 of 1,096,402 um2, 56 clusters, farthest
flop 161.9 um); decap 5.13% of row area with decap in each of 19,816 squares of 100 um (7
cells at the fewest); composed peak at 1.262 times the peak window, VDD 1.32% and VSS 1.41%,
Metal1 current at 62% (VDD) and 79% (VSS) of the 70% limit; route layers, 56,615 routed nets
on Metal1 to Metal5. The drain and idle windows drew 81.5 and 78.2 mW. The netlist
simulations passed: X checks on RTL and netlist, BIST done at cycle 2,569 with no fail
flag, 7,909 flops on 8 chains of 987 to 989 with 260 lockups, and the scan shift.

ECO on release-3
----------------

The metal-only ECO of RASTER_CTRL.word_order (eco/) on release-3's routed database:
spare_x06_y1_inv5 on D at 98.5 um and spare_x06_y1_inv2 on Q at 103.1 um (limit 200 um),
four signal nets and two spare tie nets rewired, 0 of 161,047 cells added, removed, moved or
changed, 553 nets rerouted by the router (547 of them neighbours it moved, clock nets
among them), detailed route with no violation. The XOR against the frozen chip GDS passed on
the 14 front-end layers; a planted moved cell failed it on Activ, GatPoly, Cont and pSD.
The register's paths kept setup 4.507 and 3.587 ns and hold 1.245 and 0.634 ns (D and Q),
and the planted test with a period of 7.5 ns of required slack failed as meant. The logic
check passed on the ECO'd database and failed on the frozen one (all four loads read 0 after
reset). The patched bench passed its 12 runs and failed all 12 on the frozen RTL. The scan,
BIST and X simulations passed on the ECO'd netlist, and make handoff wrote and read back
every view from the ECO'd database. Its sign-off (signoff/firebug-eco.toml, signoff 1.6d) gave SIGNOFF FAIL, 27 checks passed: failed electrical (the same SRAM input as the frozen design), open routing (the 'tool:' row); frozen, equivalence, rtl, slack, clocks, DRC, LVS, IR drop, mutants and goals passed. Its rtl check passed where the frozen design's failed: the patched copy's synthesis kept the other name of each merged pair.

Kit's extra rules
-----------------

make chip-drc-extra ran on release-3's chip GDS with the deck's threads at 3 (the runner's
density thread count, which it passes to every deck; flow/chip.mk passed 1 in the two runs
before). The main tables finished. The extra-rules deck
(sg13g2_maximal.drc) logged nothing after loading the layout and was stopped after 110
minutes at the end of the session, so there is again no result for it. It stays open.
