# CONSTRAINTS AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FIREBUG_SDC)
# The placement estimate of the raster clock's latency must not survive the tree.
unset_clock_latency -source [get_clocks raster_clk]

# MACRO CLOCK OFFSET
# The tree builder puts the SRAMs and clock gates on one tree and the registers on another, whose
# root buffer drives core_clk_regs. Its SRAMs led the registers by only 0.2 to 0.5 ns, so five
# buffers (about 0.09 ns each at the slow corner) go in front of the register tree, to clock the
# macros about 0.8 ns early as the plan's hold budget at the macro inputs assumes.
set root [[ord::get_db_block] findInst clkbuf_regs_0_core_clk]
set root_x [expr {[lindex [$root getLocation] 0] / 1000.0}]
set root_y [expr {[lindex [$root getLocation] 1] / 1000.0}]
foreach index {0 1 2 3 4} {
  insert_buffer -net core_clk_regs -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] \
    -buffer_name clkbuf_regs_offset_$index
}

estimate_parasitics -placement

# REPAIR
repair_timing_helper

# REBUFFER CHAINS
# Setup repair strings chains of single-load rebuffer cells on some lane paths (24 buf_1 in series,
# 2.6 ns, in one trial) and then stops on them. Every chain member whose only load is another
# rebuffer cell is removed, and the repair runs again without new buffers.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chained [$inst getName]
  }
}
puts "post_cts: [llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}
detailed_placement

# DECAP
source flow/decap.tcl
