ABC script for synthesis
========================

ORFS maps logic with either its area script (``ABC_AREA = 1``) or its delay
script. We ran both on the same RTL, side by side with 4 threads each, through
placement and setup repair, on the grown floorplan (die 4090 x 1630 um).

Run
---

``make -f flow/flow.mk place FLOW_VARIANT=base NUM_CORES=4`` (area script) and
``make -f flow/flow.mk place FLOW_VARIANT=speed ABC_AREA=0 NUM_CORES=4``, then
``make -f flow/flow.mk flow-timing`` for each. Both read ``constraints/func.sdc``
at the slow corner with 5% derates and 225 ps of setup uncertainty, ideal
clocks and placement parasitics. The repair step reported, for the area
script::

    [INFO RSZ-0099] Repairing 1426 out of 1426 (100.00%) violating endpoints...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 764 seconds: repair_timing -repair_tns 100

Results
-------

==============================  ============  ============
Figure                          Area script   Delay script
==============================  ============  ============
Cells after synthesis           45,040        45,748
Setup WNS, all groups (ns)      -2.14         -1.93
Setup TNS, all groups (ns)      -130.7        -42.5
Setup WNS, core_clk (ns)        -1.96         -1.54
Units with failing endpoints    10            3
Worst hold slack (ns)           -0.01         -0.01
==============================  ============  ============

The worst group in both is ``raster_clk``: before the clock tree the forwarded
clock has no latency, so its 5 ns pad delay is missing on the clock side and
the raster outputs read about -2 ns. Those paths are judged after the tree.

Decision
--------

The delay script repaired to a third of the area script's TNS for 1.6% more
cells, so ``flow/config.mk`` sets ``ABC_AREA = 0``. What remains is in the RTL:
the forwarding select and the add chain that follows it in stage E3 of
``blend_lane`` (-1.54 ns, 25 endpoints), and two paths of 40 ps in
``sort_unit`` and ``bank_if``.
