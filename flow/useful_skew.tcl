# USEFUL SKEW
# Setup endpoints that sizing cannot reach get a later clock where the register's own paths can
# give the time. Their clock pins move off the leaf net onto a short chain of buffers, one per
# skew_step of the deficit, placed at the pins' centre. Registers whose outgoing paths would lose
# the margin are left alone. Hold at their inputs is left to the hold repair that follows, since
# the short paths into these registers have setup slack to spare.
set skew_buffer sg13g2_buf_4
set skew_step 0.12
set skew_margin 0.10
set skew_stages_max 10

# PORT SKEW BUDGET
# signoff holds each port register's clock arrival within 1.5 ns of the mean (clocks, port_skew).
# Release-7 delayed history_data[19] by 10 stages, and its sign-off read that clock pin 1.689 ns
# above the mean in shift mode at the slow corner (4.845 against 3.157 ns). Each register's stages
# are capped so that its clock arrival in this session, plus skew_stage_slow a stage, stays
# skew_port_margin inside the limit. The stage delay was first taken as 0.18 ns from release-7,
# where 10 stages put the pin 1.8 ns above the mean, but that figure holds the leaf's own offset
# too. Release-8's first round gave history_data[19] four stages at 3.769 ns, and the shift
# constraints on its next extraction read that pin at 4.320 ns: 0.138 ns a stage. The margin
# covers the gap between this session's arrivals and sign-off's.
set skew_port_limit 1.5
set skew_port_margin 0.25
set skew_stage_slow 0.14

proc skew_worst {paths} {
  if {[llength $paths] == 0} {
    return 1.0e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Each search frees the paths of the one before, so the endpoints are copied out first.
set skew_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max 0.0 -sort_by_slack] {
  lappend skew_endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set skew_arrival_sum 0.0
set skew_arrival_count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1.0e6} continue
  set skew_arrival_sum [expr {$skew_arrival_sum + $arrival}]
  incr skew_arrival_count
}
if {$skew_arrival_count == 0} {
  error "useful_skew: no register clock pin has an arrival"
}
set skew_arrival_mean [expr {$skew_arrival_sum / $skew_arrival_count}]
set skew_arrival_limit [expr {$skew_arrival_mean + $skew_port_limit - $skew_port_margin}]
puts "useful_skew: register clock arrival mean [format %.3f $skew_arrival_mean] ns over\
  $skew_arrival_count pins, stages capped below [format %.3f $skew_arrival_limit] ns"

set skew_groups [dict create]
foreach endpoint $skew_endpoints {
  lassign $endpoint data_name slack
  set data_pin [get_pins $data_name]
  set register [get_cells -of_objects $data_pin]
  set register_name [get_full_name $register]
  if {$data_name ne "$register_name/D"} {
    continue
  }
  set clock_pin [get_pins -quiet $register_name/CLK]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set deficit [expr {$skew_margin - $slack}]
  set stages [expr {int(ceil($deficit / $skew_step))}]
  if {$stages > $skew_stages_max} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set room [expr {int(floor(($skew_arrival_limit - $arrival) / $skew_stage_slow))}]
  if {$room < $stages} {
    puts "useful_skew: $register_name at [format %.3f $arrival] ns takes $room of $stages stages\
      within the port skew budget"
    set stages $room
  }
  if {$stages <= 0} {
    continue
  }
  set delay [expr {$stages * $skew_step}]
  set outgoing [skew_worst [find_timing_paths -from $register -path_delay max -group_path_count 1]]
  if {$outgoing < $delay + $skew_margin} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict set skew_groups [list $leaf $stages] $register_name [get_full_name $clock_pin]
}

set skew_index 0
set units [[ord::get_db_block] getDbUnitsPerMicron]
dict for {key members} $skew_groups {
  lassign $key leaf stages
  set pins [dict values $members]
  set x 0.0
  set y 0.0
  foreach name [dict keys $members] {
    set location [[sta::sta_to_db_inst [get_cells $name]] getLocation]
    set x [expr {$x + [lindex $location 0] / double($units)}]
    set y [expr {$y + [lindex $location 1] / double($units)}]
  }
  set centre [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set net $leaf
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name ${::repair_stem}_skew_${skew_index}_$stage
    insert_buffer -net $net -load_pins $pins -buffer_cell $skew_buffer -location $centre \
      -buffer_name ${name}_buf -net_name ${name}_net
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  }
  puts "useful_skew: [llength $pins] clock pins on $leaf delayed by $stages stages ([join [dict keys $members] {, }])"
  incr skew_index
}
puts "useful_skew: $skew_index groups"
