# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Routed chip, release-7](runs/flow_release7.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The release run is release-7 (runs/flow_release7.rst), the
first layout of the sort unit's OVERFLOW fix (3727c15): make signoff in a clean clone of
3727c15 at 12 threads, continued from the fill round at 5f38abc (a flow fault in the fill
round, fixed there). signoff 1.6d gave SIGNOFF FAIL, 27 checks passed, failed: clocks, open:
routing. Setup (+0.098 ns), hold (+0.025 ns), crossings, electrical, grid, IR drop, DRC, LVS,
antenna, equivalence, rtl, the bench and gate-level bench, coverage and mutants pass. The
failed item is one port-skew row: in shift mode at the slow corner the clock pin of
history_data[19] in the blender lane arrives 1.689 ns after the scan flops' mean (at most 1.5),
because the repair stage's useful skew put it on 10 buffer stages. The cap that keeps useful
skew inside the port skew budget is in 85c0e23; a run with it (release-8, from release-7's
routed database) had not finished when this README was written. The open item is the routing
check's top-layer row, which counts the ports' terminals on the bond pads' TopMetal2 as signal
routing (see below). Of the own layout checks, decap failed on two squares without decap; the
composed peak, current density, spares and route layers passed.

The previous release, release-6 (runs/flow_release6.rst, ebdd929), signed off OPEN with 27
checks passed and only the routing row open, on the RTL before the OVERFLOW fix; its
metal-only ECO's figures are release-5's.

Open beside these:

* The clocks item above, until a layout with the useful-skew cap signs off.
* Decap: in release-7, 2 of 19,816 squares of 100 um hold rows and no decap (own layout
  checks); flow/decap.tcl pays each row's share in its next free gap and skips full stretches.
* The metal-only ECO, its sign-off and the hand-off views on release-7 (see its record for
  what ran) and the kit's extra-rules deck on the final GDS of the release that signs off.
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
input buffers' supplies on no net), release-5 (28, the layout that release-6 repeats) and
release-6 (27, open only on the routing row), each with its record in runs/.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1); the flow's synthesis gives 48,461 mapped cells (size check) | runs/cell_count.rst; release-7 | 9126514; 3727c15 |
| Tile period | at most 4,096 core cycles | 4,096 | release-7 bench | 3727c15 |
| Core utilization | 53% | 53.5% at global placement (release-2); 1,115,650 um2 of cells on the 2,930,960 um2 core after repair | release-2; release-7 | 14e16bf; 3727c15, 5f38abc |
| Setup, slow corner | slack at least 0 | +0.098 ns, every mode | release-7 | 3727c15, 5f38abc |
| Hold, slow and fast corners | slack at least 0 | +0.025 ns, every mode | release-7 | 3727c15, 5f38abc |
| Port skew and clock slew | within the limits | **fail** (clocks, 26 of 27): history_data[19]'s clock 1.689 ns above the mean in shift mode at the slow corner (at most 1.5); fix in 85c0e23, not yet run | release-7 | 3727c15, 5f38abc |
| Crossings | every crossing described | pass (21 of 21) | release-7 | 3727c15, 5f38abc |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (electrical, 28 of 28) | release-7 | 3727c15, 5f38abc |
| Supply connections | every cell's supply pins on their nets | pass (grid, 11 of 11) | release-7 | 3727c15, 5f38abc |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | VDD 1.05% (12.6 mV), VSS 1.16% (13.9 mV) at 103.0 mW | release-7 | 3727c15, 5f38abc |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | VDD 1.33%, VSS 1.46% (scale 1.263); Metal1 at 72% and 80% of the 70% limit | release-7 | 3727c15, 5f38abc |
| Decap | at least 4% of row area, no 100 um square without | **fail**: 5.13%, but 2 of 19,816 squares hold rows and no decap (first at (1355, 575) um) | release-7 | 3727c15, 5f38abc |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.75%, farthest flop 174.6 um | release-7 | 3727c15, 5f38abc |
| Mutants, coverage | signoff's bars | pass; 26 of 30 caught, 6 survivors, reasons in the release-5 record | release-7 | 3727c15, 5f38abc |
| DRC (main rules with density) | clean | clean | release-7 | 3727c15, 5f38abc |
| LVS | clean | clean | release-7 | 3727c15, 5f38abc |
| Gate-level bench, equivalence | pass | pass (24 of 24, 6 of 6) | release-7 | 3727c15, 5f38abc |
| Netlist against the RTL (rtl check) | pass | pass (6 of 6) | release-7 | 3727c15, 5f38abc |
| Scan, BIST and X simulations on the final netlist | pass | pass on release-7's netlist (7,910 flops on 8 chains of 987 to 989 with 260 lockups, BIST done at cycle 2,569 with no fail flag, no unknown sample); the ECO'd netlist's are release-5's | release-7 | 3727c15, 5f38abc |
| Metal-only ECO, XOR below Metal1 | clean, ECO'd chip meets every target | on release-7: spare_x06_y1_inv6 and inv2 at 110.2 and 113.0 um, 0 of 162,932 cells changed, 551 nets rerouted with no violation, XOR 0 differences on 14 front-end layers; its sign-off, ECO'd netlist sims and hand-off views not finished in that run. On release-5: ECO sign-off 28 passed, open routing (tool row); ECO'd netlist sims and hand-off views pass | release-7; release-5 ECO | 3727c15, 5f38abc; f2bc015 |
| Kit's extra DRC rules | run once on the final GDS | with the latch-up rules off (they cannot finish in a session), on release-4's chip GDS: GFil.c 5 (fill boxes 0.5 um apart, fixed in ebdd929), Pad.d1R 118 and Pad.kR 576 (recommended rules, inside the kit's bond pad cell and where each bond pad meets its I/O cell); on release-5's layout with the new fill, Pad.d1R 118 and Pad.kR 576 only, GFil.c 0 | release-4; release-5 with the new fill | 37f1023; ebdd929 |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `signoff`'s routing check counts the ports' TopMetal2 terminals on the kit's bond pads as
signal routing above Metal5; that item stays open with a 'tool:' reason for the chip and its
ECO (still so in release-7, on the same 39 nets), and `flow/check_route_layers.py` stands in
for it (56,585 routed nets, every wire on Metal1 to Metal5, in release-7). The run table is
`runs/runs.csv`; `runs/signoff.csv` holds release-7's figures for firebug and release-5's for firebug-eco.

To rebuild release-7, run `make signoff NUM_CORES=12 ECO_THREADS=4` in a clean checkout of
5f38abc, with `build/` empty and the machine's `signoff` on PATH; the flow repeats its results
only at a fixed thread count, and the default is 8. At HEAD the useful-skew cap (85c0e23)
changes the repair stage, so HEAD builds release-8, not release-7.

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
| `make route-repair`, `make fill` | Repair rounds on the detail-routed database (extracted parasitics, useful skew, hold in every mode, port clock leaves), each followed by a route of the changed nets; the second round runs before the filler; `make finish` runs both |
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
