# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Final layout, release-10 and release-11 (the same database; the ECO moves no cell, so the picture of the ECO'd database is the same)](runs/flow_release10.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Release 1.0.2

This commit is release 1.0.2: release 1.0's design with four RTL repairs (RTL freeze in
`doc/plan.rst`, fourth and fifth changes), the bench cases that show them, and the specification
made true at the pins. The fifth change keeps the SPI shifter in reset after rst_n until spi_cs_n
has been high. It is built by `make signoff NUM_CORES=12 ECO_THREADS=4`, with the decap top-up
of main's flow (a gap ends at its row's end, and a square with full rows gets its decap over
movable cells) and the word_order ECO patch brought up to the new bench case; its layout and
sign-off figures are recorded on main (release-15). The status below is release 1.0's.

## Status

The release run is release-11 (runs/flow_release11.rst): `make signoff NUM_CORES=12
ECO_THREADS=4` in a clean clone of 8cddac2 with an empty build folder. It built the frozen
design from the RTL to the chip GDS in 3 h 02 min, signed it off, applied the metal-only ECO,
signed the ECO'd design off, ran the netlist simulations on both netlists and wrote the
hand-off views. Every flow input of 8cddac2 is as at 40f507e (release-10), and release-11 gave
the same database as release-10 (5_route.odb and 6_final.odb with the same md5 sum) and the same
recorded sign-off figures (runs/signoff.csv unchanged). The own layout checks on the ECO'd
database and the kit's latch-up rules ran on release-11's build from 25fe6d7, which adds them
and changes no flow input.

signoff 1.6d gave **SIGNOFF OPEN** for both configurations: firebug (28 checks passed, open:
routing) and firebug-eco (28 passed, open: routing). The only item open in either is the routing check's
top-layer row, which counts the ports' terminals on the bond pads' TopMetal2 as signal routing
above Metal5; tried again in release-11, it gives the same 39 nets. It stays on the pending
list with a 'tool:' reason, and `flow/check_route_layers.py` stands in for it (56,554 routed
nets, every wire on Metal1 to Metal5). Since only SIGNOFF PASS counts as signed off, the design
is **not signed off** while that row is open. Every other check of both configurations
passes, and every target below is met in release-11 and in its ECO.

Release-9 (runs/flow_release9.rst) had missed setup by 0.021 ns at one endpoint
(history_data[22] in the blender lane). flow/skew_eco.tcl, which make fill runs after the fill
round, gave that register one more clock stage where hold, its outgoing paths and the port
skew budget allowed, and release-10 (runs/flow_release10.rst, restarted in release-9's build
folder) met setup at +0.086 ns with port skew at 1.136 ns. Release-7 (runs/flow_release7.rst)
met setup but failed port skew (1.689 ns).

Open beside the routing row:

* The bench leaves six mutants alive (26 of 30 caught, control 90%). Five are equivalent under
  the specification and one moves only unbounded timing (release-5 record). With the OVERFLOW
  fix, a record without credit ends a chunk only after a credited record in it, so the sort
  unit's orphan decode (a tile end with no slot in an empty chunk) is no longer reached, by
  reasoning from the RTL; no bench run reaches a non-zero orphan count.
* The bench's runs took 31.4 s in release-11's sign-off and 41 s in release-10's, which signoff
  noted as over 40 s; the time follows the machine's load, and the bench was not shortened.
* flow/skew_eco.tcl repeats three small blocks of other scripts (the register mean of
  flow/useful_skew.tcl, the lifting of the clock tree's non-default rules of
  eco/word_order.tcl and the antenna loop of flow/repair_steps.tcl); they are not factored out.
* The board-level items listed in `doc/integration.rst` (What was not checked).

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
release-6 (27, open only on the routing row), release-7 (27, port skew), release-9 (27,
setup -0.021 ns) and release-10 (28, open only on the routing row; the layout that release-11
builds again from nothing), each with its record in runs/. Release-8 (85c0e23) did not finish its fill
round within its session.

In the table, release-11 is the frozen design's sign-off and release-11 ECO the ECO'd design's,
both from the run above of 8cddac2 (flow inputs as at 40f507e); the own layout checks on the
ECO'd database and the latch-up rules ran on its build from 25fe6d7.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 31,000 | 31,972 at synthesis (LANES=1); the flow's synthesis gives 48,461 mapped cells (size check), 48,640 for the patched RTL | runs/cell_count.rst; release-11, release-11 ECO | 9126514; 8cddac2 |
| Tile period | at most 4,096 core cycles | 4,096 | release-11 bench | 8cddac2 |
| Core utilization | 53% | 53.5% at global placement (release-2); 1,115,315 um2 of cells on the 2,930,964 um2 core after repair | release-2; release-11 | 14e16bf; 8cddac2 |
| Setup, slow corner | slack at least 0 | +0.086 ns in func and bist, shift +5.04 ns; ECO'd +0.086 ns | release-11, release-11 ECO | 8cddac2 |
| Hold, slow and fast corners | slack at least 0 | +0.051 ns, every mode; ECO'd +0.051 ns | release-11, release-11 ECO | 8cddac2 |
| Port skew and clock slew | within the limits | pass (clocks, 27 of 27): port skew 1.136 ns (at most 1.5), clock slew 98.8 ps; the same in the ECO | release-11, release-11 ECO | 8cddac2 |
| Crossings | every crossing described | pass (21 of 21) | release-11, release-11 ECO | 8cddac2 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (electrical, 28 of 28) | release-11, release-11 ECO | 8cddac2 |
| Supply connections | every cell's supply pins on their nets | pass (grid, 11 of 11) | release-11, release-11 ECO | 8cddac2 |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | 1.15% (13.8 mV) at 103.1 mW; the same in the ECO | release-11, release-11 ECO | 8cddac2 |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | VDD 1.33%, VSS 1.46% (scale 1.263, drain 82.1 mW); Metal1 at 72% and 82% of the 70% limit; the same on the ECO'd database | release-11; release-11 ECO (make eco-layout-checks) | 8cddac2; 25fe6d7 |
| Decap | at least 4% of row area, no 100 um square without | 5.13% (13,848 cells), every one of 19,816 squares with rows holds decap; the same on the ECO'd database | release-11; release-11 ECO (make eco-layout-checks) | 8cddac2; 25fe6d7 |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.75%, farthest flop 174.6 um; on the ECO'd database, without the two spares that the ECO uses, 1.75% (19,189 of 1,097,870 um2) and 174.6 um | release-11; release-11 ECO (make eco-layout-checks) | 8cddac2; 25fe6d7 |
| Mutants, coverage | signoff's bars | pass; 26 of 30 caught, 6 survivors, reasons in the release-5 record; lines 99.1%, branches 98.8% | release-11, release-11 ECO | 8cddac2 |
| DRC (main rules with density) | clean | clean; ECO'd clean | release-11, release-11 ECO | 8cddac2 |
| LVS | clean | clean (26 of 26); ECO'd clean | release-11, release-11 ECO | 8cddac2 |
| Gate-level bench, equivalence | pass | pass (24 of 24, 6 of 6); ECO'd against the patched RTL synthesized again, pass | release-11, release-11 ECO | 8cddac2 |
| Netlist against the RTL (rtl check) | pass | pass (6 of 6) | release-11, release-11 ECO | 8cddac2 |
| Scan, BIST and X simulations on the final netlist | pass | pass on the ECO'd netlist: 7,910 flops on 8 chains (989 six times, 988, 987) with 260 lockups shifted in 2,224 cycles, BIST done at cycle 2,569 with no fail flag, no unknown sample until 15,260 ns; the same on the frozen netlist | release-11 ECO; release-11 | 8cddac2 |
| Metal-only ECO, XOR below Metal1 | clean, ECO'd chip meets every target | spare_x06_y1_inv6 (D) and inv1 (Q) at 110.2 and 113.8 um, 0 of 163,048 cells changed, 6 nets rerouted, 0 router violations; XOR 0 differences on 14 front-end layers; ECO sign-off OPEN, 28 passed, open routing (tool row); frozen 6 of 6, goals 6 of 6 | release-11 ECO | 8cddac2 |
| Hand-off views | every view built and read back | GDS, LEF, Liberty slow and fast, netlist, SPEF slow and fast, SDC for func, shift and bist, each read back | release-11 ECO | 8cddac2 |
| Kit's extra DRC rules | run once on the final GDS | on release-10's ECO'd chip GDS: the 37 table parts give only the listed markers (metal1_pin_Offgrid 7,920 in the kit's SRAM and clamp cells; Pad.fR 801, recommended, at the kit's I/O cells); the maximal deck with the latch-up rules off gives Pad.d1R 118 and Pad.kR 576 (recommended, inside and beside the kit's bond pad cell), listed too, and nothing else. The kit's latch-up rules alone (make chip-drc-latchup, the runner's extra-rules part with them never having ended in a session) on release-11's chip GDS, whose front-end layers the ECO'd GDS equals by XOR: LU.a, LU.c, LU.c1, LU.d and LU.d1 0 markers, in 2 h 14 min | release-10 ECO; release-11 | 40f507e; 25fe6d7 |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `runs/runs.csv` is the run table; `runs/signoff.csv` holds the figures for firebug and
firebug-eco as release-10's sign-off runs recorded them, which release-11's runs wrote again
unchanged.

How to rebuild: run `make signoff NUM_CORES=12 ECO_THREADS=4` in a clean checkout of the
release commit, with `build/` empty and the machine's `signoff` on PATH; release-11 took
4 h 42 min at 8cddac2. Every flow input of the release commit is as at 40f507e. Commits after
8cddac2 add the own layout checks on the ECO'd database (make eco-layout-checks and its test)
to make signoff's ECO group, the latch-up deck's test to the own checks' tests, and otherwise
change only README.md, runs/, doc/ and the reason text of signoff/pending. The flow repeats its
results only at a fixed thread count, and the default is 8. `make chip-drc-extra` runs the
kit's extra-rules deck on the frozen chip GDS (release-10's ran on the ECO'd chip GDS through
the patched copy, `make -C build/eco/source chip-drc-extra FILL_FRONT=...`), and `make
chip-drc-latchup` the kit's latch-up rules alone; both stay out of make signoff for their time.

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
| `make signoff` | The flow from a clean build to the chip GDS, then three groups side by side: `signoff run` in every mode and corner (recording its figures in `runs/signoff.csv`); the drain and idle windows' power, the netlist simulations and the own checks' planted-fault tests; the metal-only ECO with its own sign-off, the own layout checks on the ECO'd database with their planted-fault test, the netlist simulations on the ECO'd netlist and the hand-off views. The own layout checks follow the first two groups. Each step's log is in `build/signoff-logs/`, and every failed step is named at the end |
| `make route-repair`, `make fill` | Repair rounds on the detail-routed database (extracted parasitics, useful skew, hold in every mode, port clock leaves), each followed by a route of the changed nets: two in the repair stage and one before the filler, after which `make fill` runs the setup skew ECO (flow/skew_eco.tcl); `make finish` runs them all |
| `make -f eco/eco.mk eco eco-signoff` | The metal-only ECO of RASTER_CTRL.word_order on the frozen database, in a patched copy, and its sign-off |
| `make chip-drc-extra` | The kit's full deck with its extra rules on the chip GDS (well over an hour), judged by `flow/drc_markers.py` |
| `make chip-drc-latchup` | The kit's latch-up rules (LU.a to LU.d1) alone on the chip GDS, as a run-time deck of the kit's own lines written and judged by `flow/drc_latchup.py` (hours) |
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
