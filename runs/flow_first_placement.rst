First placement of the chip
===========================

The first complete RTL was synthesized and placed with the floorplan drawn for
the planned cell area of 0.7 mm2: die 3880 x 1550 um, core 3169.44 x 839.16 um,
the ten SRAMs in their band and the pad ring in the table's order.

Run
---

``make -f flow/flow.mk place`` (variant ``base``, ABC area script, 8 threads),
then ``make -f flow/flow.mk flow-timing`` on the placed database, which reads
``constraints/func.sdc`` at the slow corner with placement parasitics.

Synthesis gave 94,930 cells, of which 49,505 were buffers from ABC that the
floorplan step removes, and 8,348 flops. Lines from the floorplan and
placement logs::

    [INFO RSZ-0042] Inserted 7001 tie sg13g2_tiehi instances.
    [INFO RSZ-0026] Removed 49505 buffers.
    Design area 1632847 um^2 61% utilization.
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    scan: 8348 flops in 8 chains, 261 lockup latches

Diagnosis
---------

- Standard cells took 923,000 um2 after scan replacement, against the 700,000
  um2 that the floorplan assumed, so the core stood at 61% against the
  specification's 53%. About 38,000 um2 of it are tie cells on the reset pins
  of flops without a reset and on the SRAMs' constant pins.
- The placed design was not repaired for setup, because the stock ``place``
  target stops before ``3_6_place_repair_timing``. Its worst path ran from
  ``u_clock_reset.pipe_clear`` to the enable of a clock gate in ``sort_unit``
  through chains of ``sg13g2_buf_1`` (16.7 ns against 7.05 ns).

Fix
---

- ``CELL_AREA_UM2`` in ``flow/floorplan.py`` was set to the measured 940,000
  um2 (with 1.5% for spares). The die became 4090 x 1630 um and the core
  3379.68 x 918.54 um.
- ``place`` in ``flow/flow.mk`` now ends with ``3_6_place_repair_timing``.

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
Die (um)                   3880 x 1550     4090 x 1630
Utilization after scan     61%             53%
Setup repair at placement  none            repair_timing
=========================  ==============  ==============

The timing after the change is in ``flow_abc_script.rst``. Routing was not run.
