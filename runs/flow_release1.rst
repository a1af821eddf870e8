First release run
=================

``make signoff`` ran from a clean clone of commit 76e2516 at 8 threads, from
synthesis to the chip GDS with seal ring and fill, then ``signoff run
signoff/firebug.toml`` in every mode and corner and the project's own scripts.
It was the first run through clock tree, routing and finishing on the frozen
RTL. Three groups of files were refreshed from later commits before the steps
that read them, all after the flow's last stage had started: the fill scripts
(flow/chip.mk, chip_gds.py, fill_front.py, from 1df2f8f, before chip-gds), and
the Makefile, the netlist benches and the layout checks (from 8459c13, before
signoff-run). No input of the flow's stages changed.

Flow
----

=========================== =============== ======================================
Stage                       Time            Result
=========================== =============== ======================================
Synthesis                   1 min 53 s      as flow-base-7
Floorplan and placement     10 min          53.5% at global placement, 56 spare
                                            clusters (19,610 um2), 8 chains of
                                            982 and 983 flops, 260 lockups
Clock tree                  2 min 42 s      1,311 hold cells, 46 chained rebuffer
                                            cells removed, 14,537 decap cells
                                            (5.12% of rows)
Global route                21 min 37 s     2,640 macro diodes, no overflow,
                                            4.90 m of wire, antennas repaired
Detailed route              45 min 14 s     0 violations after 5 passes, no
                                            antenna violation
Final report                3 min 47 s      6_final.odb, .def, .v, .spef, .gds
chip-gds                    1 min 54 s      seal ring, front fill kept in
                                            fill_front.gds, metal fill
=========================== =============== ======================================

Sign-off
--------

``SIGNOFF FAIL``, 16 checks passed and 14 failed. Passed: lock, design, size,
bench, coverage (99.1% lines, 98.7% branches), mutants (86.7%, 90% in control
logic), placement, antenna, grid, corners, constrained, exceptions, sdc,
macros, lvs (26 of 26 items) and goals (tile_cycles 4,096).

=================== ================================================================
Check               What failed
=================== ================================================================
gatesim, equiv,     Yosys could not read the final netlist: ``Cannot add cell
rtl, structure,     \scan_lockup_0 because a signal with the same name was already
crossings, power,   created``. The scan stitching named each lockup latch and its
ir                  output net alike, and the spares did the same with tie cells.
parasitics          667 nets with partial parasitics, the same name clashes (a
                    net's nodes and a cell's pins share a prefix in the SPEF)
slack               func setup -5.77 ns at the slow corner (528 endpoints, -444 ns),
                    recovery -2.19 ns (440 endpoints), func hold -0.34 ns at the
                    fast corner (31 endpoints, scan data pins), shift setup
                    -1.23 ns (scan_en into the falling-edge divider), shift
                    output -5.44 ns and shift hold -1.22 ns
clocks              port skew 0.91 ns at the raster word registers (0.5 allowed),
                    0.85 ns at the link capture flops (0.6), clock slew 354 ps
                    on 3 pins at the typical corner (150)
electrical          slew up to 11.8 ns on the macros' A_BIST_EN pins, 648 fF on a
                    hold cell's output (300 allowed)
routing             top_layer: the 39 signal ports on the bond pads' TopMetal2
                    terminals
drc                 M2Fil.h in 6 and M3Fil.h in 2 windows of 800 um over the
                    macro band (25% needed); 801 Pad.fR markers at the bond pads
                    are noted by signoff and not counted
record              no runs/signoff.csv yet
=================== ================================================================

The worst setup path, at the slow corner::

     2  435.9973    8.3370    6.2715   12.6703 ^ _72306_/Y (sg13g2_nor3_1)
     ...
                                       16.2012   data arrival time
                                      -10.4312   data required time
                                       -5.7700   slack (VIOLATED)

The net behind ``_72306_`` joins pins 215 um apart and was routed 2,232 um
long. Over the whole chip 178 nets were routed over 500 um beyond their
bounding box, the worst 2 to 4 mm (``core_bist_mode`` 7.1 mm for a 3.2 mm box),
and all of them cross level 1 between x = 1,150 and 2,100 um. The global
router reported no overflow, but its demand on Metal2 and Metal3 round the
centre corridor was at or above the adjusted capacity (congestion picture
below, worst layer per gcell: 6% of Metal2 gcells and 16% of Metal3 gcells
over 80%). The same detours give the slews and capacitances of the
electrical check and most of the setup and recovery misses.

.. image:: flow_release1_congestion.png

Own scripts
-----------

- Netlist simulations on 6_final.v, all passed: scan shift through the eight
  chains (983 x 5, 982 x 3, every bit in order), BIST (done at cycle 2,569, no
  fail flag), four-state X check on RTL and netlist (no unknown control output
  up to 15.3 us).
- Spares: 1.83% of the final cell area, farthest flop 161.7 um. Decap: 5.12%
  of the rows, at least 8 cells in every 100 um square.
- Composed-peak IR and current density: not run, because signoff's power and
  ir checks stopped on the netlist, and the drain window's power run
  (signoff/firebug-drain.toml) stopped the same way.

Fixes that followed
-------------------

- Nets of the lockups and spare ties renamed, and the floorplan check fails on
  any cell that shares a net's name (14e16bf).
- Centre corridor 80 to 240 um and bank gaps 10 to 120 um (046ecf1).
- No lockup latch between a rising-edge and a falling-edge flop, which
  removed the shift hold miss's cause, and tester budgets of 10 ns in shift
  mode in place of 20 ns (046ecf1).
- Spare flops on core_clk (32d7dee), scan data pins timed in the flow at the
  shift period's half-cycle paths (046ecf1).
- Fill of Metal2 and Metal3 over the macro band raised.

Not checked in this run: the kit's extra DRC rules (decks.extra_rules is false
at this size), the stricter antenna deck of the closing notes, and power, IR
and gate-level simulation, which did not run.
