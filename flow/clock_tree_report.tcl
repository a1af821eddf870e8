# LOAD
# One corner a session, as sign-off does, so that every latency is that corner's own.
set corner $::env(TREE_CORNER)
define_corners $corner
foreach lib $::env(TREE_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc fail {message} {
  puts "TREE FAIL $message"
  exit 1
}

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc carries {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_property $found name] eq $clock} {
      return 1
    }
  }
  return 0
}

# TREE WALK
# Every cell whose output carries the clock is a tree cell, and every register or macro clock pin
# is a sink. A buffer or inverter whose output drives nothing is the tree builder's dummy load.
proc walk {net clock depth inverted} {
  global cells sinks others visited seen
  if {[info exists visited([$net getId])]} {
    return
  }
  set visited([$net getId]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [sta_pin $iterm]
    if {$pin eq "NULL"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      if {![info exists seen($pin)]} {
        set seen($pin) 1
        lappend sinks($kind) [list $pin $depth $inverted]
      }
      continue
    }
    set outputs {}
    set driving 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set driving 1
        set out_pin [sta_pin $out]
        if {$out_pin ne "NULL" && [carries $out_pin $clock]} {
          lappend outputs [$out getNet]
        }
      }
    }
    if {$outputs ne {}} {
      incr cells($master)
      set flip [string match sg13g2_inv_* $master]
      set level [expr {[[$inst getMaster] isPad] ? $depth : $depth + 1}]
      foreach out_net $outputs {
        walk $out_net $clock $level [expr {$inverted ^ $flip}]
      }
    } elseif {!$driving && [string match sg13g2_*_* $master]} {
      incr cells($master)
    } else {
      incr others
    }
  }
}

proc stats {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# PORT REGISTERS
# Registers that launch to an output or capture from a data input, whose spread about their clock's
# mean the sign-off's port skew limit holds.
set port_inputs [get_ports -quiet {link_d* link_valid spi_mosi spi_cs_n}]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  set port_register([get_full_name $cell]) 1
}

# REPORT
set names [expr {[info exists ::env(TREE_CLOCKS)] ? $::env(TREE_CLOCKS) : "core_clk link_clk spi_clk"}]
puts "TREE database $::env(TREE_ODB)"
puts "TREE corner $corner, constraints $::env(TREE_SDC)"
foreach name $names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "$name: no such clock in $::env(TREE_SDC)"
  }
  set period [get_property $clock period]
  set source [lindex [get_property $clock sources] 0]
  set bterm [[ord::get_db_block] findBTerm [get_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "$name: source [get_name $source] is not a connected port"
  }

  array unset cells
  array set cells {}
  array unset sinks
  array unset visited
  array unset seen
  array unset means
  array set sinks {register {} macro {}}
  set others 0
  walk [$bterm getNet] $name 0 0

  set tree_cells 0
  set buffers 0
  foreach master [array names cells] {
    if {![string match sg13g2_IOPad* $master]} {
      incr tree_cells $cells($master)
    }
    if {[string match sg13g2_buf_* $master]} {
      incr buffers $cells($master)
    }
  }
  if {[llength $sinks(register)] == 0} {
    fail "$name: no register clock pin is reached from [get_name $source]"
  }
  if {$buffers == 0} {
    fail "$name: no tree buffer between [get_name $source] and its [llength $sinks(register)] registers"
  }

  puts ""
  puts "TREE $name: $tree_cells cells, [llength $sinks(register)] registers, [llength $sinks(macro)] macros,\
    $others other loads"
  foreach master [lsort [array names cells]] {
    puts [format "TREE %-10s cell %-20s %6d" $name $master $cells($master)]
  }

  # Latency is the late arrival of the active edge less the edge's own time, so a falling-edge
  # register behind its local inverter counts from the falling source edge.
  set worst_slew 0.0
  foreach kind {register macro} {
    if {[llength $sinks($kind)] == 0} {
      continue
    }
    set depths {}
    set latencies {}
    set port_latencies {}
    set first {}
    set last {}
    foreach sink $sinks($kind) {
      lassign $sink pin depth inverted
      lappend depths $depth
      set edge [expr {$inverted ? $period / 2.0 : 0.0}]
      set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
      lappend latencies $latency
      if {[info exists port_register([get_full_name [get_cells -of_objects $pin]])]} {
        lappend port_latencies $latency
      }
      if {$first eq {} || $latency < [lindex $first 0]} {
        set first [list $latency [get_full_name $pin]]
      }
      if {$last eq {} || $latency > [lindex $last 0]} {
        set last [list $latency [get_full_name $pin]]
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
    }
    set depths [lsort -integer $depths]
    lassign [stats $latencies] low mean high
    set means($kind) $mean
    puts [format "TREE %-10s %-8s levels %2d to %2d, insertion %.3f / %.3f / %.3f ns (min/mean/max), skew %.3f ns" \
      $name $kind [lindex $depths 0] [lindex $depths end] $low $mean $high [expr {$high - $low}]]
    puts [format "TREE %-10s %-8s earliest %s, latest %s" $name $kind [lindex $first 1] [lindex $last 1]]
    if {$port_latencies ne {}} {
      lassign [stats $port_latencies] port_low port_mean port_high
      puts [format "TREE %-10s %-8s %d on ports, %.3f to %+.3f ns about the mean" $name $kind \
        [llength $port_latencies] [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
    }
  }
  if {[llength $sinks(macro)] > 0} {
    puts [format "TREE %-10s macro lead over registers %.3f ns (means)" $name \
      [expr {$means(register) - $means(macro)}]]
  }
  puts [format "TREE %-10s worst clock pin slew %.3f ns" $name $worst_slew]
}

# SLACK
puts ""
puts "TREE slack at $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3

# CLOCK POWER
# Data held still and every clock toggling isolates the tree, the clock pins and the macros' clock
# inputs.
if {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER)} {
  set_power_activity -input -activity 0.0
  puts ""
  report_power
}
