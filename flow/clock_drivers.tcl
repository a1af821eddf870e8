# CLOCK DRIVERS
# Shared by the tree step (flow/clock_wires.tcl, flow/post_cts.tcl) and the route repair rounds
# (flow/repair_steps.tcl).
proc wire_pin {iterm} {
  sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock nets: those that reach a register's, lockup latch's, gate's or SRAM's clock pin, driven by
# a clock buffer or a gate.
proc clock_net_dict {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {CLK GATE_N A_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# DRIVERS OF SLOW CLOCK PINS
# A clock net whose driver is too small for its wire still reaches its sinks slowly. Each buffer
# of a clock net that reaches any of its sinks (registers, latches, gates, SRAM clocks and the
# tree's own buffers) slower than 0.18 ns at the slow corner is swapped for the next size up
# (sg13g2_buf_16 at most). The limit is 0.15 ns at the typical corner, and the placement estimate read about half
# the pins over it that sign-off found on power-1's routed database, so the bar has margin.
# post_cts.tcl calls it on placement estimates after the gates are balanced, whose moves lengthen
# some clock wires. The estimates read the routed clock wires low: on release-12's first detailed
# route sign-off found 30 register clock pins over 150 ps at the typical corner (237 ps at worst),
# which read 0.24 ns and more at the slow corner on the extracted parasitics, and which the tree
# step had left as they were. Each route repair round therefore calls it again on its extracted
# parasitics, and the round legalizes and reroutes the resized cells with its own.
# refresh is the script that gives the timer its parasitics (placement estimates in the tree step,
# the round's extraction in a repair round); it runs first and again after the swaps, which leave
# the parasitics of the swapped cells' nets inconsistent (EST-0104) until then. With repeat 0 only
# the drivers are swapped.
proc upsize_slow_clock_drivers {refresh tag repeat} {
  uplevel #0 $refresh
  set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set slow_drivers [dict create]
  dict for {name net} [clock_net_dict] {
    set driver [[$net getFirstOutput] getInst]
    if {![dict exists $next_size [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [wire_pin $iterm] slew_max_rise] > 0.18} {
        dict set slow_drivers [$driver getName] $driver
        break
      }
    }
  }
  dict for {name driver} $slow_drivers {
    set size [dict get $next_size [[$driver getMaster] getName]]
    $driver swapMaster [[ord::get_db] findMaster $size]
    puts "clock_drivers: $name now $size"
  }
  puts "clock_drivers: [dict size $slow_drivers] clock drivers upsized"

  # REPEATERS
  # Where the wire itself is too long, a larger driver is not enough: on release-12's first
  # detailed route, with every driver upsized once, 16 clock pins stayed over 150 ps at the
  # typical corner, the worst behind an sg13g2_buf_16 with one register at the end of its wire.
  # The sinks of a net that are still slower than the bar get an sg13g2_buf_8 half way between
  # the driver and their centre.
  if {!$repeat} {
    return
  }
  uplevel #0 $refresh
  set repeaters 0
  dict for {name net} [clock_net_dict] {
    set slow {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
        continue
      }
      if {[get_property [wire_pin $iterm] slew_max_rise] > 0.18} {
        lappend slow $iterm
      }
    }
    if {![llength $slow]} {
      continue
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 4000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 4000.0}]
    foreach iterm $slow {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 4000.0 / [llength $slow]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 4000.0 / [llength $slow]}]
    }
    insert_buffer -load_pins [lmap iterm $slow {wire_pin $iterm}] -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name clkbuf_repeat_${tag}_$repeaters -net_name clknet_repeat_${tag}_$repeaters
    puts "clock_drivers: $name, [llength $slow] slow sinks behind a repeater"
    incr repeaters
  }
  puts "clock_drivers: $repeaters clock repeaters added"
}

