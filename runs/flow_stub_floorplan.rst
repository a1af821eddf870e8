Floorplan bring-up on a stand-in core
=====================================

The pad ring, the macro band and the power grid were brought up before the
units had landed, on the real ``firebug_chip`` pad ring around a stand-in core
with the ten SRAM wrappers and about 700 flops. The stand-in was a scratch file
in the build folder and is not part of the project.

Run
---

``make -f flow/flow.mk place`` with the stand-in given in ``VERILOG_FILES``,
8 threads. Synthesis, floorplan and global placement passed. Detailed
placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 348 instances:
    [INFO DPL-0035]  u_core.u_lvl0_b0.rdata\[20\]$_DFFE_PN0P_
    ...
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

All 348 cells were read registers of the level and bin macros, which global
placement had put in the channel. The channel carries a partial blockage
(``create_blockage -max_density 60``) to cap its density, and the detailed
placer takes a partial blockage as a full one, so it found no legal site
within its search window.

Fix
---

The channel's density cap is removed in the hook after global placement
(``flow/post_global_place.tcl``), once it has done its work there. The macros
are now placed by ``setOrient`` and ``setLocation`` rather than
``place_macro``, which had moved them by 0.42 um to align pins with tracks and
left slivers between the macros and the blockages computed for them.

=================================  ==========  =========
Figure                             Before      After
=================================  ==========  =========
Cells that failed legalization     348         0
Place stage run time               5 min 44 s  1 min 27 s
check_power_grid VDD and VSS       connected   connected
=================================  ==========  =========

The stand-in's timing and routing were not looked at.
