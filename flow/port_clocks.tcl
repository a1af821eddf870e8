set block [ord::get_db_block]

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [sta::find_pin [string map {\\ {}} $name]]
}

# A pin that OpenSTA cannot find is an error that names it, rather than a NULL handle that fails
# later without a name.
proc sta_pin_checked {iterm} {
  if {$iterm eq "NULL"} {
    error "port_clocks: no driver pin"
  }
  set pin [sta_pin $iterm]
  if {$pin eq "NULL"} {
    error "port_clocks: OpenSTA has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Tree nets that can feed a root are kept by name: removing empty buffers destroys nets, and a
# destroyed net's handle is not NULL but stale.
proc source_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "port_clocks: source net $name no longer exists"
  }
  if {[$net getFirstOutput] eq "NULL"} {
    error "port_clocks: source net $name has no driver"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc load_count {net} {
  return [expr {[$net getITermCount] - 1}]
}

proc new_buffer {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A register clocked on the falling edge sees the tree through its own inverter, cloned beside it
# before the tree was built, so the tree's sink is the inverter's input.
proc tree_sink {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return $iterm
  }
  set inst [$driver getInst]
  set inverter [string match sg13g2_inv_* [[$inst getMaster] getName]]
  if {$inverter && [load_count [$iterm getNet]] == 1} {
    return [$inst findITerm A]
  }
  return $iterm
}

# Net feeding the buffer that drives this one, or NULL above the tree's first buffer.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc tree_root {net} {
  while {[set parent [parent_net $net]] ne "NULL"} {
    set net $parent
  }
  return $net
}

proc leaves_below {net} {
  set leaves {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set branch [[[$iterm getInst] findITerm X] getNet]
      if {$branch ne "NULL"} {
        lappend branches $branch
      }
    }
  }
  if {$branches eq {}} {
    return [list $net]
  }
  foreach branch $branches {
    if {![string match clknet_port_* [$branch getName]]} {
      lappend leaves {*}[leaves_below $branch]
    }
  }
  return $leaves
}

# Latency of the active edge. An inverted pin has its active edge half a period after the clock's
# rising edge, so its rising arrival is the later one.
proc clock_latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > $fall} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {$rise - [get_property $clock period] / 2.0}]
  }
  return $rise
}

proc edge_arrival {pin sense} {
  if {$sense eq "rise"} {
    return [get_property $pin arrival_max_rise]
  }
  set clock [lindex [get_property $pin clocks] 0]
  return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
}

proc clock_sense {pin} {
  if {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]} {
    return fall
  }
  return rise
}

proc latency_range {pins} {
  set values [lmap pin $pins {clock_latency $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# A clock gate drives a clock net of its own and is part of the tree, not a sink of it.
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta_pin $iterm]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
      return $iterm
    }
  }
  error "port_clocks: [$inst getName] has no register clock pin"
}

# Rebuilds the feed of a group's leaves from the source net: through the root after a chain of
# delay buffers, or with a depth of -1 straight from the source, without the root. A source far
# from the group feeds it through a tap buffer beside the source's driver, so that the tree above
# sees one buffer input and no long wire.
proc attach {root leaves source_name depth span} {
  set block [ord::get_db_block]
  set source [source_net $source_name]
  set name [$root getName]
  set old_feed [lmap inst [$block getInsts] {
    set old_name [$inst getName]
    if {$old_name ne "${name}_tap" && ![string match ${name}_delay_* $old_name]} continue
    set inst
  }]
  foreach old $old_feed {
    set net [[$old findITerm X] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  set input [$root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }

  set driver [[$source getFirstOutput] getInst]
  if {[distance $driver $root] > $span} {
    set tap [new_buffer [$root getMaster] ${name}_tap [centre $driver]]
    [$tap findITerm A] connect $source
    set source [new_clock_net [string map {clkbuf clknet} $name]_tap]
    [$tap findITerm X] connect $source
  }
  if {$depth < 0} {
    foreach leaf $leaves {
      move_load [$leaf findITerm A] $source
    }
    return
  }
  foreach leaf $leaves {
    move_load [$leaf findITerm A] [[$root findITerm X] getNet]
  }
  for {set index 0} {$index < $depth} {incr index} {
    set delay [new_buffer [$root getMaster] ${name}_delay_$index [$root getLocation]]
    [$delay findITerm A] connect $source
    set source [new_clock_net [string map {clkbuf clknet} $name]_delay_$index]
    [$delay findITerm X] connect $source
  }
  $input connect $source
}

proc remove_empty_buffers {} {
  set removed 0
  while {1} {
    set empty {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [load_count $output] == 0} {
        lappend empty $inst
      }
    }
    if {$empty eq {}} {
      return $removed
    }
    foreach inst $empty {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# Mean latency over every register of each clock, macros aside, which is what the port budgets
# count from.
proc clock_means {} {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} continue
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      dict incr counts $name
      if {![dict exists $sums $name]} {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + [clock_latency $pin]}]
    }
  }
  set means {}
  dict for {name sum} $sums {
    dict set means $name [expr {$sum / [dict get $counts $name]}]
  }
  return $means
}

proc mean_error {pins target} {
  estimate_parasitics -placement
  return [expr {[lindex [latency_range $pins] 2] - $target}]
}

# PORT REGISTERS
# Registers on port paths are judged against the mean arrival over every register of their clock,
# so each group is given leaves of its own. The groups are found in every sign-off mode that
# times the ports, with the mode pins held as the mode constraints hold them. The flow's own
# values are restored afterwards.
set port_modes {
  func {test_mode 0 scan_en 0 bist_mode 0}
  bist {test_mode 0 scan_en 0 bist_mode 1}
}
set held {}
foreach {mode pins} $port_modes {
  foreach {port value} $pins {
    dict set held $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

set found {}
set group_clocks {}
foreach {mode pins} $port_modes {
  foreach {port value} $pins {
    set_case_analysis $value [get_ports $port]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || $port_name in [dict keys $held]} continue
    set registers {}
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_check]} {
          lappend registers [get_property $end endpoint] [get_property $end endpoint_clock]
        }
      }
    } else {
      # The flow's constraints drop the raster outputs once the tree is built, so the registers
      # behind an output are found through the netlist rather than by its timing paths.
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
          lappend registers $pin [lindex [get_property $pin clocks] 0]
        }
      }
    }
    foreach {pin clock} $registers {
      set register [[sta::sta_to_db_inst [$pin instance]] getName]
      set key "${mode}_[get_full_name $clock]"
      dict set group_clocks $key [get_full_name $clock]
      if {![dict exists $found $key] || $register ni [dict get $found $key]} {
        dict lappend found $key $register
      }
    }
  }
}
dict for {port value} $held {
  if {$value in {0 1}} {
    set_case_analysis $value [get_ports $port]
  } else {
    unset_case_analysis [get_ports $port]
  }
}
if {[dict size $found] == 0} {
  error "port_clocks: no register on a port path"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "port_clocks: [get_full_name $clock] is ideal, so the tree is not built or not read"
  }
}
set means [clock_means]

# A register that two groups share puts both on the same leaves.
set groups {}
dict for {key registers} $found {
  set merged $key
  dict for {name members} $groups {
    foreach register $registers {
      if {$register in $members} {
        set merged $name
        break
      }
    }
  }
  if {$merged eq $key} {
    dict set groups $key $registers
  } else {
    dict set groups $merged [lsort -unique [concat [dict get $groups $merged] $registers]]
  }
}

# PORT LEAVES
# Each clock edge of a group gets a root buffer at its centre, driving leaves of at most eight
# sinks (the kit's fanout limit). The root hangs on the tree net above the sinks that brings the
# edge's mean arrival closest to the mean of the whole clock, moving up the tree to arrive earlier
# or adding delay buffers to arrive later. The link capture registers on the falling edge came
# 0.7 ns after the link_clk mean (release-2 tree, slow corner), most of it in the pad's slower
# falling edge, so their root hangs well above the rising one.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set fanout_limit 8
set settled_ns 0.25
set delay_limit 8
set span [expr {$::env(PORT_CLOCK_SPAN) * [$block getDbUnitsPerMicron]}]
set removed 0
set report {}
dict for {name registers} $groups {
  set register_pins {}
  set edges {}
  foreach register $registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      puts "port_clocks: $name, $register is not a register of the core, left out"
      continue
    }
    set iterm [clock_iterm $inst]
    set pin [sta_pin $iterm]
    if {$pin eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "port_clocks: $name, $register has no clock net, left out"
      continue
    }
    lappend register_pins $pin
    dict lappend edges [clock_sense $pin] [list [tree_sink $iterm] $pin]
  }
  set before [latency_range $register_pins]
  set target [dict get $means [dict get $group_clocks $name]]

  # An edge's registers may hang on different trees: with the registers behind clock gates, a
  # port group such as the link receiver's spans the free link_clk tree and the FIFO entries'
  # gates (release-12's first route repair stopped here). Leaves are built within one tree, so
  # that no register leaves its gate, and the edge's registers are split by the root of their
  # tree; a register that hangs straight on a gate keeps its clock.
  set split {}
  dict for {sense members} $edges {
    set roots {}
    foreach member $members {
      set net [[lindex $member 0] getNet]
      if {[parent_net $net] eq "NULL"} {
        puts "port_clocks: $name $sense, [[[lindex $member 0] getInst] getName] hangs on\
          [$net getName] with no buffer above it, left on its clock"
        continue
      }
      dict lappend roots [[tree_root $net] getName] $member
    }
    set index 0
    dict for {root part} $roots {
      dict set split [list $sense [expr {$index == 0 ? "" : "_tree$index"}]] $part
      incr index
    }
  }

  dict for {key members} $split {
    lassign $key sense suffix
    set sinks [lmap member $members {lindex $member 0}]
    set pins [lmap member $members {lindex $member 1}]

    # An edge whose registers all sit within half the tightest allowance of the clock mean keeps
    # its leaves, so that groups with room (the SPI registers, the rising link edge) are not moved.
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, abs([clock_latency $pin] - $target))}]
    }
    if {$worst <= $settled_ns} {
      puts "port_clocks: $name $sense, [llength $sinks] sinks within [format %.3f $worst] ns of\
        the clock mean, left on their leaves"
      continue
    }
    set root_net [tree_root [[lindex $sinks 0] getNet]]
    foreach sink $sinks {
      if {[parent_net [$sink getNet]] eq "NULL" || [tree_root [$sink getNet]] ne $root_net} {
        error "port_clocks: [[$sink getInst] getName] is not on the tree of [$root_net getName]"
      }
    }

    # Group centre and its nearest sink
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
      lassign [centre [$sink getInst]] x y
      incr x_sum $x
      incr y_sum $y
    }
    set centre [list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]]
    set nearest [lindex $sinks 0]
    set best_distance inf
    foreach sink $sinks {
      lassign [centre [$sink getInst]] x y
      set gap [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$gap < $best_distance} {
        set best_distance $gap
        set nearest $sink
      }
    }

    # Tree nets above the nearest sink with room for the root, up to the net that feeds the
    # tree's first buffer
    set sources {}
    set room {}
    set net [parent_net [$nearest getNet]]
    # Leaves and roots that an earlier round built for the group are emptied and removed below,
    # so only the tree above them can feed the new root.
    while {$net ne "NULL"} {
      if {[load_count $net] < $fanout_limit && ![string match clknet_port_* [$net getName]]} {
        lappend sources [$net getName]
        lappend room [expr {$fanout_limit - [load_count $net]}]
      }
      set net [parent_net $net]
    }
    if {$sources eq {}} {
      error "port_clocks: no tree net above [[$nearest getInst] getName] has room for a root"
    }

    # Leaves
    # Sinks are taken along the group's longer side, and a leaf closes at eight sinks or at the
    # first sink farther than the tree's buffer distance from its first one. A group spread over
    # the core (the BIST flags span 1.8 mm) so gets one leaf for each cluster.
    set xs [lmap sink $sinks {lindex [centre [$sink getInst]] 0}]
    set ys [lmap sink $sinks {lindex [centre [$sink getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis first second} {
      expr {[lindex [centre [$first getInst]] $axis] - [lindex [centre [$second getInst]] $axis]}
    }} $axis] $sinks]
    set clusters {}
    set cluster {}
    foreach sink $sorted {
      if {[llength $cluster] == $fanout_limit ||
          ($cluster ne {} && [distance [[lindex $cluster 0] getInst] [$sink getInst]] > $span)} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $sink
    }
    lappend clusters $cluster

    # A group spread wider than eight buffer distances shares leaves: the neighbouring pair with
    # the fewest sinks between them is merged until one root can drive them all.
    while {[llength $clusters] > $fanout_limit} {
      set best -1
      set best_size [expr {$fanout_limit + 1}]
      for {set index 0} {$index + 1 < [llength $clusters]} {incr index} {
        set size [expr {[llength [lindex $clusters $index]] + [llength [lindex $clusters $index+1]]}]
        if {$size < $best_size} {
          set best $index
          set best_size $size
        }
      }
      if {$best < 0} {
        break
      }
      set merged [concat [lindex $clusters $best] [lindex $clusters $best+1]]
      set clusters [lreplace $clusters $best $best+1 $merged]
    }
    set leaf_count [llength $clusters]
    if {$leaf_count > $fanout_limit} {
      error "port_clocks: $name $sense needs $leaf_count leaves, more than one root can drive"
    }

    set root_name clkbuf_port_${::repair_stem}_${name}_$sense$suffix
    set root [new_buffer $buffer_master $root_name $centre]
    set root_output [new_clock_net clknet_port_${::repair_stem}_${name}_$sense$suffix]
    [$root findITerm X] connect $root_output
    set leaves {}
    set index 0
    foreach cluster $clusters {
      set x_sum 0
      set y_sum 0
      foreach sink $cluster {
        lassign [centre [$sink getInst]] x y
        incr x_sum $x
        incr y_sum $y
      }
      set leaf [new_buffer $buffer_master ${root_name}_$index \
        [list [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]]]
      set leaf_net [new_clock_net clknet_port_${::repair_stem}_${name}_${sense}${suffix}_$index]
      [$leaf findITerm A] connect $root_output
      [$leaf findITerm X] connect $leaf_net
      lappend leaves $leaf
      foreach sink $cluster {
        move_load $sink $leaf_net
      }
      incr index
    }

    # Root height against the clock mean
    # The first height tried is the source whose arrival, against that of the lowest source,
    # best cancels the error measured there. Neighbouring heights are then tried while they
    # reduce the error, and a depth of -1 drops the root. Leaves emptied by the move are removed
    # once the root holds its first source, so that no source net loses its driver.
    set place 0
    set depth 0
    attach $root $leaves [lindex $sources 0] 0 $span
    incr removed [remove_empty_buffers]
    # Sources that lost their driver with the empty buffers drop out of the search.
    set kept_sources {}
    set kept_room {}
    foreach source $sources slots $room {
      set net [$block findNet $source]
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        lappend kept_sources $source
        lappend kept_room $slots
      } else {
        puts "port_clocks: $name $sense, source $source removed with the old leaves"
      }
    }
    set sources $kept_sources
    set room $kept_room
    set error [mean_error $pins $target]
    if {$error > 0} {
      set lowest [edge_arrival [sta_pin_checked [[source_net [lindex $sources 0]] getFirstOutput]] $sense]
      set best_guess inf
      for {set index 0} {$index < [llength $sources]} {incr index} {
        set arrival [edge_arrival [sta_pin_checked [[source_net [lindex $sources $index]] getFirstOutput]] $sense]
        set guess [expr {$error - $lowest + $arrival}]
        if {abs($guess) < $best_guess} {
          set best_guess [expr {abs($guess)}]
          set place $index
        }
      }
      if {$place > 0} {
        attach $root $leaves [lindex $sources $place] 0 $span
        set error [mean_error $pins $target]
      }
    }
    set tried [list [list $place $depth]]
    while {1} {
      set options {}
      if {$error > 0} {
        if {$depth > 0} {
          lappend options [list $place [expr {$depth - 1}]]
        }
        if {$depth == 0 && $place + 1 < [llength $sources]} {
          lappend options [list [expr {$place + 1}] 0]
        }
        if {$depth == 0 && $leaf_count <= [lindex $room $place]} {
          lappend options [list $place -1]
        }
      } else {
        if {$depth < 0} {
          lappend options [list $place 0]
        }
        if {$depth == 0 && $place > 0} {
          lappend options [list [expr {$place - 1}] 0]
        }
        if {$depth >= 0 && $place == 0 && $depth < $delay_limit} {
          lappend options [list 0 [expr {$depth + 1}]]
        }
      }
      set improved 0
      foreach option $options {
        if {$option in $tried} continue
        lappend tried $option
        attach $root $leaves [lindex $sources [lindex $option 0]] [lindex $option 1] $span
        set trial [mean_error $pins $target]
        if {abs($trial) < abs($error)} {
          lassign $option place depth
          set error $trial
          set improved 1
          break
        }
      }
      if {!$improved} {
        attach $root $leaves [lindex $sources $place] $depth $span
        estimate_parasitics -placement
        break
      }
    }
    set feed "root on [lindex $sources $place] with $depth delay buffers"
    if {$depth < 0} {
      set feed "leaves on [lindex $sources $place] without a root"
      odb::dbInst_destroy $root
      odb::dbNet_destroy $root_output
    }
    if {[$block findInst ${root_name}_tap] ne "NULL"} {
      append feed " behind a tap"
    }
    puts "port_clocks: $name $sense, [llength $sinks] sinks on $leaf_count leaves, $feed,\
      [format %+.3f $error] ns from the clock mean"
  }
  dict set report $name \
    [list [llength $registers] $before $register_pins [dict get $group_clocks $name]]
}

# CLOCK FANOUT
# The tree builder can leave a buffer driving more clock loads than the kit's limit of eight
# (sixteen leaves on the spi_clk root in closure-1). Its loads are split by position into groups,
# each behind a new buffer placed at the group's centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [load_count $net] <= $fanout_limit} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set loads [lsort -command [list apply {{first second} {
    expr {[lindex [centre [$first getInst]] 0] - [lindex [centre [$second getInst]] 0]}
  }}] $loads]
  set group_count [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set group_size [expr {([llength $loads] + $group_count - 1) / $group_count}]
  set name [[$driver getInst] getName]
  for {set index 0} {$index < $group_count} {incr index} {
    set group [lrange $loads [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $group]
    set buffer [new_buffer $buffer_master ${name}_split_$index \
      [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]]
    set buffer_net [new_clock_net [$net getName]_split_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $group {
      move_load $iterm $buffer_net
    }
  }
  puts "port_clocks: [llength $loads] loads of [$net getName] split over $group_count buffers"
  incr split
}
puts "port_clocks: $split clock nets over the fanout limit split"

# LONG SINK WIRES
# The tree leaves a few registers on branch nets far from their driver (560 um and 278 ps of
# clock slew for u_sort_unit.insert_above[2] in release-2). Such a sink moves to the nearest leaf
# below the same branch that has room, or gets a buffer of its own beside it when none is near.
set units [$block getDbUnitsPerMicron]
set reach [expr {2 * $::env(PORT_CLOCK_SPAN) * $units}]
# Each move changes a register's latency, so only sinks over the typical corner's clock slew limit
# move. The slow corner's slew is read, which is the higher one.
set slew_limit 0.15
set moved 0
set buffered 0
foreach pin [all_registers -clock_pins] {
  set register [sta::sta_to_db_inst [$pin instance]]
  if {[[$register getMaster] isBlock] || [clock_output $register]} continue
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
  set sink [tree_sink [sta::sta_to_db_pin $pin]]
  set net [$sink getNet]
  if {[string match clknet_port_* [$net getName]] || [parent_net $net] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[distance $driver [$sink getInst]] <= $reach} continue
  if {[get_property $pin slew_max] <= $slew_limit} continue

  set search $net
  if {[leaves_below $net] eq [list $net]} {
    set search [parent_net $net]
  }
  set target NULL
  set best_distance $reach
  foreach leaf [leaves_below $search] {
    set gap [distance [[$leaf getFirstOutput] getInst] [$sink getInst]]
    if {$leaf ne $net && [load_count $leaf] < $fanout_limit && $gap < $best_distance} {
      set target $leaf
      set best_distance $gap
    }
  }
  set far [format %.0f [expr {[distance $driver [$sink getInst]] / double($units)}]]
  if {$target ne "NULL"} {
    move_load $sink $target
    incr moved
    puts "port_clocks: [[$sink getInst] getName] moved from [$net getName] ($far um) to\
      [$target getName] ([format %.0f [expr {$best_distance / double($units)}]] um)"
  } else {
    set buffer [new_buffer $buffer_master clkbuf_reach_${::repair_stem}_$buffered [centre [$sink getInst]]]
    set buffer_net [new_clock_net clknet_reach_${::repair_stem}_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    move_load $sink $buffer_net
    incr buffered
    puts "port_clocks: [[$sink getInst] getName] on [$net getName] ($far um) given\
      [$buffer getName]"
  }
}
puts "port_clocks: $moved far clock sinks moved to a nearer leaf, $buffered given a buffer"

# EMPTY LEAVES
incr removed [remove_empty_buffers]
estimate_parasitics -placement
set means [clock_means]

dict for {name entry} $report {
  lassign $entry count before register_pins clock
  set after [latency_range $register_pins]
  puts "port_clocks: $name, $count registers, [format %.3f [lindex $before 0]] to\
    [format %.3f [lindex $before 1]] ns before (mean [format %.3f [lindex $before 2]]),\
    [format %.3f [lindex $after 0]] to [format %.3f [lindex $after 1]] ns after\
    (mean [format %.3f [lindex $after 2]]), clock mean [format %.3f [dict get $means $clock]] ns"
}
puts "port_clocks: $removed clock buffers left without loads removed"
