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

# MACRO INPUT GATES
# A clock gate is a sink of the SRAM tree, so the registers behind it are clocked only about
# 0.35 ns after the SRAMs at the slow corner, and those that drive an SRAM input miss the SRAM's
# 1 ns hold time. Each gate whose registers drive an SRAM input within two cells gets the same
# five stages as the register tree, in sg13g2_buf_2 because each stage drives one pin.
proc gate_of_register {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return $cell
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc registers_before {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return {}
  }
  set cell [$driver getInst]
  if {[$cell findITerm CLK] ne "NULL"} {
    return [list $cell]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [$cell getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[registers_before $input [expr {$depth - 1}]]
    }
  }
  return $found
}

set macro_gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach register [registers_before $iterm 2] {
      set gate [gate_of_register $register]
      if {$gate ne ""} {
        dict set macro_gates [$gate getName] $gate
      }
    }
  }
}
puts "post_cts: [dict size $macro_gates] clock gates feed SRAM inputs"
set gate_index 0
dict for {name gate} $macro_gates {
  set location [list [expr {[lindex [$gate getLocation] 0] / 1000.0}] [expr {[lindex [$gate getLocation] 1] / 1000.0}]]
  foreach stage {0 1 2 3 4} {
    insert_buffer -load_pins [sta::find_pin [string map {\\ {}} $name]/CLK] -buffer_cell sg13g2_buf_2 \
      -location $location -buffer_name clkbuf_gate_offset_${gate_index}_$stage \
      -net_name clknet_gate_offset_${gate_index}_$stage
  }
  incr gate_index
}

# The slow clock drivers and sinks are mended before the gates are balanced, so that the balance
# sees the repeaters (placed after it, they undid it: release-13's tree stage read -0.87 ns of
# setup, a repeater ahead of the blender's product gate among them), and the drivers whose wires
# the balance lengthened are swapped again after it.
source flow/clock_wires.tcl
upsize_slow_clock_drivers {estimate_parasitics -placement} tree 1
source flow/gate_balance.tcl
upsize_slow_clock_drivers {estimate_parasitics -placement} balanced 0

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
