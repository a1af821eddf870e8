Clock tree on the placed chip
=============================

To try the clock-tree settings and the forwarded raster clock before routing,
the placed database of ``flow_placed.rst`` went through the ORFS ``cts`` step
with ``SKIP_CTS_REPAIR_TIMING = 1`` and ``flow/post_cts.tcl``, which reads the
constraints again with ``::clock_tree_built`` set and repairs timing.

Run
---

``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow
cts`` (6 threads), then a session of our own with only the slow corner loaded,
``constraints/func.sdc`` read with ``::clock_tree_built`` set, all clocks
propagated and placement parasitics. The tree builder accepted the generated
clock on the ``raster_clk`` port::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 280 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3820 sinks.
    [INFO CTS-0102]  Path depth 5 - 6

The repair in ``flow/post_cts.tcl`` ended on the raster outputs::

       210 |       0 |       0 |            0 |    +0.0% |  -4.108 | -75.162 | raster_valid
    [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

The flow's session holds both corners, and the latency of a generated clock
then mixes them: the raster data paths were timed at the slow corner against a
faster ``raster_clk``. With the slow corner alone the same database reads:

==================================  ===========
Figure (slow corner alone)          After tree
==================================  ===========
Setup WNS, all groups (ns)          -0.29
Setup TNS, all groups (ns)          -1.54
Worst hold slack (ns)               0.05
raster_d setup slack, worst (ns)    4.04
raster_d hold slack, worst (ns)     0.92
raster_clk latency (ns)             8.71
core_clk latency at raster flops    3.13
==================================  ===========

The raster window holds with margin at the slow corner. The remaining core
paths are the stage E3 paths of ``blend_lane`` (-0.29 ns).

Open
----

The flow's repair spends its time on raster outputs that it cannot mend. The
fast corner, the routed parasitics and the macro clock offset of about 0.8 ns
that the plan asks for were not tried in this run.
