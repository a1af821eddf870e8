# GATED SUBTREES AGAINST THE FREE TREE
# The tree builder balances no gate's subtree against another's (CTS-0036, 0 delay buffers), and
# the subtree under a gate of a large, spread group is deep: the blender lane's product stage (269
# registers) was clocked 0.65 ns after the free registers at the slow corner, and the history
# entries that it feeds 0.25 ns before them. Each gate whose registers' mean arrival lies more than
# 0.2 ns after the free registers' of its clock takes its clock from an earlier net of its own
# branch, the nearest one that makes up the difference and stays under the fanout limit of 8.
# The gates sit on the tree builder's macro tree, which has no lead buffers, so a gate with a small
# group is early instead: the link receiver's FIFO entries were clocked 0.6 ns before the free
# link_clk registers, which hold the link ports' registers, so those lay 0.96 ns after the clock's
# mean arrival (power-1's sign-off allows 0.6). Each link_clk gate whose registers lie more than
# 0.2 ns before the free registers gets sg13g2_buf_2 stages in front of it, one for each 0.1 ns.
# On core_clk the gated registers outnumber the free ones 16 to 1, so early gates move the mean
# with them and leave the port registers within their budget; release-12 delayed 167 core_clk
# gates this way, whose stages, on the clock before the gates, drew about 1 mW in every window.
# A core_clk gate is delayed only when it lies over 0.6 ns early, as a first-pass move can leave
# one (the sort unit's group gate, 1.4 ns early in a tree trial on release-12's placement).
# The 20 gates ahead of SRAM inputs are balanced too: the free registers lie at the lead that the
# hold budget at the macro inputs assumes, and with their five offset stages and deep subtrees
# those gates' registers lay up to 1.71 ns after core_clk's mean in shift mode on release-12's
# first detailed route (sign-off allows 1.5). A late gate among them drops offset stages first.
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

# The source of a clock branch: the first cell up the branch that is no buffer.
proc branch_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return [$net getName]
}

# Buffers left with no load are removed, up the branch. A pin moved or a cell removed by odb
# leaves the timer's placement parasitics inconsistent (EST-0104 on the next query, in
# release-12's first tree step), so each move is followed by a new estimate, and a pass only lists
# the nets that gates leave, which are cleared after it.
proc remove_unloaded {name} {
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
         && [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 0} {
    set buffer [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# The free registers' mean arrival, by the source of their tree's branch.
proc free_register_means {} {
  set means [dict create]
  foreach root [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_regs_[0-9]+_} [$root getName]]} {
      continue
    }
    set source [branch_source [[$root findITerm A] getNet]]
    set sinks [tree_sinks [[$root findITerm X] getNet]]
    dict set means $source [mean_arrival $sinks]
    puts "gate_balance: free registers of $source ([llength $sinks]) mean arrival [format %.3f [dict get $means $source]] ns"
  }
  return $means
}

estimate_parasitics -placement
set free_means [free_register_means]
# TEST CLOCK MUX
# In shift mode the link_clk registers take core_clk through the test clock mux, whose core_clk
# input the tree builder feeds from a leaf of the macro tree (3.1 ns at the slow corner), and
# behind it lie the mux and the link register tree. The link port registers then lay 1.7 ns after
# the mean arrival in shift mode (power-1's sign-off allows 1.5). The mux takes its core_clk from
# the earliest net of its branch that still puts the link registers at or after the free core_clk
# registers' mean, within the fanout limit of 8.
set link_mux [[ord::get_db_block] findInst u_core.u_clock_reset.u_link_clk_mux.u_mux]
set mux_source [$link_mux getName]
if {[dict exists $free_means $mux_source] && [dict exists $free_means u_pad_clk]} {
  set test_input [$link_mux findITerm A1]
  set link_input [get_property [balance_pin [$link_mux findITerm A0]] arrival_max_rise]
  set depth [expr {[dict get $free_means $mux_source] - $link_input}]
  set target [expr {[dict get $free_means u_pad_clk] - $depth}]
  set before [get_property [balance_pin $test_input] arrival_max_rise]
  set choice NULL
  set driver [[$test_input getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    set source [$upstream getFirstOutput]
    if {$source eq "NULL" || [get_property [balance_pin $source] arrival_max_rise] < $target} {
      break
    }
    if {[$upstream getITermCount] <= 8} {
      set choice $source
    }
    set driver $source
  }
  if {$choice ne "NULL"} {
    set saving [expr {$before - [get_property [balance_pin $choice] arrival_max_rise]}]
    set old_net [$test_input getNet]
    $test_input disconnect
    $test_input connect [$choice getNet]
    puts "gate_balance: link test clock mux from [[$choice getNet] getName], [format %.3f $saving] ns earlier"
    remove_unloaded [$old_net getName]
    estimate_parasitics -placement
  } else {
    puts "gate_balance: link test clock mux kept on [[$test_input getNet] getName]"
  }
}

set moved 0
set delayed 0
# Moving or delaying a gate changes the load on its old and new nets, and so the arrival of its
# neighbours; a second pass measures again.
foreach pass {1 2} {
  if {$pass == 2} {
    estimate_parasitics -placement
    set free_means [free_register_means]
  }
  set left_nets {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set clock [$gate findITerm CLK]
    set source [branch_source [$clock getNet]]
    if {![dict exists $free_means $source]} {
      puts "gate_balance: [$gate getName] is on $source, which has no free register tree"
      continue
    }
    set excess [expr {[mean_arrival $sinks] - [dict get $free_means $source]}]
    if {$excess < ($source eq "u_pad_clk" ? -0.6 : -0.2)} {
      set stages [expr {min(10, int(round(-$excess / 0.1)))}]
      set location [list [expr {[lindex [$gate getLocation] 0] / 1000.0}] [expr {[lindex [$gate getLocation] 1] / 1000.0}]]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -load_pins [balance_pin $clock] -buffer_cell sg13g2_buf_2 -location $location \
          -buffer_name clkbuf_gate_delay_${delayed}_$stage -net_name clknet_gate_delay_${delayed}_$stage
      }
      puts "gate_balance: [$gate getName] [format %.3f [expr {-$excess}]] ns early, $stages stages in front"
      incr delayed
      continue
    }
    if {$excess <= 0.2} {
      continue
    }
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
    lappend left_nets [$old_net getName]
    estimate_parasitics -placement
    puts "gate_balance: [$gate getName] [format %.3f $excess] ns late, clocked from [[$choice getNet] getName], [format %.3f $saving] ns earlier"
    incr moved
  }
  foreach name $left_nets {
    remove_unloaded $name
  }
  estimate_parasitics -placement
}
puts "gate_balance: $moved gates clocked from earlier nets, $delayed gates delayed, in two passes"
