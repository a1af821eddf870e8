# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# SUPPLIES
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is checked from the pads to
# the macros and the rails, and each cell's supply pins by their nets above.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# CONSTRAINTS
puts "CHECK CONSTRAINTS $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# An asynchronous input keeps only its maximum delay, so an endpoint counts as constrained when a
# setup or maximum delay check reaches it. A generated clock's own output port has no delay.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set problems 0
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  set objects [lrange $error 1 end]
  if {[string match *unconstrained* [lindex $error 0]]} {
    set objects [lmap name $objects {
      if {$name in $clock_sources} continue
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
      set name
    }]
  }
  if {[llength $objects]} {
    puts "CHECK FAIL [lindex $error 0] [lrange $objects 0 9]"
    incr problems
  }
}
puts "CHECK END"
if {$unconnected || $problems} {
  error "$unconnected unconnected supply pins, $problems constraint problems"
}
