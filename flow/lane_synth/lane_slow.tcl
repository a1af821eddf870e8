set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty
read_verilog build/lane_synth/blend_lane.v
link_design blend_lane

# CORE CLOCK
create_clock -name core_clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LANE PORTS
# The bank read registers sit at the macro pins, so their data arrives 1.5 ns late
# after the run across the channel. The issue fields leave the blender's E0
# decision late in its cycle, and the probe answers go back into that decision.
set_driving_cell -lib_cell sg13g2_buf_2 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 1.5 -clock core_clk [get_ports bank_rdata*]
set_input_delay 3.0 -clock core_clk [get_ports issue_*]
set_input_delay 1.0 -clock core_clk [get_ports probe_tag*]
set_input_delay 0.5 -clock core_clk [get_ports {rst_n pipe_clear}]
set_output_delay 3.0 -clock core_clk [get_ports {probe_near probe_far}]
set_output_delay 3.0 -clock core_clk [get_ports transport_*]
set_load 0.02 [all_outputs]

report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_checks -path_delay max -digits 3 -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST SLACK BY STAGE
# Registers are told apart by the net on their Q pin. Entry 0 of the history
# (bits 0 to 47 and its tag bits 0 to 10) is the E5 result register.
set stages [dict create]
foreach reg [get_cells -filter "ref_name == sg13g2_dfrbpq_1"] {
  set reg_name [get_full_name $reg]
  set net [get_full_name [get_nets -of_objects [get_pins $reg_name/Q]]]
  set bit 0
  regexp {^([a-z0-9_]+)(?:\[(\d+)\])?} $net -> base bit
  switch -glob $base {
    stage_* { set stage "E0-E2 issue" }
    e3_* { set stage "E3 operand" }
    e4_* { set stage "E4 product" }
    history_data { set stage [expr {$bit < 48 ? "E5 result" : "history"}] }
    history_tag { set stage [expr {$bit < 11 ? "E5 result" : "history"}] }
    history_* { set stage "E5 result" }
    default { set stage "other" }
  }
  set slack [get_property [get_pins $reg_name/D] slack_max]
  if {![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 0]} {
    dict set stages $stage [list $slack $net]
  }
}
foreach stage [lsort [dict keys $stages]] {
  lassign [dict get $stages $stage] slack net
  puts [format "stage %-12s worst slack %7.3f ns at %s" $stage $slack $net]
}
puts [format "probe outputs worst slack %7.3f ns" [get_property [get_ports probe_far] slack_max]]
