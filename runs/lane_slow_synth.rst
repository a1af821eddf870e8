Blender lane at the slow corner
===============================

We synthesized ``blend_lane`` on its own before building the blender on it, to
check that the blend fits in two stages (E4 products, E5 sum, divide by 255 and
clamp) and that the destination select fits in E3 at slow_1p08V_125C. The flow
is ``flow/lane_synth/lane_slow_synth.tcl`` (Yosys, ``yosys -c``) followed by
``flow/lane_synth/lane_slow.tcl`` (OpenSTA, ``sta -no_init -exit``), both run
from the repository root. The Yosys step is a Tcl script rather than a ``.ys``
file, because it takes the liberty path from ``$PDK_ROOT``.

Setup
-----

- ``synth -flatten``, ``dfflibmap`` and ``abc -D 7500`` with the slow liberty.
  The ABC script (``lane_abc.script``) maps with ``&nf`` and then buffers and
  sizes (``buffer``, ``upsize``, ``dnsize``) against a sg13g2_buf_4 driver and
  a 6 fF load.
- 7.5 ns clock, 0.225 ns setup uncertainty, derate 0.95 early and 1.05 late.
- Ideal clock and no wire parasitics. The run across the channel from the bank
  read registers is stood in for by a 1.5 ns input delay on ``bank_rdata``.
  The issue fields arrive 3.0 ns into the cycle and the probe tag 1.0 ns, and
  the probe answers must leave by 4.275 ns (3.0 ns output delay).
- The per-stage slack is the worst D-pin slack over the flops of each stage,
  told apart by the net on their Q pin.

Runs
----

The first mapping used ABC's default script without buffering. The level and
bank bits of the E2 tag drove 104 loads directly (6.5 ns slew), and the worst
path failed by 10.374 ns. With buffering and sizing in the ABC script every
register stage met, but ABC builds long buffer chains on the select nets, and
the probe compare hung on the same nets (``stage_tag``). The probe output then
missed its budget by 0.259 ns, and by 1.248 ns in a rerun after a one-bit port
change, so the result moved with ABC's choices.

We then decoded the bank select one stage early into a one-hot register of its
own (``e2_select``), so the 96 mux loads no longer sit on the tag flops that the
hazard compare reads, and the E3 mux became an AND-OR of the eight read words.
That closed the probe path with margin and improved E3.

===============================  ============  ==============  ============
Figure                           no buffering  encoded select  one-hot select
===============================  ============  ==============  ============
Cells                            6,488         6,940           7,169
Area (um2)                       101,875       104,779         105,872
Flops                            853           853             861
E3 operand, worst slack (ns)     fails         +1.091          +2.197
E4 product, worst slack (ns)     fails         +1.973          +2.044
E5 result, worst slack (ns)      fails         +1.387          +1.362
Probe outputs, slack (ns)        fails         -0.259          +1.716
Worst overall (ns)               -10.374       -0.259          +1.362
===============================  ============  ==============  ============

Lines from the final run::

   Chip area for module '\blend_lane': 105871.789800
   stage E0-E2 issue  worst slack   3.928 ns at stage_valid[0]
   stage E3 operand   worst slack   2.197 ns at e3_colour_u[34]
   stage E4 product   worst slack   2.044 ns at e4_colour_source[15]
   stage E5 result    worst slack   1.362 ns at history_data[19]
   probe outputs worst slack   1.716 ns
   wns max 0.000

Decision
--------

The two-stage blend holds at the slow corner, so the loop keeps the stage map
E1 to E8 and no re-split is needed. E5 is the tightest stage at +1.36 ns (the
18-bit sum, the divide by 255 and the clamp). E4 needs only two products per
channel, because the three products of multiply mode fold into
Cs x (255 - Ab + Cb) + Cb x (255 - As), and screen into
Cs x (255 - Cb) + 255 x Cb. The 9-bit factor is formed in E3.

Rework after the first chip placement
-------------------------------------

The first placement of the whole chip (runs/flow_first_placement.rst) showed
E3 failing by several nanoseconds once wires were added, because the history
tag match and the 9-bit factor add sat in one stage. We now take the tag match
at E2 against the history as it will stand one cycle later and register it as
one-hot selects, and E4 forms the three products of the plan in parallel, so
E3 holds only the operand select. The same two scripts then gave:

===============================  ==============  ============
Figure                           one-hot select  match at E2
===============================  ==============  ============
Cells                            7,169           8,239
E3 operand, worst slack (ns)     +2.197          +4.482
E4 product, worst slack (ns)     +2.044          +2.129
E5 result, worst slack (ns)      +1.362          +2.154
Probe outputs, slack (ns)        +1.716          +1.781
===============================  ==============  ============

The third product costs about 1,070 cells a lane. The decision above stands,
with the factor add moved out of E3.

Not checked
-----------

- No placement or wire parasitics. The margins above must cover the wires
  from the read registers at the macro pins into the lane and from E6 back to
  the write registers.
- Hold was not checked, and the clock is ideal.
- All figures come from ABC's mapping and sizing, not from the resizer that
  the flow runs after placement.
