Placement at LANES=1
====================

These three runs took the chip at LANES=1 through synthesis, floorplan, scan
insertion, placement and setup repair at 7.5 ns, on a core sized from the
measured cell area. Each ran ``make place NUM_CORES=8`` from a clean build
folder, then ``make flow-timing flow-check flow-picture``. Timing below is
from ``flow/report_timing.tcl``: slow corner (slow_1p08V_125C), the sign-off
constraints ``constraints/func.sdc`` with 5% derates and 225 ps of setup
uncertainty, ideal clocks and placement parasitics, read from the saved
``3_6_place_repair_timing.odb``.

flow-base-4: first LANES=1 run
------------------------------

The core was sized for 830,000 um2 of cells, and global placement reported
``Design area 1538208 um^2 53% utilization``, so that figure now stands in
``flow/floorplan.py``. Repair left the blend lane's E5 result 1.47 ns short::

    u_core.u_blender.g_lane[0].u_lane.history_data[19]/D   -1.47 (VIOLATED)
    1  0.149  2.227  1.721  7.896 ^ _76860_/Y (sg13g2_o21ai_1)

The last gate drove 149 fF with a 2.2 ns slew, which the library's limit of
2.5 ns allows. Repair also stopped early on the raster outputs, which read
-1.74 ns only because ``raster_clk`` has no latency before the tree.

flow-base-5: slew margin and raster estimate
--------------------------------------------

Repair now keeps nets under 60% of the slew limit (``SLEW_MARGIN = 40``), and
the flow's own constraints (``flow/firebug.sdc``) give ``raster_clk`` a source
latency of 4.0 ns until the tree is built. The repair log ended at -0.579 ns,
but the saved database read -2.31 ns, on a chain of 45 ``rebuffer*`` buf_1
cells that repair had strung behind the E3 multiply-mode flag, which fans out
into the partial products of four multipliers::

    0.101  0.374  0.374 ^ u_lane.e3_multiply/Q (sg13g2_sdfrbpq_2)
    ...    0.106  6.248 ^ rebuffer13053/X (sg13g2_buf_1)
    ...    0.171  8.227 v u_lane.e4_colour_both[50]/D      -2.31 (VIOLATED)

The fix was in the RTL: the lane now registers the backdrop colour that
multiply mode uses (``e3_colour_w``) at E3, so no mode flag reaches E4.

flow-base-6: current result
---------------------------

With the RTL fix the repair log ended at +0.003 ns under the flow's
constraints, and the saved database gives:

================================  ===========  ===========  ===========
Figure                            flow-base-4  flow-base-5  flow-base-6
================================  ===========  ===========  ===========
core_clk setup WNS (ns)           -1.47        -2.31        -0.09
Setup TNS, all groups (ns)        -33.43       -39.18       -28.43
core_clk setup TNS (ns)           not split    not split    -0.47
core_clk failing endpoints        not split    not split    34
raster outputs (ns, no tree)      -1.74        not read     -2.02
Worst hold slack (ns)             0.01         0.00         0.00
Utilization, global placement     53%          53%          53%
Utilization after repair          56%          56%          55.7%
================================  ===========  ===========  ===========

The core clock is within the 5% bound of the period (-0.375 ns). The 34
endpoints left are E4 and E5 of the blend lane, one bank read enable and one
sort-unit flop, all within 0.09 ns. The raster outputs are judged only once
the tree gives ``raster_clk`` its latency; on the earlier database
(runs/flow_cts_trial.rst) they had +4.04 ns of setup and +0.92 ns of hold
after the tree.

Lines from the floorplan check on flow-base-6::

    utilization 55.7% (cells 913432 um2, macros 709468 um2, core 2913055 um2)
    0 cells lie in macro gaps
    0 cells overlap macros
    1 cells other than repeaters lie in the corridors
    scan chains: [983, 983, 983, 983, 983, 982, 982, 982] flops, 260 lockup latches
    floorplan check: PASS

The picture is ``flow_lanes1.png``. Not run here: clock tree, routing, the
fast corner, spares and decap (which will add about 1.5% and 4% of area), and
the early macro clock.
