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
# Asynchronous inputs carry a maximum delay in place of an input delay, so that check is left out.
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
puts "CHECK END"
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
