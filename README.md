# firebug-tbc

firebug-tbc is a tile-binned transparency compositor for colour laser printer controllers. The
main controller sends each 32x32-pixel tile as 128-bit span records over an 8-bit DDR link; the
chip sorts each chunk by paint key, clips and masks each span, blends it into a tile held in
SRAM (normal, multiply and screen on premultiplied CMYK, with transparency groups and a soft
mask), and streams the finished tile to the print engine at one pixel every four core cycles.
It is one flat core of about 32,000 cells and ten SRAMs in a 57-pad ring on IHP SG13G2, clocked
at 133.3 MHz (7.5 ns).

![Final layout, release-15 (release 1.0.2)](runs/flow_release15.png)

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and
`doc/interface.rst` (pins, records, registers and arithmetic, enough to verify from); the review
findings and their tests are in `doc/design_review.rst`.

## Releases

| Release | Commit | Sign-off run | Verdict |
|---|---|---|---|
| 1.0 | e428652 (flow inputs as at 40f507e) | release-11 (runs/flow_release11.rst) | SIGNOFF OPEN for firebug and firebug-eco, open only on the routing check's top-layer 'tool:' row |
| 1.0.1 | ef64172 | release-14 (runs/flow_release14.rst) | SIGNOFF OPEN for firebug and firebug-eco, open only on the routing check's top-layer 'tool:' row |
| 1.0.2 | fb070ce | release-15 (runs/flow_release15.rst) | SIGNOFF OPEN for firebug and firebug-eco, open only on the routing check's top-layer 'tool:' row |

Release 1.0.1 is release 1.0's design with three RTL repairs and the bench cases that show them
(RTL freeze in `doc/plan.rst`, fourth change): a soft reset no longer drops a drain that the
clear pass skipped, a link reset no longer cuts a link_credit pulse, and the design's checks
are off in test mode. Its other flow inputs are release 1.0's. It lies on the branch
release-1.0.1, which is merged into main's history at b9b1a59 with main's own tree kept.

Release 1.0.2 adds one more repair to 1.0.1: after rst_n the SPI shifter stays in reset until
spi_cs_n has been high, so a frame that rst_n cuts has no effect (Resets and SPI shifter in
`doc/interface.rst`; RTL freeze in `doc/plan.rst` on its branch, fifth change). The bench's
spi_reset case cuts frames with rst_n after rising edges 1 to 8 and 15, and fails on 1.0.1.
Its flow takes main's two decap top-up fixes, and its word_order ECO patch carries the new case.
It lies on the branch release-1.0.2, merged into main's history with main's own tree kept. The
word_order ECO applies to it as to every earlier release, and no ECO script or patch of an
earlier layout is left unused.

Each release is rebuilt from its own commit: `git checkout e428652`, `git checkout ef64172` or
`git checkout fb070ce`, then, with `build/` empty and the machine's `signoff` on PATH, `make
signoff NUM_CORES=12 ECO_THREADS=4`. Release-14 ran exactly that for ef64172 in a fresh clone
and took 2 h 08 min to the chip GDS and 4 h 22 min in all; release-11 did so for 1.0 on
8cddac2, whose flow inputs e428652 keeps, in 4 h 42 min. Release-15 ran it in a fresh clone of
the release-1.0.2 branch, which was brought forward three times and resumed: twice from the
tree step, after each decap top-up fix, and once from the chip GDS, after the ECO patch fix
(runs/flow_release15.rst). The stages that it kept have the same inputs at fb070ce, but a single
uninterrupted run of fb070ce has not been made. The flow repeats its results only at a fixed
thread count.

Release 1.1, the power recovery, is in work on main and has no signed-off run. Its targets are
core power (signoff's power_mw less pad_power_mw) of at most 65 mW in the peak window and 20 mW
in the idle window, goals in signoff/firebug.toml, firebug-eco.toml and firebug-idle.toml, with
every target of 1.0 kept. Main puts registers behind clock gates, sizes the clock tree to its
load and balances the gates after the tree is built (runs/flow_release12.rst), and holds the
same three repairs on that RTL (1291532) and the SPI shifter repair (fd70deb). Gated-1, the release run of 1291532, stopped in its
tree step (runs/flow_release14.rst): setup -1.11 ns and 2,861 hold cells there, against -0.53 ns
and 1,110 cells for the same scripts on release-12's placement, and decap_topup placed a cell
between row segments, which failed the placement check (fixed in 7b8087d; since 46cdd5e a
square whose rows are full gets its decap over movable cells, which release-15 needed once). Release-12 (14eebd7) reached its detailed route, where
sign-off's power check measured the core power within both targets:

| Core power (mW) | Release 1.0 (release-11) | Trial power-1, routed, before repair | Release-12, routed, before repair | Target of 1.1 |
|---|---|---|---|---|
| Peak window | 93.20 | 59.94 | 63.39 | at most 65 |
| Drain window | 70.41 | 13.87 | 18.22 | recorded |
| Idle window | 69.47 | 11.95 | 16.15 | at most 20 |

## Status

The release run is release-15 (runs/flow_release15.rst): `make signoff NUM_CORES=12
ECO_THREADS=4` in a clone of release 1.0.2's branch with an empty build folder, brought forward
and resumed as the Releases section says. It built release 1.0.2 from the RTL to the chip GDS,
signed it off, applied the metal-only ECO of RASTER_CTRL.word_order, signed the ECO'd design
off, ran the netlist simulations on both netlists and the own layout checks on both databases,
and wrote the hand-off views; every step passed. The last start (at the chip GDS, 10:29) took
2 h 06 min to the end, and the whole run 4 h 53 min of wall time (07:42 to 12:35) with its three
stops.

signoff 1.6d gave **SIGNOFF OPEN** for firebug (28 checks passed, open: routing) and for
firebug-eco, the ECO'd design (28 passed, open: routing). The only item open is the routing check's top-layer row, which counts the ports' terminals on the
bond pads' TopMetal2 as signal routing above Metal5; tried again in release-15, it gives the same
39 nets. It stays on the pending list with a 'tool:' reason, and `flow/check_route_layers.py`
stands in for it (55,903 routed nets, every wire on Metal1 to Metal5). Since only SIGNOFF PASS
counts as signed off, the design is **not signed off** while that row is open. Every other
check passes, and every target below that was measured is met in release-15 and in its ECO.

Open beside the routing row:

* The bench leaves four mutants alive in the whole draw and three in control logic (26 of 30 and
  17 of 20 caught, release-15). The release-15 record argues each: a level SRAM's read_pending
  stuck at 1, a constant bit of the sort unit's orphan count, an inverted copy condition of the
  sort unit and scan_en stuck at 0 at its pad change no output that the RTL can show; the link
  hold synchronizer's unreset stage and px_valid stuck at 1 in the mask unit's advance show at
  the pins only where the specification gives no outcome to check against (below). The third
  control survivor, a bank write register's clear select stuck at 0, is caught by the
  drain_reset case since 5f73f87, after the run.
* With link_clk stopped, STATUS.clear_done stays 1 after a soft reset's CTRL write until the
  link domain has taken the hold, and the interface's sentence on clear_done does not say so; a
  hand-built case that cut a soft reset with rst_n and left link_clk stopped read STATUS 0006.
  The interface gives no outcome for a soft reset with link_clk stopped.
* The bench's runs took 43 s in release-15's sign-off, which signoff notes as over 40 s.
* The kit's extra DRC rules (`make chip-drc-extra`, over five hours) ran on release 1.0's chip
  GDS only. Its latch-up rules (`make chip-drc-latchup`) ran on release-15's chip GDS and found
  no marker (LU.a, LU.c, LU.c1, LU.d and LU.d1 each 0).
* flow/skew_eco.tcl repeats three small blocks of other scripts (the register mean of
  flow/useful_skew.tcl, the lifting of the clock tree's non-default rules of
  eco/word_order.tcl and the antenna loop of flow/repair_steps.tcl); they are not factored out.
* The board-level items listed in `doc/integration.rst` (What was not checked).

The RTL was frozen at a60a5c0 and changed three times before release 1.0, each for a report or
a failing test (see RTL freeze in `doc/plan.rst`): the sort unit counts each quarter in a tree
of its own (82b0ef6, closure-2's setup miss), drives two selects from the registers that equal
them (d58d286, release-3's rtl miss), and keeps an OVERFLOW record's chunk and tile ends only
after a credited record in its chunk (3727c15). Release 1.0.1 adds three repairs (ef64172) and
release 1.0.2 the SPI shifter's reset after rst_n (f9ce96a on its branch, fd70deb on main). The
bench's drain_reset case fails on release 1.0's RTL (soft resets and link resets); its bist
case's shift mode entries fail only on main's gated RTL before the repairs (144021e); its
spi_reset case fails on release 1.0.1's RTL (da2e522) and on main before fd70deb.

Earlier runs: release-1 (16 checks passed), release-2 (23), closure-1 (24), closure-2 (25,
setup -0.318 ns), closure-3 (no layout), closure-4 (stopped in its fill round), release-3 (26),
closure-5 (global route did not converge), closure-6, release-4 (26), release-5 (28), release-6
(27, open only on the routing row), release-7 (27, port skew), release-9 (27, setup -0.021 ns),
release-10 and release-11 (28, open only on the routing row; release 1.0), release-12 and
release-13 (release 1.1, stopped before sign-off), gated-1 (release 1.1 with the repairs,
stopped in its tree step) and release-14 (28, open only on the routing row; release 1.0.1),
each with its record in runs/. Release-8 (85c0e23) did not finish its fill round within its
session.

In the table, release-15 is release 1.0.2's sign-off and release-15 ECO the ECO'd design's,
both from the run above; release 1.0.1's figures (release-14, ef64172, and its ECO) are beside
them.

| Target | Required | Release 1.0.2 (release-15, fb070ce) | Release 1.0.1 (release-14) |
|---|---|---|---|
| Cells | about 31,000 | 48,758 mapped cells at the flow's synthesis (size check), 48,384 for the patched RTL | 48,598 mapped cells, 48,733 for the patched RTL (31,972 at synthesis with LANES=1, runs/cell_count.rst) |
| Tile period | at most 4,096 core cycles | 4,096 (bench) | 4,096 |
| Core utilization | 53% | 1,102,845 um2 of cells on the 2,930,964 um2 core after repair | 1,105,479 um2 after repair (53.5% at global placement, release-2) |
| Setup, slow corner | slack at least 0 | +0.197 ns in func and bist, shift +5.10 ns; ECO'd +0.201 ns | +0.248 ns, shift +5.05 ns; ECO'd +0.248 ns |
| Hold, slow and fast corners | slack at least 0 | +0.051 ns, every mode; ECO'd +0.051 ns | +0.051 ns; ECO'd +0.051 ns |
| Port skew and clock slew | within the limits | pass (clocks, 27 of 27): port skew 1.084 ns (at most 1.5), clock slew 125.7 ps; ECO'd 1.084 ns and 125.7 ps | 1.011 ns, 93.7 ps |
| Crossings | every crossing described | pass (24 of 24); ECO'd pass (24 of 24) | pass (21 of 21) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (electrical, 28 of 28); ECO'd pass | pass (28 of 28) |
| Supply connections | every cell's supply pins on their nets | pass (grid, 11 of 11); ECO'd pass | pass (11 of 11) |
| Static IR drop in the peak window | at most 1.6% (2% at 1.25 x peak) | 1.16% (13.9 mV) at 102.23 mW; the same in the ECO | 1.14% (13.7 mV) at 101.65 mW |
| Composed peak and current density | 2% at 1.25 x (peak + drain's own power); under 70% of LEF DC limits | scale 1.262: VDD 1.34%, VSS 1.47%; Metal1 at 78% (VDD) and 85% (VSS) of the 70% limit; the same on the ECO'd database | VDD 1.34%, VSS 1.44%; Metal1 at 71% and 68% of the limit |
| Decap | at least 4% of row area, no 100 um square without | 5.12% (13,809 cells), every one of 19,816 squares with rows holds decap; the same on the ECO'd database | 5.13%, every square |
| Spares | at least 1.5% of cell area, every flop within 200 um | 1.77% (19,204 of 1,085,024 um2), farthest flop 173.0 um; on the ECO'd database, without the two spares that the ECO uses, 1.77% (19,189 um2) and 173.0 um | 1.76%, 170.9 um |
| Mutants, coverage | signoff's bars | pass: 26 of 30 (86.7%), control 17 of 20 (85%); lines 99.3%, branches 99.1% | 26 of 30, control 18 of 20; 99.3%, 99.1% |
| DRC (main rules with density) | clean | clean (3 of 3); ECO'd clean | clean; ECO'd clean |
| LVS | clean | clean (26 of 26); ECO'd clean | clean; ECO'd clean |
| Gate-level bench, equivalence, netlist against the RTL | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6; ECO'd pass (equiv 6 of 6, gatesim 24 of 24, rtl 6 of 6, frozen 6 of 6) | pass; ECO'd pass |
| Scan, BIST and X simulations | pass | 7,913 flops on 8 chains (990, 989 six times, 988) with 260 lockups shifted in 2,224 cycles, BIST done at cycle 2,569 with no fail flag, no unknown sample until 15,260 ns; the same figures on the ECO'd netlist | 7,910 flops, the same cycles, on both netlists |
| Metal-only ECO, XOR below Metal1 | clean, ECO'd chip meets every target | spare_x05_y1_inv5 (D) and spare_x05_y1_inv6 (Q) at 109.8 and 115.0 um, 0 of 163,329 cells changed, 550 nets rerouted (544 of them not rewired) with 0 router violations; XOR 0 differences on 14 front-end layers; ECO sign-off OPEN, 28 passed, open routing (tool row) | inv5 and inv3 at 98.9 and 107.5 um, 553 nets rerouted, XOR clean |
| Hand-off views | every view built and read back | GDS, LEF, Liberty slow and fast, netlist (60,367 instances), SPEF slow and fast, SDC for func, shift and bist, each read back, from the ECO'd database | every view, from the ECO'd database |
| Kit's extra DRC and latch-up rules | run once on the final GDS | latch-up rules 0 markers (release-15's chip GDS, front-end layers equal in the ECO); extra DRC rules not run | not run on release-14's GDS |

Timing figures rest on the kit's SRAM Liberty views and on parasitics extracted from the routed
layout. `runs/runs.csv` is the run table; `runs/signoff.csv` holds the figures for firebug and
firebug-eco as release-15's sign-off runs recorded them. `make chip-drc-extra` runs the kit's
extra-rules deck on the frozen chip GDS and `make chip-drc-latchup` the kit's latch-up rules
alone; both stay out of make signoff for their time.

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
| `make signoff` | The flow from a clean build to the chip GDS, then three groups side by side: `signoff run` in every mode and corner (recording its figures in `runs/signoff.csv`); the drain and idle windows' power, the netlist simulations and the own checks' planted-fault tests; the metal-only ECO with its own sign-off, the own layout checks on the ECO'd database with their planted-fault test, the netlist simulations on the ECO'd netlist and the hand-off views. The own layout checks and the power tables by unit and kind follow the first two groups. Each step's log is in `build/signoff-logs/`, and every failed step is named at the end |
| `make route-repair`, `make fill` | Repair rounds on the detail-routed database (extracted parasitics, useful skew, hold in every mode, port clock leaves), each followed by a route of the changed nets: two in the repair stage and one before the filler, after which `make fill` runs the setup skew ECO (flow/skew_eco.tcl); `make finish` runs them all |
| `make -f eco/eco.mk eco eco-signoff` | The metal-only ECO of RASTER_CTRL.word_order on the frozen database, in a patched copy, and its sign-off |
| `make chip-drc-extra` | The kit's full deck with its extra rules on the chip GDS (well over an hour), judged by `flow/drc_markers.py` |
| `make chip-drc-latchup` | The kit's latch-up rules (LU.a to LU.d1) alone on the chip GDS, as a run-time deck of the kit's own lines written and judged by `flow/drc_latchup.py` (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode from the ECO'd database, each read back |
| `make restore-dates` | Gives tracked files their last commit's date, so that a kept `build/` restarts only changed stages |
| `make flow-timing flow-check flow-picture flow-congestion flow-detours` | Reports on a database |
| `make flow-clock-tree` | Clock tree by clock: cells by type, levels, insertion delay, skew and SRAM lead at the slow and fast corners, and clock power at the typical corner |
| `make power-tables` | Power by unit and by kind (clock buffers, gates, flops, logic, SRAMs, pads) in the peak, drain and idle windows, from signoff's instance tables |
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
