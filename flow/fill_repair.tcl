# A second repair round on the repaired database before the filler. The first round's reroute is
# only estimated from global routes, and closure-1 lost 0.5 ns of setup to it (runs/flow_closure2.rst).
set ::repair_source $::env(RESULTS_DIR)/5_2_route.odb
set ::repair_stem fill_repair

# SRAM INPUT BUFFERS IN REPAIR_DESIGN
# The first round leaves its SRAM input buffers dont_touch, so that timing repair cannot remove
# them, and repair_design stops on a net that needs a buffer ahead of such a load (release-7:
# RSZ-3006, load pin route_repair_macro_in_extracted_2/A is dont_touch). In this round the flag
# is lifted from those buffers for repair_design alone and set again after it, whatever its result.
rename repair_design ::fill_repair_design_command
proc repair_design {args} {
  set lifted {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match *_macro_in_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend lifted $inst
    }
  }
  puts "fill_repair: dont_touch lifted from [llength $lifted] SRAM input buffers for repair_design"
  set status [catch {uplevel 1 [list ::fill_repair_design_command {*}$args]} result options]
  foreach inst $lifted {
    $inst setDoNotTouch 1
  }
  puts "fill_repair: dont_touch set again on [llength $lifted] SRAM input buffers"
  return -options $options $result
}

source flow/repair_steps.tcl
