set block [ord::get_db_block]
set chain_count 8

proc pad_net {pad pin} {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm $pin]
  return [$iterm getNet]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net back through buffers and inverters to the cell that makes the branch.
proc clock_branch {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [[$driver getInst] getName] $inverted]
    }
  }
}

# Position along a snake through strips 150 um wide, so that neighbours in a chain sit close.
proc snake_key {x y} {
  set strip [expr {int($x / 150000)}]
  if {$strip % 2} {
    set y [expr {-$y}]
  }
  return [expr {$strip * 1e9 + $y}]
}

# SCAN FLOPS
set scan_en [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}

# The raster divider ends its chain.
set divider [[[pad_net u_pad_raster_clk c2p] getFirstOutput] getInst]
while {[$divider findITerm SCD] eq "NULL"} {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}

# CLOCK BRANCHES
# Flops of one branch stay together, branches follow the snake, and inverted branches go last.
set branches [dict create]
foreach inst $flops {
  if {$inst eq $divider} continue
  lassign [centre $inst] x y
  set key [clock_branch [[$inst findITerm CLK] getNet]]
  dict lappend branches $key [list [snake_key $x $y] $inst]
}
proc first_stage {inst} {
  return [regexp {sync\w*\[0\]} [string map {\\ {}} [$inst getName]]]
}

# A synchronizer's first stage never ends its branch's run: a lockup latch to the next branch
# would load it beside its second stage, which the crossing rules forbid. The last flop of the
# run that is no first stage moves to its end.
set ranked {}
dict for {key members} $branches {
  set members [lsort -real -index 0 $members]
  set middle [lindex $members [expr {[llength $members] / 2}] 0]
  set insts [lmap member $members {lindex $member 1}]
  set last [expr {[llength $insts] - 1}]
  while {$last >= 0 && [first_stage [lindex $insts $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: clock branch [lindex $key 0] holds only synchronizer first stages"
  }
  set insts [linsert [lreplace $insts $last $last] end [lindex $insts $last]]
  lappend ranked [list [lindex $key 1] $middle $key $insts]
}
set order {}
foreach branch [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
  lappend order {*}[lindex $branch 3]
}
lappend order $divider

# CHAINS
set total [llength $order]
set start 0
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {$total / $chain_count + ($i < $total % $chain_count)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain never ends on a synchronizer's first stage.
  set last [lindex $chain end]
  if {[first_stage $last]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  lappend chains $chain
}

# STITCH
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
  set previous_net [pad_net u_pad_link_d_$i p2c]
  set previous_branch {}
  set previous_clock NULL
  foreach inst [lindex $chains $i] {
    set clock [[$inst findITerm CLK] getNet]
    set branch [clock_branch $clock]
    # A lockup latch on the launching branch's clock holds the bit for half a cycle, so a late
    # branch cannot take the new value. Between a rising-edge and a falling-edge flop the capture
    # is half a cycle away already, and a latch there would pass the bit at the capturing edge.
    if {$previous_branch ne {} && $branch ne $previous_branch
        && [lindex $branch 1] == [lindex $previous_branch 1]} {
      lassign [centre $inst] x y
      set latch [new_cell sg13g2_dllrq_1 scan_lockup_$lockups $x $y]
      set tie [new_cell sg13g2_tiehi scan_lockup_tie_$lockups $x $y]
      set tie_net [new_net scan_lockup_high_$lockups]
      set latch_net [new_net scan_lockup_out_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    $scan_data disconnect
    $scan_enable disconnect
    $scan_data connect $previous_net
    $scan_enable connect $scan_en
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net scan_q_[$inst getId]]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_branch $branch
    set previous_clock $clock
  }

  # The chain leaves on raster_d[i] in test mode.
  set pad_input [[$block findInst u_pad_raster_d_$i] findITerm c2p]
  set function_net [$pad_input getNet]
  lassign [centre [$block findInst u_pad_raster_d_$i]] x y
  set core [$block getCoreArea]
  set mux [new_cell sg13g2_mux2_1 scan_out_mux_$i $x [$core yMin]]
  set out_net [new_net scan_out_$i]
  $pad_input disconnect
  [$mux findITerm A0] connect $function_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $out_net
  $pad_input connect $out_net
  puts "scan chain $i: [llength [lindex $chains $i]] flops"
}
puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
global_connect
