set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1

# SRAM INPUT BUFFERS IN REPAIR_DESIGN AND HOLD REPAIR
# Each round leaves its SRAM input buffers dont_touch, so that timing repair cannot remove them,
# and a later round's repair_design stops on a net that needs a buffer ahead of such a load
# (release-7's fill round: RSZ-3006, load pin route_repair_macro_in_extracted_2/A is dont_touch).
# The hold repair stops the same way (power-1: RSZ-3009, insertBufferBeforeLoads: no loads
# specified, on the write enable ahead of u_lvl0_b1's A_WEN buffer). The flag is lifted from
# those buffers for repair_design and the hold repair alone, and set again after them, whatever
# their result.
proc without_macro_input_flags {command args} {
  set lifted {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match *_macro_in_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend lifted $inst
    }
  }
  puts "${::repair_stem}: dont_touch lifted from [llength $lifted] SRAM input buffers for $command"
  set status [catch {uplevel 1 [list $command {*}$args]} result options]
  foreach inst $lifted {
    $inst setDoNotTouch 1
  }
  puts "${::repair_stem}: dont_touch set again on [llength $lifted] SRAM input buffers"
  return -options $options $result
}

rename repair_design ::repair_design_command
proc repair_design {args} {
  without_macro_input_flags ::repair_design_command {*}$args
}

# MODE CONSTRAINTS
# OpenSTA keeps one set of constraints, so a mode is left by undoing what write_sdc shows of it.
# Deleting the clocks drops their delays, uncertainty and exceptions. Loads and drivers are the
# board's and alike in every mode. Every other written command has an undo below, and any command
# without one stops the stage, because it would leak into the next mode.
namespace eval ::mode_clear {
  proc exception {arguments} {
    lmap word $arguments {
      if {$word in {-start -end -ignore_clock_latency}} continue
      set word
    }
  }
  proc set_case_analysis {value objects} { ::unset_case_analysis $objects }
  proc set_disable_timing {args} { ::unset_disable_timing {*}$args }
  proc set_timing_derate {args} { ::unset_timing_derate }
  proc set_false_path {args} { ::unset_path_exceptions {*}[exception $args] }
  proc set_multicycle_path {args} { ::unset_path_exceptions {*}[exception [lrange $args 0 end-1]] }
  proc set_max_delay {args} { ::unset_path_exceptions -setup {*}[exception [lrange $args 0 end-1]] }
  proc set_min_delay {args} { ::unset_path_exceptions -hold {*}[exception [lrange $args 0 end-1]] }
  # OpenSTA cannot remove a design slew limit. A limit of 1000 ns never binds, so Liberty's
  # limits decide again.
  proc set_max_transition {value objects} { ::set_max_transition 1000 $objects }
}

proc written_commands {} {
  set file $::env(OBJECTS_DIR)/${::repair_stem}_cleared.sdc
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  lmap line [split $text \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set line
  }
}

proc clear_constraints {} {
  delete_generated_clock -all
  delete_clock -all
  foreach command [written_commands] {
    set name [lindex [split $command] 0]
    if {$name in {current_design set_load set_driving_cell}} {
      continue
    }
    if {[info procs ::mode_clear::$name] eq ""} {
      error "${::repair_stem}: $name cannot be cleared between modes"
    }
    namespace eval ::mode_clear $command
  }
  foreach command [written_commands] {
    set words [split $command]
    set name [lindex $words 0]
    if {$name ni {current_design set_load set_driving_cell set_max_transition}
        || ($name eq "set_max_transition" && [lindex $words 1] != 1000)} {
      error "${::repair_stem}: $name is left after clearing the constraints"
    }
  }
}

proc read_mode {sdc} {
  clear_constraints
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # With both corners in one session the latency of the generated raster_clk mixes them, so the
  # raster outputs show hold misses of several ns that neither corner has. They are left out
  # here, as in the flow constraints, and sign-off times them one corner at a time.
  if {[llength [get_clocks -quiet raster_clk]]} {
    set raster_outputs [get_ports {raster_d[*] raster_valid}]
    set_false_path -to $raster_outputs
  }
}

# Every sign-off mode is read and cleared once before anything changes, so that constraints the
# clear cannot undo stop the stage here rather than after the repair.
set mode_sdcs $::env(REPAIR_MODE_SDCS)
foreach sdc $mode_sdcs {
  read_mode $sdc
}
read_mode $::env(FIREBUG_SDC)

# SNAPSHOT
# Placement and connections before repair decide which cells stay locked and which nets are
# rerouted.
foreach inst [$block getInsts] {
  set ::before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

foreach net [$block getNets] {
  set ::before_net([$net getName]) [net_pins $net]
}

# CLOCK LEAVES
# Port registers get leaves of their own, and clock buffers over the fanout limit are split. The
# latencies are compared on placement estimates, which OpenROAD cannot mix with the extracted
# parasitics in one repair (EST-0104, inconsistent parasitics state), so the leaves come ahead of
# the extraction and every timing repair of the round sees them. In closure-2 they came after the
# hold repair and left 10 endpoints at -0.065 ns behind the BIST flags' new leaves.
estimate_parasitics -placement
if {[catch {source flow/port_clocks.tcl} message options]} {
  puts [dict get $options -errorinfo]
  return -options $options $message
}

# SYNCHRONIZER SCAN ORDER
# The stitch orders flops by position, and can put a synchronizer's second stage ahead of its first
# (closure-1, u_link_hold_sync), so that the first stage's output also feeds the rest of the chain.
# The two stages swap places in the chain: the first takes the second's scan input, the second
# takes the first's output, and the chain continues from the second.
set swapped 0
foreach first [$block getInsts] {
  set name [string map {\\ {}} [$first getName]]
  if {![regexp {^(.*sync\w*)\[0\](.*)$} $name -> stem tail]} continue
  set second [$block findInst [string map {[ \\[ ] \\]} "$stem\[1\]$tail"]]
  if {$second eq "NULL" || [$first findITerm SCD] eq "NULL"} continue
  set first_out [[$first findITerm Q] getNet]
  set second_out [[$second findITerm Q] getNet]
  if {[[$first findITerm SCD] getNet] ne $second_out} continue
  set chain_in [[$second findITerm SCD] getNet]
  set onward [lmap iterm [$first_out getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $second} continue
    set iterm
  }]
  [$first findITerm SCD] disconnect
  [$first findITerm SCD] connect $chain_in
  [$second findITerm SCD] disconnect
  [$second findITerm SCD] connect $first_out
  foreach iterm $onward {
    $iterm disconnect
    $iterm connect $second_out
  }
  puts "${::repair_stem}: scan order of $stem$tail stages swapped"
  incr swapped
}
puts "${::repair_stem}: $swapped synchronizer stage pairs swapped in the scan chains"

# Nets that the leaves and the scan order changed lose their detailed wires here, so that the
# extraction below does not annotate them with wires that no longer reach their pins. They are
# estimated from placement, and rerouted with the rest.
set early_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[info exists ::before_net($name)] && $::before_net($name) eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr early_changed
  }
}
puts "${::repair_stem}: $early_changed wires of nets changed by the clock leaves and the scan order removed"
set ::repair_extract_source $::env(OBJECTS_DIR)/${::repair_stem}_leaves.odb
write_db $::repair_extract_source

# PARASITICS
# OpenRCX reorders the wires that it extracts, and the detailed router then rejects some of them
# (DRT-1010, non-orthogonal wire), so extraction runs in a session of its own on the database as
# the clock leaves left it. Sign-off reads maximum RC at the slow corner and minimum RC at the fast one, 12% each
# side of the rules' nominal capacitance, and the repair sees the same. Nets that repair changes
# are estimated from placement. The stored global routes miss the pins that antenna repair adds
# after them, so estimates from global routes stopped the second round (RSZ-0074).
set slow_spef $::env(OBJECTS_DIR)/${::repair_stem}_slow.spef
set fast_spef $::env(OBJECTS_DIR)/${::repair_stem}_fast.spef
set extraction $::env(OBJECTS_DIR)/${::repair_stem}_extract.tcl
set channel [open $extraction w]
puts $channel "read_db $::repair_extract_source
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Each adjust_rc scales the extracted values, not those of the call before.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $slow_spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $fast_spef"
close $channel
file delete $slow_spef $fast_spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit $extraction >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

report_worst_slack -max
report_worst_slack -min

# CLOCK DRIVERS ON EXTRACTED WIRES
# See flow/clock_drivers.tcl: clock buffers too small for their routed wires are swapped for the
# next size, and the round legalizes and reroutes them with its other changes.
source flow/clock_drivers.tcl
upsize_slow_clock_drivers "estimate_parasitics -placement
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef" ${::repair_stem} 1

# SLEW, CAPACITANCE AND FANOUT
# The flow constraints hold test_mode and bist_mode by case analysis, and repair skips constant
# nets, so the pads' nets reached the macros' A_BIST_EN at 7 ns. The case analysis is lifted for
# this repair alone.
unset_case_analysis [get_ports {test_mode bist_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
read_mode $::env(FIREBUG_SDC)

# BUFFERS BESIDE SRAM PINS
# A buffer goes 4 um outside the macro edge nearest the pin. Placed on the pin itself, it sat inside
# the macro's blockage, and the incremental global route stopped (GRT-0703).
proc beside_macro_pin {inst iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {4 * $units}]
  set edges [list \
    [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $step}]] \
    [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $step}]] \
    [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $step}] $y] \
    [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $step}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
  list [expr {$x / double($units)}] [expr {$y / double($units)}]
}

proc macro_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# MACRO OUTPUT LOAD
# repair_design judges the SRAM output nets on its own wire estimate, and let routed loads of 66 to
# 79 fF stand on pins that allow 64 (closure-1 and closure-2). Each SRAM output whose farthest
# load lies over 100 um away gets a buffer beside its pin, so that the pin drives a short wire.
set macro_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set macro_buffers 0
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set box [$load getBBox]
      set far [expr {max($far, abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]))}]
    }
    if {$far <= $macro_reach} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [beside_macro_pin $inst $iterm] -buffer_name ${::repair_stem}_macro_out_$macro_buffers
    incr macro_buffers
  }
}
puts "${::repair_stem}: $macro_buffers SRAM outputs buffered at the pin"

# MACRO INPUT SLEW
# Release-3 signed off with 0.833 ns at u_lvl1_b0's A_DIN[46] against the SRAM's 0.595 ns at the
# slow corner: a scan flop drove the pin and a 360 um branch to a repeater, and repair_design, with
# the extracted parasitics loaded, left it. Each SRAM input whose slew at the slowest corner of this
# session exceeds MACRO_INPUT_SLEW gets a buffer beside its pin that drives that pin alone. The
# buffer is kept from removal by the timing repairs that follow, which see its delay. The step runs
# on the extracted parasitics and again after the last repair, on the estimates of changed nets.
proc buffer_slow_macro_inputs {pass} {
  set budget $::env(MACRO_INPUT_SLEW)
  set count 0
  set worst 0
  foreach inst [macro_insts] {
    set sta_inst [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $budget} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name ${::repair_stem}_macro_in_${pass}_$count
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -location [beside_macro_pin $inst $iterm] \
        -buffer_name $name
      # With one load pin insert_buffer makes the name unique in its own way, so the buffer is found
      # as the pin's driver and renamed.
      set buffer NULL
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_2"} {
        error "${::repair_stem}: no buffer drives [get_full_name $pin] after insert_buffer"
      }
      puts "${::repair_stem}: insert_buffer named [$buffer getName]"
      $buffer rename $name
      # global_connect passes over a dont_touch cell, and a dont_touch cell's pins cannot be
      # connected: the supplies are tied here, before the flag (release-4's grid check found the 23
      # buffers of this step on no supply net).
      foreach supply [$buffer getITerms] {
        set type [[$supply getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set rail [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        if {$rail eq "NULL"} {
          error "${::repair_stem}: no $type net for $name"
        }
        $supply connect $rail
        $supply setSpecial
      }
      $buffer setDoNotTouch 1
      puts "${::repair_stem}: [get_full_name $pin] slew [format %.3f $slew] ns, buffered by $name"
      incr count
    }
  }
  puts "${::repair_stem}: $count SRAM inputs over [format %.3f $budget] ns buffered at the pin ($pass pass),\
    worst slew before [format %.3f $worst] ns"
}
buffer_slow_macro_inputs extracted

# USEFUL SKEW
# Endpoints that miss on the extracted parasitics get a later clock first, since the clock buffers
# sit beside the register and their delay does not rest on wire estimates. In closure-1 and -2 the
# nets that repair rerouted came out up to 0.5 ns slower than their estimates.
source flow/useful_skew.tcl
report_worst_slack -max

# REBUFFER CHAINS
# Setup repair strings chains of single-load rebuffer cells (24 buf_1 in series, 2.8 ns, from
# e4_colour_backdrop to history_data in the first round of closure-4). The chain's cells are
# inserted on one spot and legalized apart later, so the round judged that path at +0.30 ns and
# its extraction in the next round read -0.30 ns. Each chain member whose only load is another
# rebuffer cell is removed after every setup repair, and sizing alone repairs setup again.
proc remove_rebuffer_chains {setup_margin} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      [$iterm getInst] getName
    }]
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName]
    }
  }
  puts "${::repair_stem}: [llength $chained] chained rebuffer cells removed"
  # remove_buffers with no argument strips every buffer, the clock tree too.
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(ROUTE_REPAIR_TNS_END_PERCENT) \
      -skip_buffering -verbose
  }
  report_worst_slack -max
}

# SETUP
# The margin covers the spread between these estimates and sign-off's extraction.
set setup_margin 0.3
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(ROUTE_REPAIR_TNS_END_PERCENT) -verbose
report_worst_slack -max
remove_rebuffer_chains $setup_margin

# HOLD IN EVERY MODE
# The hold repair keeps the setup slack of the mode that it reads, so hold comes last in each mode.
proc hold_every_mode {mode_sdcs pass} {
  foreach sdc $mode_sdcs {
    read_mode $sdc
    puts "${::repair_stem}: hold in $sdc, $pass"
    without_macro_input_flags repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose
    report_worst_slack -min
  }
}
hold_every_mode $mode_sdcs "first pass"

# SETUP AFTER HOLD
# Hold buffers of the test modes may lengthen functional paths. They are kept, and setup is
# repaired around them.
read_mode $::env(FIREBUG_SDC)
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(ROUTE_REPAIR_TNS_END_PERCENT) \
  -skip_buffer_removal -verbose
report_worst_slack -max
remove_rebuffer_chains $setup_margin
report_worst_slack -min

# HOLD AFTER SETUP
# Closure-3's round left hold at -0.11 ns on its estimates after the setup repair above, so every
# mode's hold is repaired once more, and the round ends in the flow's constraints.
hold_every_mode $mode_sdcs "after the setup repair"
read_mode $::env(FIREBUG_SDC)
report_worst_slack -max
report_worst_slack -min
buffer_slow_macro_inputs final
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# MACRO PIN DIODES
# The SRAM abstracts carry no antenna values, so every macro input and every gate behind a macro
# output keeps a diode of its own on its net. Buffers inserted at those pins move the pins to new
# nets, and each net is given the diodes it lacks.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set added_diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set diodes 0
  set guarded {}
  set macro_driven 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set macro [string match RM_IHPSG13_* [$master getName]]
    if {$master eq $diode_master} {
      incr diodes
    } elseif {$macro && [$iterm isOutputSignal]} {
      set macro_driven 1
    } elseif {$macro && [$iterm isInputSignal]} {
      lappend guarded $iterm
    }
  }
  if {$macro_driven} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && $master ne $diode_master
          && ![string match RM_IHPSG13_* [$master getName]]} {
        lappend guarded $iterm
      }
    }
  }
  foreach iterm [lrange $guarded $diodes end] {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master ${::repair_stem}_diode_$added_diodes]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added_diodes
  }
}
puts "${::repair_stem}: $added_diodes macro pin diodes added"

# LEGALIZE
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::before_inst($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $::before_inst($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTE
# A net is rerouted when its pins changed or one of its cells is new, resized or moved.
proc placement_changed {inst} {
  set name [$inst getName]
  expr {![info exists ::before_inst($name)] || $::before_inst($name) ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}
}

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set rerouted [expr {![info exists ::before_net($name)] || $::before_net($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$rerouted} {
      break
    }
    set rerouted [placement_changed [$iterm getInst]]
  }
  if {$rerouted} {
    lappend changed $net
  }
}
set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "${::repair_stem}: [llength $changed] changed nets, $destroyed routed wires removed"
# The incremental global router stopped the third round on routes that lacked later pins
# (GRT-0703), even from a new global route, so every net is routed globally again here and only
# the changed nets lose their detailed wires.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${::repair_stem}.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${::repair_stem}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${::repair_stem}_antennas.log
if {![design_is_routed]} {
  error "${::repair_stem}: unrouted nets remain"
}
