# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Routed chip](runs/flow_release2.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen at commit a60a5c0 (see RTL freeze in
`doc/plan.rst`): standard cells measure 858,220 um2 at global placement, spares included, and
with 709,468 um2 of macros they fill the frozen core of 3,299.52 x 888.30 um (die 4,010 x 1,600
um) to 53.5%.

The chip has gone twice from a clean checkout to a GDS with seal ring and fill, each time with
a full `signoff run` in every mode and corner. The first `make signoff` (release-1,
runs/flow_release1.rst) ended with 16 checks passed and 14 failed, and showed nets detoured
round the macro band, a netlist that Yosys could not read and a lockup before a falling-edge
flop. The second run (release-2, runs/flow_release2.rst) carried those fixes and ended with
SIGNOFF FAIL, 23 checks passed and 6 failed, DRC and LVS clean. What still fails stands in
`signoff/pending` with its figure.

A third run (closure-1, runs/flow_closure1.rst) carries the closure fixes: a transport copy of
the E5 result for the banks, u_mask off the b2/b3 gap, rails fed by straps alone, a 1 ns flow
slew limit, hold repair per test mode, and a repair stage on the routed database with useful
skew. It was taken through detailed routing and that repair stage, where the flow's extraction
reads setup +0.10 ns and hold at least +0.01 ns in every mode, 0 routing violations, and 68 nets
over 500 um beyond their half-perimeter (122 in release-2). Finish, chip GDS and `signoff run`
have not yet run on it, so no closure-1 figure is sign-off's.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1) | runs/cell_count.rst | 9126514 |
| Tile period | at most 4,096 core cycles | 4,096 | bench `+test=workload` | a60a5c0 |
| Core utilization | 53% | 53.5% at global placement | release-2 | 14e16bf |
| Setup, slow corner | slack at least 0 | -1.02 ns (func and bist, 118 endpoints); shift met | release-2 | 14e16bf |
| Hold, slow and fast corners | slack at least 0 | func and bist met; shift -0.14 ns | release-2 | 14e16bf |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | 0.997% (12.0 mV) at 100.3 mW | release-2 | 14e16bf |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | 1.26% (VDD), 1.21% (VSS); Metal1 at 80% and 84% of the 70% limit (release-2's reports with the drain's own power, 0.80 mW) | release-2 | 08f4e36 |
| Decap | at least 4% of row area, no 100 um square without | 4.99%, but 312 squares in the bank gaps without | release-2 | 14e16bf |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.83%, farthest flop 162.1 um | release-2 | 14e16bf |
| Mutants | 26 of 30, 14 of 20 in control logic | passed | release-2 | 14e16bf |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | release-2 | 14e16bf |
| DRC (main rules with density) | clean | clean | release-2 | 14e16bf |
| LVS | clean | clean | release-2 | 14e16bf |
| Gate-level bench, equivalence, RTL match | pass | pass | release-2 | 14e16bf |
| Scan, BIST and X simulations on the final netlist | pass | pass (chain 7 shifts in 981 cycles) | release-2 | 14e16bf |
| Crossings | every crossing described | passes on release-2's netlist with the SPI reset entries | release-2 | 08f4e36 |
| Metal-only ECO, XOR below Metal1 | clean | not done on a frozen design; the nearest free spare inverters lay 104.8 um from RASTER_CTRL.word_order in release-2 (plan: 50 um) | | |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. The kit's extra DRC rules were not run (`decks.extra_rules = false`, as at a release of
this size). `signoff`'s routing check counts the ports' TopMetal2 terminals on the kit's bond
pads as signal routing above Metal5; that item stays open with a 'tool:' reason, and
`flow/check_route_layers.py` stands in for it (every routed wire on Metal1 to Metal5 in
release-2). The run table is `runs/runs.csv`, and `runs/signoff.csv` holds release-2's figures.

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
| `make signoff` | The flow from a clean build to the chip GDS, then `signoff run` in every mode and corner, the drain window's power, the netlist simulations and the own layout checks, each shown to fail on a planted fault |
| `make route-repair` | Repair on the detail-routed database (extracted parasitics, useful skew, hold in every mode), then an incremental route; `make finish` runs it first |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode from a final database, each read back |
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
