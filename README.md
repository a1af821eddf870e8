# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Placed chip](runs/flow_lanes1.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, bench and models are complete, and the chip is taken
through placement at full size on the designed floorplan. Clock tree, routing, GDS, seal ring,
fill, decap, spares, the ECO and the full `signoff run` are still to come.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at LANES=1 (40,473 at LANES=2) | runs/cell_count.rst | 9126514 |
| Tile period | at most 4,096 core cycles | 4,096 | bench `+test=workload` | a60a5c0 |
| Placed setup, slow corner, 7.5 ns | core_clk WNS no worse than -0.375 ns | -0.09 ns (TNS -0.47 ns) | flow-base-6, runs/flow_lanes1.rst | a60a5c0 |
| Core utilization | 53% | 53% at global placement, 55.7% after repair | flow-base-6 | a60a5c0 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | `make mutants` | a60a5c0 |
| Setup and hold at sign-off, every mode and corner | slack at least 0 | not run (no routed layout) | | |
| Static IR drop at 1.25 x peak | at most 2% | not run | | |
| Current density | under 70% of LEF DC limits | not run | | |
| Decap | at least 4% of row area | not inserted | | |
| Spares | at least 1.5% of cell area | not inserted | | |
| Metal-only ECO, XOR below Metal1 | clean | not done | | |
| DRC and LVS | clean | not run | | |

The raster outputs read -2.02 ns on the placed database only because the forwarded `raster_clk`
has no latency before the clock tree; after a trial tree on an earlier database they had +4.04 ns
of setup and +0.92 ns of hold (runs/flow_cts_trial.rst). Figures rest on the kit's SRAM Liberty
views; routing and extraction will move them.

No full `signoff run` has been made yet, so nothing is listed in `signoff/pending`. The run
table is `runs/runs.csv`.

## Tools

- `signoff` (the sign-off command, version 1.6 or later) is required: only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3 and
  the IHP SG13G2 PDK in `$PDK_ROOT`.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: bench and mutants through `signoff`, unit benches, flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/firebug.toml --only lock,design,bench` |
| `make mutants` | The same with mutants |
| `make units` | Unit benches of every RTL unit (Verilator) |
| `make model` | Both Murphi models and their pre-review variants, which must fail |
| `make place` | Synthesis, floorplan, scan insertion and placement with setup repair |
| `make flow-timing flow-check flow-picture` | Reports on the placed database |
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
