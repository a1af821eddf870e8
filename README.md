# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Routed chip, release-9](runs/flow_release9.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The release run is release-9 (runs/flow_release9.rst): make
signoff at 12 threads on release-7's RTL, synthesis and placement, with decap in every square
of 100 um (434ac23), two rounds in the repair stage with useful skew held inside the port skew
budget (d88d3cb, after 85c0e23), and Metal3 at 0.45 for the global router (ba81c15). signoff
1.6d gave SIGNOFF FAIL, 27 checks passed, failed: slack, open: routing. One endpoint misses
setup by 0.021 ns at the slow corner in func and bist mode (e4_colour_source[35] to
history_data[22] in the blender lane, 1 of 17,518 endpoints). Hold (+0.051 ns), the clocks
item (port skew 1.107 ns, at most 1.5), crossings, electrical, grid, IR drop, DRC, LVS,
antenna, equivalence, rtl, the bench and gate-level bench, coverage and mutants pass, and the
own layout checks (composed peak, current density, decap, spares, route layers) pass on
release-9. The open item is the routing check's top-layer
row, which counts the ports' terminals on the bond pads' TopMetal2 as signal routing (see
below).

Release-7 (runs/flow_release7.rst, 3727c15 and 5f38abc) met setup (+0.098 ns) but failed port
skew (1.689 ns, after ten useful-skew stages on one clock pin) and decap (two squares without).
The cap on useful skew that fixed port skew takes setup from the blender's history paths, and
release-9's three repair rounds each lost most of their gain when the changed nets were
rerouted (+0.03, +0.08 and +0.10 ns on estimates; -0.13, -0.03 and -0.021 ns extracted).
Release-6 (runs/flow_release6.rst, ebdd929) signed off OPEN, with only the routing row open, on
the RTL before the OVERFLOW fix.

Open beside these:

* Setup: -0.021 ns at history_data[22] in release-9. flow/skew_eco.tcl (37e8987, 27b9b59,
  2458c5f) gives such a register one more clock stage after the fill round where hold, its
  outgoing paths and the port skew budget allow. On a copy of release-9's filled database it
  gave history_data[22] one stage, rerouted with no violation, and the flow's own extraction
  and STA then read setup +0.09 ns and hold +0.05 ns (not sign-off figures; release-9 record).
  HEAD's make signoff builds that layout (release-10), which has not been signed off.
* The metal-only ECO's sign-off, the ECO'd netlist simulations and the hand-off views on
  release-9 had not finished when this README was written (see its record). The last complete
  ECO sign-off is release-5's.
* The kit's extra-rules deck on the final GDS of the release that signs off.
* The bench leaves six mutants alive. Five are equivalent under the specification and one
  moves only unbounded timing (release-5 record). With the OVERFLOW fix, a record without
  credit ends a chunk only after a credited record in it, so the sort unit's orphan decode
  (a tile end with no slot in an empty chunk) is no longer reached, by reasoning from the
  RTL; no bench run reaches a non-zero orphan count.
* The kit's latch-up rules were not run (they cannot finish within a session on this die).

The RTL was frozen at a60a5c0 and changed three times after, each for a report or a failing
test (see RTL freeze in `doc/plan.rst`): the sort unit counts each quarter in a tree of its own
(82b0ef6, closure-2's setup miss), drives two selects from the registers that equal them
(d58d286, release-3's rtl miss), and keeps an OVERFLOW record's chunk and tile ends only after a
credited record in its chunk (3727c15, the bench case of an OVERFLOW record alone in its chunk,
which failed with 614 errors).

Earlier runs: release-1 (16 checks passed), release-2 (23), closure-1 (24), closure-2 (25,
setup -0.318 ns), closure-3 (no layout), closure-4 (stopped in its fill round, the run that
found the rebuffer chains), release-3 (26), closure-5 (global route did not converge, the run
that found the end columns filled by the sort unit), closure-6, release-4 (26, the SRAM
input buffers' supplies on no net), release-5 (28, the layout that release-6 repeats),
release-6 (27, open only on the routing row) and release-7 (27, port skew), each with its
record in runs/. Release-8 (85c0e23) did not finish its fill round within its session.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1); the flow's synthesis gives 48,461 mapped cells (size check) | runs/cell_count.rst; release-9 | 9126514; 3727c15 |
| Tile period | at most 4,096 core cycles | 4,096 | release-9 bench | ba81c15 |
| Core utilization | 53% | 53.5% at global placement (release-2); 1,115,295 um2 of cells on the 2,930,964 um2 core after repair | release-2; release-9 | 14e16bf; 434ac23, ba81c15 |
| Setup, slow corner | slack at least 0 | **fail**: -0.021 ns in func and bist (history_data[22], 1 of 17,518 endpoints); shift +5.04 ns | release-9 | 434ac23, ba81c15 |
| Hold, slow and fast corners | slack at least 0 | +0.051 ns, every mode | release-9 | 434ac23, ba81c15 |
| Port skew and clock slew | within the limits | pass (clocks, 27 of 27): port skew 1.107 ns (at most 1.5), clock slew 98.8 ps | release-9 | 434ac23, ba81c15 |
| Crossings | every crossing described | pass (21 of 21) | release-9 | 434ac23, ba81c15 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (electrical, 28 of 28) | release-9 | 434ac23, ba81c15 |
| Supply connections | every cell's supply pins on their nets | pass (grid, 11 of 11) | release-9 | 434ac23, ba81c15 |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | 1.15% (13.8 mV) at 103.1 mW | release-9 | 434ac23, ba81c15 |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | VDD 1.33%, VSS 1.46% (scale 1.263); Metal1 at 72% and 82% of the 70% limit | release-9 | 434ac23, ba81c15 |
| Decap | at least 4% of row area, no 100 um square without | 5.13% (13,848 cells), every one of 19,816 squares with rows holds decap | release-9 | 434ac23, ba81c15 |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.75%, farthest flop 174.6 um | release-9 | 434ac23, ba81c15 |
| Mutants, coverage | signoff's bars | pass; 26 of 30 caught, 6 survivors, reasons in the release-5 record | release-9 | 434ac23, ba81c15 |
| DRC (main rules with density) | clean | clean | release-9 | 434ac23, ba81c15 |
| LVS | clean | clean | release-9 | 434ac23, ba81c15 |
| Gate-level bench, equivalence | pass | pass (24 of 24, 6 of 6) | release-9 | 434ac23, ba81c15 |
| Netlist against the RTL (rtl check) | pass | pass (6 of 6) | release-9 | 434ac23, ba81c15 |
| Scan, BIST and X simulations on the final netlist | pass | pass on release-9's netlist (7,910 flops on 8 chains of 987 to 989 with 260 lockups, BIST done at cycle 2,569 with no fail flag, no unknown sample); the ECO'd netlist's are release-5's | release-9 | 434ac23, ba81c15 |
| Metal-only ECO, XOR below Metal1 | clean, ECO'd chip meets every target | on release-9: spare_x06_y1_inv6 and inv1 at 110.2 and 113.8 um, 0 of 163,046 cells changed, 550 nets rerouted; its sign-off, ECO'd netlist sims and hand-off views not finished when this was written. On release-5: ECO sign-off 28 passed, open routing (tool row); ECO'd netlist sims and hand-off views pass | release-9; release-5 ECO | 434ac23, ba81c15; f2bc015 |
| Kit's extra DRC rules | run once on the final GDS | with the latch-up rules off (they cannot finish in a session), on release-4's chip GDS: GFil.c 5 (fill boxes 0.5 um apart, fixed in ebdd929), Pad.d1R 118 and Pad.kR 576 (recommended rules, inside the kit's bond pad cell and where each bond pad meets its I/O cell); on release-5's layout with the new fill, Pad.d1R 118 and Pad.kR 576 only, GFil.c 0 | release-4; release-5 with the new fill | 37f1023; ebdd929 |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `signoff`'s routing check counts the ports' TopMetal2 terminals on the kit's bond pads as
signal routing above Metal5; that item stays open with a 'tool:' reason for the chip and its
ECO (still so in release-9, on the same 39 nets), and `flow/check_route_layers.py` stands in
for it (56,553 routed nets, every wire on Metal1 to Metal5, in release-9). The run table is `runs/runs.csv`; `runs/signoff.csv` holds release-9's figures for
firebug and release-5's for firebug-eco.

To rebuild release-9, run `make signoff NUM_CORES=12 ECO_THREADS=4` in a clean checkout of
ba81c15, with `build/` empty and the machine's `signoff` on PATH; the flow repeats its results
only at a fixed thread count, and the default is 8. Release-9's tree step ran at 434ac23, which
differs from ba81c15 only in files that later stages read. At HEAD the setup skew ECO
(flow/skew_eco.tcl) runs inside `make fill`, so HEAD builds release-10, which has not been run
to the end.

## Tools

- `signoff` (the sign-off command, version 1.6 or later) is required: only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3 and
  the IHP SG13G2 PDK in `$PDK_ROOT`.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: bench, mutants and coverage through `signoff`, unit benches, flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/firebug.toml --only lock,design,bench` |
| `make mutants` | The same with mutants |
| `make units` | Unit benches of every RTL unit (Verilator) |
| `make model` | Both Murphi models and their pre-review variants, which must fail |
| `make coverage` | Line and branch coverage of the bench through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow by stage, each restarting when its own scripts change |
| `make chip-gds` | Seal ring, front-end fill (made once and kept) and metal fill into `firebug_chip.gds` |
| `make signoff` | The flow from a clean build to the chip GDS, then three groups side by side: `signoff run` in every mode and corner (recording its figures in `runs/signoff.csv`); the drain and idle windows' power, the netlist simulations and the own checks' planted-fault tests; the metal-only ECO with its own sign-off, the netlist simulations on the ECO'd netlist and the hand-off views. The own layout checks follow the first two groups. Each step's log is in `build/signoff-logs/`, and every failed step is named at the end |
| `make route-repair`, `make fill` | Repair rounds on the detail-routed database (extracted parasitics, useful skew, hold in every mode, port clock leaves), each followed by a route of the changed nets: two in the repair stage and one before the filler, after which `make fill` runs the setup skew ECO (flow/skew_eco.tcl); `make finish` runs them all |
| `make -f eco/eco.mk eco eco-signoff` | The metal-only ECO of RASTER_CTRL.word_order on the frozen database, in a patched copy, and its sign-off |
| `make chip-drc-extra` | The kit's full deck with its extra rules on the chip GDS (well over an hour), judged by `flow/drc_markers.py` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode from the ECO'd database, each read back |
| `make restore-dates` | Gives tracked files their last commit's date, so that a kept `build/` restarts only changed stages |
| `make flow-timing flow-check flow-picture flow-congestion flow-detours` | Reports on a database |
| `make cases` | Regenerates `tests/cases/` from `tests/gen_cases.py` |

The test command is `make test`. Build output goes to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Top-level bench, generated cases, unit benches, floorplan check inputs |
| `model/` | Python reference model and the two Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and interface |
| `flow/` | ORFS configuration, floorplan generator, hooks and checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and records of the runs that decided something |
| `doc/` | Specification and review |
