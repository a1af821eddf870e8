# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Routed chip](runs/flow_release1.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen at commit a60a5c0 (see RTL freeze in
`doc/plan.rst`): standard cells measure 858,663 um2 at global placement, spares included, and
with 709,468 um2 of macros they fill the frozen core of 3,299.52 x 888.30 um (die 4,010 x 1,600
um) to 53.5%. One `make signoff` from a clean checkout (release-1, runs/flow_release1.rst) has
taken the chip to a GDS with seal ring and fill and run `signoff` in every mode and corner:
SIGNOFF FAIL, 16 checks passed and 14 failed. Every miss is listed in `signoff/pending`. The
floorplan, scan and naming faults that it found are fixed in the flow since then, and a second
run has not completed yet.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1) | runs/cell_count.rst | 9126514 |
| Tile period | at most 4,096 core cycles | 4,096 | bench `+test=workload` | a60a5c0 |
| Core utilization | 53% | 53.5% at global placement | release-1 | 76e2516 |
| Setup, slow corner, all modes | slack at least 0 | -5.77 ns (func), -5.44 ns (shift output) | release-1 | 76e2516 |
| Hold, slow and fast corners | slack at least 0 | -0.34 ns (func, fast), -1.22 ns (shift, slow) | release-1 | 76e2516 |
| Static IR drop at 1.25 x peak | at most 2% | not measured (signoff's power stopped on the netlist) | release-1 | 76e2516 |
| Current density | under 70% of LEF DC limits | not measured, as above | release-1 | 76e2516 |
| Decap | at least 4% of row area, no 100 um square without | 5.12%, at least 8 cells in every square | release-1 | 76e2516 |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.83%, farthest flop 161.7 um | release-1 | 76e2516 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | release-1 | 76e2516 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | release-1 | 76e2516 |
| DRC | clean | 8 density windows (M2Fil.h, M3Fil.h) | release-1 | 76e2516 |
| LVS | clean | clean (26 of 26 items) | release-1 | 76e2516 |
| Scan, BIST and X simulations on the final netlist | pass | pass | release-1 | 76e2516 |
| Metal-only ECO, XOR below Metal1 | clean | not done | | |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `signoff`'s routing check counts the ports' TopMetal2 terminals on the kit's bond pads as
signal routing above Metal5; that item stays open with a 'tool:' reason, and
`flow/check_route_layers.py` stands in for it (every routed wire on Metal1 to Metal5 in
release-1). The run table is `runs/runs.csv`.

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
| `make flow-timing flow-check flow-picture flow-congestion` | Reports on a database |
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
