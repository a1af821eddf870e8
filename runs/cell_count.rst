First cell count of the chip
============================

We synthesized the whole chip once every unit had landed, to compare the cell
count with the requirement's estimate of about 31,000 cells and to choose
LANES. The same RTL was run at LANES=2 and LANES=1, flat for the totals and
with the hierarchy kept for the count by unit.

Setup
-----

Yosys 0.69 with read_slang, run from the repository root with the slow liberty
(slow_1p08V_125C). Pads and SRAM macros are black boxes from their own slow
liberty files. The flat run of the chip is::

    read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $KIT/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x{64,32,48}_c2_bm_bist_slow_1p08V_125C.lib
    read_slang -y rtl rtl/firebug_chip.sv --top firebug_chip
    hierarchy -check -top firebug_chip
    chformal -remove
    synth -flatten -top firebug_chip
    dfflibmap -liberty $LIB
    abc -D 7500 -liberty $LIB
    opt_clean
    hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
    stat -liberty $LIB

with ``KIT=$PDK_ROOT/ihp-sg13g2/libs.ref`` and ``LIB`` the standard cell
liberty above (the three SRAM liberty files are read one by one). The LANES=1
run takes ``firebug_core`` as top with ``-G LANES=1``, because LANES is a
parameter of the core. The count by unit adds ``--keep-hierarchy`` to
read_slang and drops ``-flatten``, and each unit's standard cells are summed
over its instance path. Each run took 40 to 70 s on one thread.

The counts are standard cells only. Pads (57) and macros (10) are left out.
They come before scan insertion, clock tree, hold fixing, repair buffering,
spares, decap and fill, so the placed design will be larger.

Results
-------

=====================================  ===========  ========  ========
Unit                                   Plan, L=2    LANES=2   LANES=1
=====================================  ===========  ========  ========
link_rx                                1,800        1,313     1,313
sort_unit                              9,000        14,831    14,834
mask_unit                              5,000        5,779     3,337
blender with blend_lane                11,000       14,815    7,652
bank_if                                2,500        3,038     2,179
writeback                              1,200        556       556
spi_regs                               1,200        359       359
mbist                                  1,500        608       608
SRAM wrappers (read registers)         in 800       1,010     1,010
clock_reset, core and chip glue        in 800       124       124
Sum of units (hierarchy kept)          34,000       42,433    31,972
Chip, flat                                          40,473    31,972
=====================================  ===========  ========  ========

The LANES=1 flat figure is the flat core (31,952) plus the chip's own logic
outside the core as measured at LANES=2 (20 cells), since the chip top has no
LANES parameter. Its chip glue row repeats the LANES=2 figure for the same
reason. Flattening saves about 2,000 cells at LANES=2 because constants and
unused outputs are optimized across unit boundaries.

=====================================  ========  ==============
Flat figure                            LANES=2   LANES=1
=====================================  ========  ==============
Standard cells                         40,473    31,972
Flops                                  8,543     7,540
Cell area (um2)                        742,024   615,971 (core)
Share of area in flops                 56%       60%
Against the estimate of 31,000         +31%      +3%
=====================================  ========  ==============

A lane costs 8,501 cells (flat core, 40,453 against 31,952), as the plan's
8,500 predicted. The chip at LANES=2 is 6,500 cells over the plan's 34,000,
and nearly all of that is in the sort unit (+5,800) and the blender (+3,800).
The sort unit does not change with LANES. Its 4,146 flops (128 keys of 16 bits,
the order array and the slot state) set its size. LANES=1 lands within 3% of
the requirement's estimate.

The LANES=2 cell area of 0.74 mm2 is 6% above the plan's 0.7 mm2 that sized
the core at 53% utilization, before the growth listed above.

An earlier run of the same script, on the previous version of sort_unit.sv,
gave 39,318 cells at LANES=2 (sort_unit 13,599) and 30,968 at LANES=1.

Not checked here: timing of the whole chip (units have only been timed
alone), and the cell count after scan insertion and placement.

Decision
--------

We set LANES=1 in ``firebug_core``, since 31,972 cells lies within 3% of the
estimate and LANES=2 lies 31% above it. The blend rate is then one pixel a
cycle, four times the drain's rate, so the tile period is still set by the
drain (4,096 cycles). Function was neither padded nor cut to reach the count.
