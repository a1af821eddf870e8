# DEEP GATE SUBTREES
# The tree builder balances no gate's subtree against another's (CTS-0036, 0 delay buffers), and
# the subtree under a gate of a large, spread group is deep: the blender lane's product stage (269
# registers) was clocked 0.65 ns after the free registers at the slow corner, and the history
# entries that it feeds 0.25 ns before them. Each gate whose registers' mean arrival lies more than
# 0.2 ns after the free registers' takes its clock from an earlier net of its own branch, the
# nearest one that makes up the difference and stays under the fanout limit of 8.
proc balance_pin {iterm} {
  sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm GCLK] eq "NULL"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [balance_pin $iterm] arrival_max_rise]}]
  }
  expr {$sum / max(1, [llength $iterms])}
}

estimate_parasitics -placement
set free_root [[ord::get_db_block] findInst clkbuf_regs_0_core_clk]
set free_mean [mean_arrival [tree_sinks [[$free_root findITerm X] getNet]]]
puts "gate_balance: free registers' mean arrival [format %.3f $free_mean] ns"
set moved 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  # The gates ahead of SRAM inputs keep the offset that MACRO INPUT GATES gave them.
  if {[string match clknet_gate_offset_* [[[$gate findITerm CLK] getNet] getName]]} {
    continue
  }
  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set excess [expr {[mean_arrival $sinks] - $free_mean}]
  if {$excess <= 0.2} {
    continue
  }
  set clock [$gate findITerm CLK]
  set gate_arrival [get_property [balance_pin $clock] arrival_max_rise]
  set choice NULL
  set driver [[$clock getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    set source [$upstream getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    if {[$upstream getITermCount] <= 8} {
      set choice $source
      if {$gate_arrival - [get_property [balance_pin $source] arrival_max_rise] >= $excess - 0.05} {
        break
      }
    }
    set driver $source
  }
  if {$choice eq "NULL"} {
    puts "gate_balance: [$gate getName] lies [format %.3f $excess] ns late, with no earlier net to take"
    continue
  }
  set saving [expr {$gate_arrival - [get_property [balance_pin $choice] arrival_max_rise]}]
  set old_net [$clock getNet]
  $clock disconnect
  $clock connect [$choice getNet]
  # Buffers left with no load are removed, up the branch.
  while {[llength [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 0]] == 0} {
    set buffer [[$old_net getFirstOutput] getInst]
    set old_input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $old_input
  }
  puts "gate_balance: [$gate getName] [format %.3f $excess] ns late, clocked from [[$choice getNet] getName], [format %.3f $saving] ns earlier"
  incr moved
}
puts "gate_balance: $moved gates clocked from earlier nets"
