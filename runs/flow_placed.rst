Placed chip with the delay script
=================================

This run placed the chip with the settings that ``flow/config.mk`` now holds:
the delay script for ABC, the grown floorplan, setup repair after detailed
placement, and supply connection of the cells that repair adds. The RTL was a
copy of ``rtl/`` taken at the start of the run, so that synthesis and the later
steps saw the same files.

Run
---

``make -f flow/flow.mk place VERILOG_FILES="<copy of rtl/*.sv>"`` with 8
threads, then ``make -f flow/flow.mk flow-timing flow-check flow-check-test
flow-picture`` and ``signoff run signoff/firebug.toml --early`` on
``3_6_place_repair_timing.odb``. Lines from the logs::

    45384 cells after synthesis (2,262,659 um2 with pads and macros)
    scan: 7540 flops in 8 chains, 261 lockup latches
    [INFO RSZ-0099] Repairing 1060 out of 1060 (100.00%) violating endpoints...
    [INFO RSZ-0032] Inserted 877 hold buffers.
    utilization 50.9% (cells 870339 um2, macros 709468 um2, core 3104371 um2)
    scan chains: [943, 943, 943, 943, 942, 942, 942, 942] flops, 261 lockup latches
    floorplan check: PASS

Results
-------

Slow corner (slow_1p08V_125C), ``constraints/func.sdc`` with 5% derates early
and late and 225 ps of setup uncertainty, ideal clocks, placement parasitics.

===============================  ===========  ===========
Figure                           Before       After repair
===============================  ===========  ===========
Setup WNS, core_clk (ns)         -6.10        -0.30
Setup TNS, core_clk (ns)         -590.3       -1.8
Setup WNS, all groups (ns)       -6.10        -1.77
Setup TNS, all groups (ns)       -1383.6      -25.8
Worst hold slack (ns)                         0.00
Utilization (cells and macros)   50.9%        50.9%
===============================  ===========  ===========

The remaining core paths end in stage E3 of ``blend_lane``
(``e3_colour_u``, 16 endpoints, -0.30 ns), in ``mask_unit`` (``scale_y``) and in
``bank_if`` (``lvl_addr``), both at -0.02 ns. The raster outputs read -1.77 ns
only because ``raster_clk`` has no latency before the clock tree; its own pad
delay of about 5 ns then appears on the clock side too.

The picture ``flow_placed.png`` shows the pad ring, the macros (blue), the
corridors (grey), logic cells (light) and scan flops (dark).

Not checked here: the clock tree, global and detailed routing, and the fast
corner. The floorplan was sized from the first RTL, whose cells took 923,000 um2
after scan. This RTL takes 792,000 um2 after scan (48% at the floorplan step)
and 870,000 um2 after repair, so the core is now about two points roomier than
the specification's 53%. ``CELL_AREA_UM2`` in ``flow/floorplan.py`` is to be
set from the measurement at RTL freeze.
