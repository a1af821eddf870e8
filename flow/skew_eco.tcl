# SETUP SKEW ECO
# The last step on the routed database before the finish. Each repair round judges the nets that
# it changes on placement estimates and loses part of its gain when they are rerouted: release-9's
# rounds read +0.03, +0.08 and +0.10 ns on estimates and -0.13, -0.03 and -0.02 ns on the
# extraction that followed each. A clock stage moves only the capture clock, on two short nets
# near the register, so its effect survives the reroute. Setup endpoints below skew_eco_target at
# the slow corner in the main mode get one more stage of useful skew on their own clock pin, where
# every mode leaves room for it:
#   - hold at every data input of the register, at the fast corner, in every mode, keeps
#     skew_eco_hold_need after the stage;
#   - the register's own outgoing paths keep skew_eco_target after the stage, at the slow corner
#     in every mode;
#   - the clock pin stays inside the port skew budget (1.5 ns above the mean of the registers'
#     clock arrivals, with skew_eco_port_margin) at the slow corner in every mode. Sign-off holds
#     that budget in shift mode, where every register is on a port path; here it binds in every
#     mode. This session's arrivals run above sign-off's: release-7's repair session read
#     history_data[19] 1.81 ns above the mean where sign-off read 1.69 ns.
# The step runs in sessions: one a mode that reads the database and the extracted parasitics and
# writes its figures, then one that decides, inserts the stages, legalizes and reroutes.
#
# Environment: SKEW_ECO_ROLE (extract, mode or edit), SKEW_ECO_DIR (the step's work folder),
# SKEW_ECO_ODB (the routed database), SKEW_ECO_MODES, SLOW_LIBS and FAST_LIBS, and for a mode
# session SKEW_ECO_MODE, SKEW_ECO_CORNER and SKEW_ECO_SDC.

set skew_eco_buffer sg13g2_buf_4
set skew_eco_target 0.05
set skew_eco_stage_slow 0.14
set skew_eco_stage_fast 0.07
set skew_eco_hold_need 0.05
set skew_eco_port_limit 1.5
set skew_eco_port_margin 0.2
set skew_eco_candidates_max 50

set dir $::env(SKEW_ECO_DIR)
set role $::env(SKEW_ECO_ROLE)

proc skew_eco_fail {message} {
  puts "skew_eco: ERROR $message"
  exit 1
}

# EXTRACTION
# As in the repair rounds: OpenRCX with the platform's rules, 12% above nominal for the slow
# corner and 12% below for the fast one.
if {$role eq "extract"} {
  read_db $::env(SKEW_ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $dir/slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $dir/fast.spef
  exit 0
}

# One corner a session, as sign-off times them: with both loaded, the generated raster clock
# mixes their latencies.
proc skew_eco_load {corner} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_db $::env(SKEW_ECO_ODB)
  set ::clock_tree_built 1
}

proc skew_eco_worst {paths} {
  if {[llength $paths] == 0} {
    return 1.0e9
  }
  return [get_property [lindex $paths 0] slack]
}

# MODE FIGURES
# One session a mode and corner. The main mode at the slow corner lists the candidates; at the
# slow corner each mode gives every candidate's clock arrival and worst outgoing setup slack, and
# at the fast corner its worst hold slack over its data inputs.
if {$role eq "mode"} {
  set mode $::env(SKEW_ECO_MODE)
  set corner $::env(SKEW_ECO_CORNER)
  skew_eco_load $corner
  read_sdc $::env(SKEW_ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef $dir/$corner.spef
  puts "skew_eco: $mode, $corner corner"
  report_worst_slack -max
  report_worst_slack -min

  if {$mode eq "func" && $corner eq "slow"} {
    set channel [open $dir/candidates.txt w]
    foreach path [find_timing_paths -path_delay max -group_path_count $skew_eco_candidates_max \
                    -endpoint_path_count 1 -slack_max $skew_eco_target -sort_by_slack] {
      set pin [get_property $path endpoint]
      set cell [get_cells -quiet -of_objects $pin]
      # Standard-cell registers only: an SRAM's clock stays on its own tree.
      if {$cell eq "" || ![string match sg13g2_* [get_property $cell ref_name]]
          || [llength [get_pins -of_objects $cell -filter "is_clock==1"]] != 1} continue
      puts $channel "[get_full_name $cell]\t[get_property $path slack]"
    }
    close $channel
  }
  if {![file exists $dir/candidates.txt]} {
    skew_eco_fail "$mode: no candidate list; the main mode at the slow corner runs first"
  }

  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [all_clocks]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1.0e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    skew_eco_fail "$mode: no register clock pin has an arrival"
  }
  set mean [expr {$sum / $count}]

  set input [open $dir/candidates.txt]
  set output [open $dir/mode_${mode}_$corner.txt w]
  puts $output "mean\t$mean\t$count"
  foreach line [split [string trim [read $input]] \n] {
    if {$line eq ""} continue
    set name [lindex [split $line \t] 0]
    set cell [get_cells $name]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} {
      skew_eco_fail "$name has [llength $clock_pin] clock pins"
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$corner eq "fast"} {
      set figure 1.0e9
      foreach pin [get_pins -of_objects $cell -filter "direction==input&&is_clock==0"] {
        set slack [skew_eco_worst [find_timing_paths -to $pin -path_delay min -group_path_count 1]]
        set figure [expr {min($figure, $slack)}]
      }
    } else {
      set figure [skew_eco_worst [find_timing_paths -from $cell -path_delay max -group_path_count 1]]
    }
    puts $output "$name\t$arrival\t$figure\t[get_full_name $clock_pin]"
  }
  close $input
  close $output
  exit 0
}

if {$role ne "edit"} {
  skew_eco_fail "unknown role $role"
}

# DECISION
set modes $::env(SKEW_ECO_MODES)
set figures [dict create]
foreach mode $modes {
  foreach corner {slow fast} {
    set file $dir/mode_${mode}_$corner.txt
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    lassign [split [lindex $lines 0] \t] word mean count
    if {$word ne "mean"} {
      skew_eco_fail "$file does not start with the mean"
    }
    dict set figures $mode $corner mean $mean
    foreach line [lrange $lines 1 end] {
      lassign [split $line \t] name arrival figure clock_pin
      dict set figures $mode $corner $name [list $arrival $figure $clock_pin]
    }
  }
}
set chosen {}
set channel [open $dir/candidates.txt]
set candidates [split [string trim [read $channel]] \n]
close $channel
foreach line $candidates {
  if {$line eq ""} continue
  lassign [split $line \t] name slack
  set reasons {}
  foreach mode $modes {
    foreach corner {slow fast} {
      if {![dict exists $figures $mode $corner $name]} {
        skew_eco_fail "$mode at the $corner corner has no figures for $name"
      }
    }
    lassign [dict get $figures $mode slow $name] arrival outgoing clock_pin
    lassign [dict get $figures $mode fast $name] fast_arrival hold
    set limit [expr {[dict get $figures $mode slow mean] + $skew_eco_port_limit - $skew_eco_port_margin}]
    if {$arrival + $skew_eco_stage_slow > $limit} {
      lappend reasons "$mode port budget ([format %.3f $arrival] + $skew_eco_stage_slow above [format %.3f $limit])"
    }
    if {$hold - $skew_eco_stage_fast < $skew_eco_hold_need} {
      lappend reasons "$mode hold [format %.3f $hold]"
    }
    if {$outgoing - $skew_eco_stage_slow < $skew_eco_target} {
      lappend reasons "$mode outgoing setup [format %.3f $outgoing]"
    }
  }
  if {[llength $reasons]} {
    puts "skew_eco: $name at [format %.3f $slack] ns left alone: [join $reasons {; }]"
  } else {
    puts "skew_eco: $name at [format %.3f $slack] ns gets one stage"
    lappend chosen [list $name $clock_pin]
  }
}

if {[llength $chosen] == 0} {
  file copy -force $::env(SKEW_ECO_ODB) $dir/skewed.odb
  puts "skew_eco: no clock stage inserted, the database is unchanged"
  exit 0
}

# EDIT
# The flow's own loader gives the session the platform's layers and routing settings. The filler
# goes before the edit and comes back after it; decap cells are FIRM and stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SKEW_ECO_ODB)] 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "skew_eco: $fillers filler cells removed"
foreach inst [$block getInsts] {
  set ::before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# As in the metal-only ECO (eco/word_order.tcl): a new router session flags the clock tree's
# non-default spacing against rails and neighbours on wires routed under it and does not clear
# it, so the rule is lifted for the route and set again after it. On release-9's database a full
# global route followed by the detailed route stayed at 358 to 359 violations for three
# iterations. The global route is incremental around the edit.
set clock_rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set clock_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "skew_eco: clock rules lifted from [dict size $clock_rules] nets"
source flow/fastroute.tcl
source flow/grt_capacity.tcl
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set changed {}
set index 0
foreach pick $chosen {
  lassign $pick name clock_pin
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set location [$inst getLocation]
  set net [get_nets -of_objects [get_pins $clock_pin]]
  lappend changed [get_full_name $net]
  insert_buffer -net [get_full_name $net] -load_pins [get_pins $clock_pin] -buffer_cell $skew_eco_buffer \
    -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
    -buffer_name skew_eco_${index}_buf -net_name skew_eco_${index}_net
  lappend changed [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
  incr index
}
puts "skew_eco: [llength $chosen] clock stages inserted"

# Cells that were there before are locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists ::before_inst([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    skew_eco_fail "net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "skew_eco: [llength [lsort -unique $changed]] nets rerouted"
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
set route_args [list -output_drc $dir/drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $dir/antennas.log
if {![design_is_routed]} {
  skew_eco_fail "unrouted nets remain"
}
dict for {name rule} $clock_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# The filler comes back after the route, as in the flow's own fill step, so that antenna repair
# still finds room for its diodes (on release-9 the first try placed the filler before the route,
# and repair_antennas then stopped with DPL-0036 on one net).
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::before_inst($name)] && [lindex $::before_inst($name) 1] ne [$inst getLocation]} {
    incr moved
    puts "skew_eco: $name moved"
  }
}
if {$moved} {
  skew_eco_fail "$moved cells other than the new buffers and the filler moved"
}

write_db $dir/skewed.odb
puts "skew_eco: wrote $dir/skewed.odb"
