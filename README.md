# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Routed chip](runs/flow_closure2.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen at commit a60a5c0 (see RTL freeze in
`doc/plan.rst`): standard cells measure 858,220 um2 at global placement, spares included, and
with 709,468 um2 of macros they fill the frozen core of 3,299.52 x 888.30 um (die 4,010 x 1,600
um) to 53.5%.

The best signed-off layout is closure-2 (runs/flow_closure2.rst): `make signoff` with signoff
1.6d ended with SIGNOFF FAIL, 25 checks passed. DRC and LVS are clean, and crossings, port skew,
clock slew, IR drop, power, equivalence and the gate-level bench pass. Three items remain, each
in `signoff/pending` with its figure: setup -0.32 ns on three sort-unit endpoints, hold -0.065 ns
on ten endpoints behind the BIST flags' clock leaves, and four SRAM outputs at 66 to 70 fF against
64. The clocks check failed only because its pending row had nothing left under it; the row is
gone. Closure-2 was staged by hand on closure-1's first repair round, as its record says.

Earlier runs: release-1 (16 checks passed, runs/flow_release1.rst), release-2 (23 passed,
runs/flow_release2.rst), closure-1 (24 passed, runs/flow_closure1.rst). Each miss was followed
to its cause and fixed in the flow: the E5 transport register, the grid's rail feeds, hold per
test mode, repair on the routed database with a second round on extracted parasitics, clock
leaves for the port registers, a split of the spi_clk root and the scan order of a synchronizer.
The third repair round (SRAM output buffers, useful skew ahead of the setup repair, a 0.3 ns
margin) is scripted but has not yet given a finished layout.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1) | runs/cell_count.rst | 9126514 |
| Tile period | at most 4,096 core cycles | 4,096 | bench `+test=workload` | a60a5c0 |
| Core utilization | 53% | 53.5% at global placement; 61.6% of the core after repair | release-2; closure-2 | 14e16bf; 0632ec4 |
| Setup, slow corner | slack at least 0 | -0.318 ns (func and bist, 3 endpoints) | closure-2 | 0632ec4 |
| Hold, slow and fast corners | slack at least 0 | -0.065 ns at the fast corner (10 endpoints) | closure-2 | 0632ec4 |
| Port skew and clock slew | within the limits | all ports pass; clock slew 121.7 ps at typical (150) | closure-2 | 0632ec4 |
| Crossings | every crossing described | pass (21 of 21) | closure-2 | 0632ec4 |
| Slew, capacitance, fanout | Liberty and SDC limits | four SRAM outputs at 66 to 70 fF (64) | closure-2 | 0632ec4 |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | 1.12% (13.4 mV) at 101.9 mW | closure-2 | 0632ec4 |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | VDD 1.32%, VSS 1.41%; Metal1 at 69% and 57% of the 70% limit | closure-2 | 0632ec4 |
| Decap | at least 4% of row area, no 100 um square without | 5.13%, every one of 19,816 squares holds decap (7 cells at the fewest) | closure-2 | 0632ec4 |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.78%, farthest flop 161.1 um | closure-2 | 0632ec4 |
| Mutants, coverage | signoff's bars | pass | closure-2 | 0632ec4 |
| DRC (main rules with density) | clean | clean | closure-2 | 0632ec4 |
| LVS | clean | clean | closure-2 | 0632ec4 |
| Gate-level bench, equivalence, RTL match | pass | pass | closure-2 | 0632ec4 |
| Scan, BIST and X simulations on the final netlist | pass | pass (8 chains of 987 to 989 flops) | closure-2 | 0632ec4 |
| Metal-only ECO, XOR below Metal1 | clean, ECO'd chip meets every target | on closure-2: 6 nets rewired through two spares 104 um away, 0 cells changed, XOR 0 differences on 14 front-end layers, its sign-off 27 passed with the frozen design's open items (runs/eco_closure2.rst) | closure-2 ECO | 490511e |
| Kit's extra DRC rules | run once on the final GDS | not finished: the extra-rules deck ran over 100 minutes on closure-1's GDS and over 2.5 hours on closure-2's without a rule result; the main tables found 8,721 markers, all inside the kit's SRAM and pad cells | closure-1, closure-2 | 1803fc2 |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `signoff`'s routing check counts the ports' TopMetal2 terminals on the kit's bond pads as
signal routing above Metal5; that item stays open with a 'tool:' reason for the chip and its
ECO, and `flow/check_route_layers.py` stands in for it (every routed wire on Metal1 to Metal5 in
closure-2). The run table is `runs/runs.csv`, and `runs/signoff.csv` holds closure-2's figures.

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
| `make signoff` | The flow from a clean build to the chip GDS, then `signoff run` in every mode and corner (recording its figures in `runs/signoff.csv`), the drain and idle windows' power, the netlist simulations and the own layout checks, each shown to fail on a planted fault, then the metal-only ECO with its own sign-off, the netlist simulations on the ECO'd netlist and the hand-off views |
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
