# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Routed chip, release-6](runs/flow_release4.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**: its sign-off ends OPEN, not PASS, on one item that is a
fault of the command. The release run is release-6 (runs/flow_release6.rst): make signoff in
a clean clone of ebdd929 with an empty build folder, signed off by signoff 1.6d with SIGNOFF
OPEN, 27 checks passed, open: routing, and the lock check not applicable in the clone
(`signoff lock` there passed with the locked limits linked in). Setup (+0.165 ns), hold
(+0.021 ns), clocks, crossings, electrical, grid, IR drop, DRC, LVS, antenna, equivalence,
rtl, the gate-level bench, coverage and mutants pass, and every own layout check passes. The
open item is the routing check's top-layer row, which counts the ports' terminals on the bond
pads' TopMetal2 as signal routing (see below). Release-6 repeats release-5
(runs/flow_release5.rst) at every stage, with the front-end fill on which the kit's
extra-rules deck found no GFil.c marker. The metal-only ECO's figures are release-5's, whose
layout release-6 repeats below the fill; the ECO on release-6 did not finish within the
session that ran it.

Open beside the routing row:

* The RTL ends a tile on an OVERFLOW record alone in its chunk, where the specification keeps
  neither of its flags. The bench case overflow_alone fails on it (614 errors) and stands, with
  its pending row, in signoff/firebug-misses.toml (`make bench-misses`). The fix changes the
  sort unit and needs a new layout.
* The bench leaves six mutants alive. Five are equivalent under the specification and one
  moves only unbounded timing (release-5 record).
* The kit's latch-up rules were not run (they cannot finish within a session on this die).

The RTL was frozen at a60a5c0 and changed twice after, each time for a sign-off report (see RTL
freeze in `doc/plan.rst`): the sort unit counts each quarter in a tree of its own (82b0ef6,
closure-2's setup miss), and drives two selects from the registers that equal them (d58d286,
release-3's rtl miss).

Earlier runs: release-1 (16 checks passed), release-2 (23), closure-1 (24), closure-2 (25,
setup -0.318 ns), closure-3 (no layout), closure-4 (stopped in its fill round, the run that
found the rebuffer chains), release-3 (26), closure-5 (global route did not converge, the run
that found the end columns filled by the sort unit), closure-6, release-4 (26, the SRAM
input buffers' supplies on no net) and release-5 (28, the layout that release-6 repeats), each with
its record in runs/.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1); the flow's synthesis gives 48,903 mapped cells | runs/cell_count.rst; release-6 | 9126514; ebdd929 |
| Tile period | at most 4,096 core cycles | 4,096 | release-6 bench | ebdd929 |
| Core utilization | 53% | 53.5% at global placement (release-2); 62.2% of the core with macros after repair (1,113,810 um2 of cells) | release-2; release-6 | 14e16bf; ebdd929 |
| Setup, slow corner | slack at least 0 | +0.165 ns, every mode | release-6 | ebdd929 |
| Hold, slow and fast corners | slack at least 0 | +0.021 ns, every mode | release-6 | ebdd929 |
| Port skew and clock slew | within the limits | pass (clocks, 27 of 27) | release-6 | ebdd929 |
| Crossings | every crossing described | pass (21 of 21) | release-6 | ebdd929 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (electrical, 28 of 28) | release-6 | ebdd929 |
| Supply connections | every cell's supply pins on their nets | pass (grid, 11 of 11) | release-6 | ebdd929 |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | VDD 1.07% (12.8 mV), VSS 1.16% (13.9 mV) at 102.6 mW | release-6 | ebdd929 |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | VDD 1.35%, VSS 1.46% (scale 1.262); Metal1 at 69% and 81% of the 70% limit | release-6 | ebdd929 |
| Decap | at least 4% of row area, no 100 um square without | 5.13%, every one of 19,816 squares holds decap (4 cells at the fewest) | release-6 | ebdd929 |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.75%, farthest flop 170.7 um | release-6 | ebdd929 |
| Mutants, coverage | signoff's bars | pass; 6 survivors, reasons in the release-5 record | release-6 | ebdd929 |
| DRC (main rules with density) | clean | clean | release-6 | ebdd929 |
| LVS | clean | clean | release-6 | ebdd929 |
| Gate-level bench, equivalence | pass | pass | release-6 | ebdd929 |
| Netlist against the RTL (rtl check) | pass | pass (6 of 6) | release-6 | ebdd929 |
| Scan, BIST and X simulations on the final netlist | pass | pass (8 chains of 987 to 989 flops, BIST done at cycle 2,569 with no fail flag) | release-6 | ebdd929 |
| Metal-only ECO, XOR below Metal1 | clean, ECO'd chip meets every target | on release-5: spares spare_x05_y1_inv2 and inv6 at 72.3 and 73.5 um, 4 signal nets and 2 tie nets rewired, 0 of 163,668 cells changed, XOR 0 differences on 14 front-end layers; ECO'd netlist sims and hand-off views pass; its sign-off 28 passed, open routing (tool row) | release-5 ECO | f2bc015 |
| Kit's extra DRC rules | run once on the final GDS | with the latch-up rules off (they cannot finish in a session), on release-4's chip GDS: GFil.c 5 (fill boxes 0.5 um apart, fixed in ebdd929), Pad.d1R 118 and Pad.kR 576 (recommended rules, inside the kit's bond pad cell and where each bond pad meets its I/O cell); on release-5's layout with the new fill, Pad.d1R 118 and Pad.kR 576 only, GFil.c 0 | release-4; release-5 with the new fill | 37f1023; ebdd929 |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `signoff`'s routing check counts the ports' TopMetal2 terminals on the kit's bond pads as
signal routing above Metal5; that item stays open with a 'tool:' reason for the chip and its
ECO (still so in release-6, on the same 39 nets), and `flow/check_route_layers.py` stands in
for it (56,706 routed nets, every wire on Metal1 to Metal5, in release-6). The run table is
`runs/runs.csv`; `runs/signoff.csv` holds release-6's figures for firebug and release-5's for firebug-eco.

## Tools

- `signoff` (the sign-off command, version 1.6 or later) is required: only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3 and
  the IHP SG13G2 PDK in `$PDK_ROOT`.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: bench, mutants and coverage through `signoff`, unit benches, the listed bench misses, flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/firebug.toml --only lock,design,bench` |
| `make bench-misses` | The bench runs that the frozen RTL fails, through `signoff/firebug-misses.toml`; each has its row in `signoff/pending`, so the verdict stays open |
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
