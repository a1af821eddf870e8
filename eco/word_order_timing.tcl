set label $::env(ECO_TIMING_LABEL)
set min_slack $::env(ECO_MIN_SLACK_NS)
set failures 0

proc fail {message} {
  puts "ECO FAIL $message"
  incr ::failures
}

# LOAD
# Functional mode at the slow corner alone, as sign-off times it, on the flow's own extraction.
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(ECO_TIMING_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(ECO_TIMING_SPEF)
set_propagated_clock [all_clocks]

# REGISTER
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_spi_regs.word_order$*} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] != 1} {
  puts "ECO FAIL [llength $names] registers match u_core.u_spi_regs.word_order"
  exit 1
}
set register [lindex $names 0]

# SLACK
# D paths end at the register and Q paths start at it. After the ECO each runs through a spare
# inverter. Every path group counts, so the SPI request's own max-delay path is judged as well.
foreach {side delay check} {D max setup D min hold Q max setup Q min hold} {
  if {$side eq "D"} {
    set path_ends [find_timing_paths -to [get_pins $register/D] -path_delay $delay -group_path_count 1]
  } else {
    set path_ends [find_timing_paths -from [get_cells $register] -path_delay $delay -group_path_count 1]
  }
  if {[llength $path_ends] == 0} {
    fail "$label: no $check path on the $side side of $register"
    continue
  }
  set worst [lindex $path_ends 0]
  foreach path_end $path_ends {
    if {[get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  set slack [get_property $worst slack]
  puts "timing: $label $side $check slack [format %.3f $slack] ns,\
    [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  if {$slack < $min_slack} {
    fail "$label: $side $check slack [format %.3f $slack] ns is below [format %.3f $min_slack] ns"
  }
}

# PATHS
report_checks -to [get_pins $register/D] -path_delay max -fields {cap slew fanout} -digits 3
report_checks -from [get_cells $register] -path_delay max -fields {cap slew fanout} -digits 3
report_checks -to [get_pins $register/D] -path_delay min -digits 3
report_checks -from [get_cells $register] -path_delay min -digits 3

puts "ECO [expr {$failures == 0 ? "PASS" : "FAIL"}] timing of $register in $label"
exit [expr {$failures != 0}]
