Release run 4
=============

Release-4 is the first full run of the sort unit's select registers (d58d286), the SRAM
input slew step (889a4ea) and the end-column density cap (37f1023). It ran make signoff in a
clean clone of 37f1023 at 8 threads (ECO_THREADS = 4), started at 06:16 UTC, with the
sign-off, the own checks and the ECO side by side after the chip GDS, as make signoff now
orders them. The commits after 37f1023 change only run records and the plan.

Flow (the flow's constraints, slow and fast corners)
----------------------------------------------------

=============================== ==============================================
Stage                           Result
=============================== ==============================================
Synthesis                       48,931 cells; 2 min 34 s
Global placement                routability inflation +1.14%, final weighted
                                congestion 1.1313 (the same as closure-6 at 6
                                threads)
Placement repair                setup +0.003 ns (blender lane,
                                e4_colour_backdrop[30]); 23 min 30 s resizing
Clock tree                      setup -0.155 ns after repair (history_data[41]);
                                766 hold buffers
Global route                    no overflow (83 s for the route); setup
                                -0.374 ns after repair (history_data[41], an
                                xnor2_1 driving 54 fF at 0.715 ns of slew);
                                14 min for the step
Detailed route                  0 violations after antenna repair; 76 min at
                                8 threads
Repair stage, extracted start   setup -0.83 ns, hold -0.10 ns
Port clock leaves               link falling edge 9 flops on 3 leaves
                                (+0.378 ns from the clock mean); BIST flags 11
                                on 8 leaves (+0.018 ns); spi_clk root split
                                over 2 buffers; 3 far sinks given a nearer
                                leaf or a buffer
Repair stage                    135 resized, 78 buffers (slew, capacitance,
                                fanout); 223 SRAM outputs and 20 SRAM inputs
                                (0.461 to 0.601 ns) buffered beside the pin;
                                39 chained rebuffer cells removed; setup
                                +0.26 ns on estimates; hold +0.05 ns in func,
                                shift and bist; final SRAM input pass found
                                none over 0.45 ns (worst 0.449)
Reroute                         1,872 changed nets
Fill round, extracted start     setup +0.13 ns
Fill round                      3 SRAM inputs buffered (worst 0.503 ns); 3
                                chained rebuffer cells removed; setup +0.24 ns
                                on estimates, hold +0.05 ns in func, shift and
                                bist; final SRAM input pass none over 0.45 ns
                                (worst 0.436); 284 changed nets rerouted
=============================== ==============================================

After each mode's hold repair, the flow's own SDC (test controls free, every mode's clocks at
once) reports a worst hold of -0.04 ns (repair stage) and -0.19 ns (fill round). That SDC is
not a mode of the chip; the sign-off times each mode on its own.

.. image:: flow_release4.png

Sign-off
--------

SIGNOFF FAIL, 26 checks passed (signoff 1.6d, make signoff's signoff-run step); failed: grid
and ir; open: routing (the top-layer 'tool:' row, still true: the same 39 port terminals on
the bond pads' TopMetal2). Setup, hold, clocks, crossings, electrical, DRC, LVS, antenna,
equivalence, rtl, the gate-level bench, coverage and mutants passed. release-3's two misses
are closed here: electrical passed (28 of 28) with the SRAM input step in place, and rtl
passed (6 of 6) on the select-register RTL.

============================== ==============================================
Figure                         Release-4 sign-off
============================== ==============================================
Setup, every mode, slow        +0.165 ns (60 of 60 items)
Hold, every mode and corner    +0.021 ns
Port skew, clock slew          pass (clocks, 27 of 27)
Power, peak window             102.6 mW
Drain and idle windows         81.5 and 78.2 mW
Cell area                      1,113,810 um2 of the 2,930,960 um2 core
Synthesized cells              48,903 (size check)
Wire length                    3.96 m
DRC, LVS                       clean
============================== ==============================================

What failed
~~~~~~~~~~~

* grid: "46 supply pins are on no net of their kind": VDD and VSS of the 23 buffers of the
  SRAM input step (route_repair_macro_in_extracted_0 to _19 and
  fill_repair_macro_in_extracted_0 to _2).
* ir: "the current of route_repair_macro_in_extracted_0 ... and 20 more cannot be counted,
  since their supply pins are on no supply net", the same cells; the check gave no figure.

The step marks each buffer dont_touch so that later repairs keep it, and global_connect,
which ties the supplies of every other repair cell, passes over dont_touch cells (a scratch
session on this run's 6_final.odb: the buffer's VDD stayed on no net after global_connect and
joined VDD once the flag was cleared; connecting the pin directly is refused with ODB-0369
while the flag is set). The cells abut the rows' rails, so the GDS joins them and LVS passed;
the database does not. The step now ties each buffer's supply pins before it sets the flag
(f2bc015). make restarts at the repair stage when its scripts' content changes, so the next
run starts from this run's routed database.

Own checks and netlist simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist simulations passed: X checks on RTL and netlist, BIST done at cycle 2,569 with
no fail flag, 7,909 flops on 8 chains of 987 to 989 with 260 lockups, and the scan shift.
The run was stopped after the sign-off's result, to restart from the routed database with the
fix, so the own layout checks, the rest of their planted-fault tests, the ECO and the hand-off
views did not run on release-4.
