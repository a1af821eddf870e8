export DESIGN_NAME = firebug_chip
export DESIGN_NICKNAME = firebug
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/firebug.sdc
FLOORPLAN_OUT ?= build/flow/floorplan

# MACROS AND PADS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# SYNTHESIS
# Synthesis maps at the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The speed script beat the area script on this design at 1.6% more cells (runs/flow_abc_script.rst).
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pads.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl

# PLACEMENT
# Repair buffers any net slower than 80% of the flow constraints' 1 ns slew limit, so that no
# long net is left on a slow gate at the end of a full-cycle path.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/connect.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/pre_place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/connect.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so a leaf drives at most eight sinks.
export CTS_CLUSTER_SIZE = 8
# A trunk stage drives at most 100 um of clock wire (about 15 fF) besides its loads. The port
# leaves of the route repair take the same span.
export CTS_BUF_DISTANCE = 100
# The cells whose loads occur in the tree, and sg13g2_buf_2 for the lightest nets (this tree used
# none). sg13g2_buf_16, which no clock net here needs, is left out.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# A leaf drives eight clock pins of about 3 fF and its cluster's wire, about 40 fF in all, which
# sg13g2_buf_4 drives with an edge of about 60 ps at the typical corner. sg13g2_buf_2 would give
# about 100 ps, too close to sign-off's 150 ps clock slew limit once routing adds its detours.
CTS_SINK_BUF = sg13g2_buf_4
# The tree builder puts the root buffer at the root of every net it builds, so it also drives each
# clock gate's small subtree (two to four buffers close by). The main root drives one trunk span.
CTS_ROOT_BUF = sg13g2_buf_4
# A trunk stage drives one span and two trunk buffers, or up to eight leaves (30 to 70 fF).
# sg13g2_buf_8 keeps each of the register tree's 17 stages near its unloaded delay, so the
# insertion delay, and the derated spread that grows with it, stays as in release 1.0.
CTS_TREE_BUF = sg13g2_buf_8
# No dummy loads. Behind an sg13g2_buf_4 leaf, a cluster of five sinks and one of eight differ by
# about 10 ps at the slow corner (1.3 ps/fF), and the loads that would even them out cost about
# 1 mW of clock power.
CTS_DUMMY_LOAD = -dont_use_dummy_load
# CTS_ARGS replaces every setting above in the flow's tree step, so each is repeated here.
# Inverters are never tree stages, because flow/port_clocks.tcl, flow/useful_skew.tcl and
# flow/skew_eco.tcl walk the tree through sg13g2_buf_* cells only. They remain only as the local
# inverters of falling-edge registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -tree_buf $(CTS_TREE_BUF) \
  -sink_clustering_buffer $(CTS_SINK_BUF) $(CTS_DUMMY_LOAD)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export FIREBUG_SDC = flow/firebug.sdc
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/macro_antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE AND FINISH
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Decap is placed before routing by flow/decap.tcl. The kit's decap cells break M1.b when the
# finishing step drops them between routed wires, so the filler is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# A second repair round runs on the repaired routes ahead of the filler. The fill step drops the
# tree and repair settings, so the repair rounds take theirs under names of their own.
export PRE_FILLCELL_TCL = flow/fill_repair.tcl
export PORT_CLOCK_SPAN = $(CTS_BUF_DISTANCE)
export ROUTE_REPAIR_TNS_END_PERCENT = $(TNS_END_PERCENT)
export ROUTE_REPAIR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The SRAM Liberty allows 0.595 ns of slew at an input at the slow corner. The repair rounds buffer
# any SRAM input over 0.45 ns there, which leaves room for the spread between their parasitics and
# sign-off's.
export MACRO_INPUT_SLEW = 0.45
export REPAIR_MODE_SDCS ?= constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

# RUNS
export OR_SEED = 1
# The stock per-stage metrics re-time every path; the project's reports come from flow-timing.
export SKIP_REPORT_METRICS = 1
export NUM_CORES ?= 8
