# LONG CLOCK WIRES
# With most registers behind gates, the free trees and the gates' subtrees have few sinks spread
# over the die, and the tree builder left clock nets with a sink a millimetre from its driver: a
# lockup latch on the writeback drain gate's net 1,350 um away, a spare flop and three leaf
# buffers 1,000 um from a trunk buffer of core_clk_regs, a link reset synchronizer 940 um from its
# leaf. The long wire loads the driver and slows every sink of the net, and power-1's sign-off
# found 152 register clock pins over the 150 ps slew limit at the typical corner (340 ps at
# worst). Each clock net's end sinks over 300 um from their driver are grouped within 150 um of
# one another, and each group gets an sg13g2_buf_4 at its centre, with a second one half way back
# to the driver where the group lies over 600 um away. End sinks are registers, latches, gates and
# inverters: not the tree's own buffers, so that no subtree is delayed, nor the SRAMs, whose lead
# the hold budget sets. It runs before the gates are balanced, which then see the buffered sinks.
source flow/clock_drivers.tcl


proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set clock_nets [clock_net_dict]
set groups 0
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  set origin [centre_of $driver]
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
      continue
    }
    if {[distance [centre_of $iterm] $origin] > 300.0} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    # The farthest sink starts a group, which takes every far sink within 150 um of it.
    set farthest [lindex [lsort -real -decreasing -index 0 [lmap iterm $far {
      list [distance [centre_of $iterm] $origin] $iterm
    }]] 0 1]
    set seed [centre_of $farthest]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance [centre_of $iterm] $seed] <= 150.0} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [centre_of $iterm] ix iy
      set x [expr {$x + $ix / [llength $group]}]
      set y [expr {$y + $iy / [llength $group]}]
    }
    set buffer clkbuf_wire_$groups
    insert_buffer -load_pins [lmap iterm $group {wire_pin $iterm}] -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name $buffer -net_name clknet_wire_$groups
    set span [distance [list $x $y] $origin]
    if {$span > 600.0} {
      # insert_buffer may number the name that it is given, so the new buffer is found by its load.
      set added [[[[lindex $group 0] getNet] getFirstOutput] getInst]
      set half [list [expr {([lindex $origin 0] + $x) / 2.0}] [expr {([lindex $origin 1] + $y) / 2.0}]]
      insert_buffer -load_pins [wire_pin [$added findITerm A]] -buffer_cell sg13g2_buf_4 \
        -location $half -buffer_name ${buffer}_half -net_name clknet_wire_${groups}_half
    }
    puts "clock_wires: $name, [llength $group] sinks [format %.0f $span] um away, buffered"
    incr groups
  }
}
puts "clock_wires: $groups groups of far sinks buffered"

