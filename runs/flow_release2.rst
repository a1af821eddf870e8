Second release run
==================

The fixes that release-1 called for (run record flow_release1) went into a
second run from a clean clone of commit 14e16bf at 8 threads: ``make finish
chip-gds``, then ``signoff run signoff/firebug.toml -j 8 --record``, the drain
window's power run, ``make netlist-sims``, the own layout checks and the
planted-fault tests, as ``make signoff`` runs them. Before chip-gds the fill
script was taken from b2ca2df (fill over the macro band), and before the
checks the netlist benches from cf443f6 (chain 7's half-cycle step),
flow/check_spares.py from 127b450 and flow/check_power.py from 4033826 (which
reads signoff's figures as they are written). The planted-fault tests of the
layout checks passed with those versions. The flow's own inputs were
those of 14e16bf throughout. Its floorplan is release-1's with a 240 um centre
corridor and 120 um bank gaps; the rows in the gaps, which flow/rows.tcl now
removes, were still there.

Flow
----

=========================== =============== ======================================
Stage                       Time            Result
=========================== =============== ======================================
Synthesis                   1 min 36 s      as release-1
Placement                   10 min 14 s     53.5% at global placement, 259
                                            lockups, spares 19,204 um2
Clock tree                  2 min 51 s      720 hold cells, 67 chained rebuffer
                                            cells removed, 14,133 decap cells
Global route                14 min 30 s     no overflow, 4.83 m of wire, 231
                                            hold cells
Detailed route              63 min 35 s     0 violations, antenna repair in two
                                            rounds, 0 antenna violations
Final report                3 min 50 s
chip-gds                    4 min 11 s      density deck clean (chip-density)
=========================== =============== ======================================

Nets routed over 500 um beyond their bounding box fell from 178 to 123, and
the worst of them, apart from the chip-wide core_bist_mode, from 2.3 mm to
1.3 mm. The remaining long detours lie at x = 2,450 to 2,870 um, under the
b2/b3 gap, which u_mask closes from below (review item C1).

.. image:: flow_release2_congestion.png

Sign-off
--------

Figures from build/signoff/firebug/report.json of this run.

=========================================== ============ ============
Figure                                      release-1    release-2
=========================================== ============ ============
Checks passed                               16           23
Setup WNS, func, slow corner (ns)           -5.77        -1.02
Setup endpoints missing, func, slow         528          118
Recovery WNS, func, slow (ns)               -2.19        -0.70
Hold WNS, func, all corners (ns)            -0.34        met
Hold WNS, shift (ns)                        -1.22        -0.14
Shift output setup (ns)                     -5.44        met
Port skew, raster word registers (ns)       0.91         0.55
Port skew, link capture flops (ns)          0.85         0.74
Slew on A_BIST_EN, slow (ns)                11.8         7.0
gatesim, equiv, rtl, power, ir              not run      passed
LVS                                         clean        clean
DRC windows under density                   8            0
=========================================== ============ ============

``SIGNOFF FAIL``, 23 checks passed and 6 failed: structure (259 lockup latches
not listed under [[allow]], listed since), crossings, routing (the bond pads'
TopMetal2 terminals, a 'tool:' row), slack, clocks and electrical. DRC (main
rules with density, 801 Pad.fR markers at the bond pads noted by signoff and
not counted) and LVS are clean. Static IR drop in the peak window is 0.997%
(12.0 mV) at 100.3 mW, against 1.6%. With this commit's configuration a rerun
of structure passes and crossings keeps two open schemes.

The worst setup path ends at the E5 result of the blend lane::

    u_core.u_blender.g_lane[0].u_lane.e4_colour_backdrop[22]$_DFF_P_/Q
      to u_core.u_blender.g_lane[0].u_lane.history_data[9]$_SDFF_PP1_/D
                                                        -1.0174   slack (VIOLATED)

Own scripts
-----------

- Netlist simulations on 6_final.v passed: scan shift through the eight
  chains (983 x 5, 982 x 2, and 981 cycles for chain 7's 982 flops), BIST
  (done at cycle 2,569, no fail flag) and the four-state X check on RTL and
  netlist. Each fails on its planted fault (make -f tests/netlist/Makefile
  netlist-sims-test).
- The kit's density deck passes on the filled chip and fails on it unfilled
  (make chip-gds-test).
- Spares: 1.83% of the final cell area, farthest flop 162.1 um.
- Decap: 4.99% of the rows, but 312 squares of 100 um hold rows and no decap,
  all in the rows left inside the bank gaps.
- Routing layers: all 53,987 routed nets on Metal1 to Metal5.
- Composed peak (flow/check_power.py): the drain window's power run gave
  79.8 mW against the peak window's 100.3 mW, so signoff's currents are scaled
  by 1.25 x (peak + drain) / peak, pads left out, 2.191. VDD then drops 2.18%
  (26.2 mV) and VSS 2.10%, above 2%, and the worst Metal1 rail segments carry
  140% (VDD) and 147% (VSS) of 70% of the LEF's DC limit, at the ends of the
  rows where they join the core ring. The drain window's power counts the
  clock tree and leakage a second time, so the method errs high; it is the
  project's stated method and the miss stands.

Open
----

- The worst setup path is again the blend lane's E5 result (history_data),
  1.02 ns short at the slow corner, with a 447 fF load on a history_data
  output that the repair before routing did not see.
- bist_mode and test_mode are held by case analysis in the flow's
  constraints, so repair never buffered their nets: A_BIST_EN reaches 7.0 ns
  of slew. They need buffers inserted by hand (insert_buffer), as for ports
  under case analysis.
- Port skew at the raster word registers and link capture flops, whose
  registers sit on different leaves of the tree.
- The rows in the bank gaps held no decap (review item C2), fixed in the flow
  after this run's placement.
- A shift-mode hold miss of 0.14 ns on the soft reset handshake's request into
  the link domain, where both ends run on clk in test mode.
- Crossings: two entries were missing from the configuration (the merged top
  bits of the Gray counts, and the soft link reset), added after this run,
  and two schemes are not yet described (the core reset into the SPI side of
  the register handshake, and the SPI shifter's own reset).
