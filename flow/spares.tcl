set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / $units / $units}]

# CLUSTER CONTENTS
# A group holds the set-reset scan flop and the gates that the word_order reset-value ECO needs.
# Each input is tied low (0) or high (1). The flops hang on the core clock, so that the tree
# balances them now and an ECO that uses one needs no clock wiring.
set group {
  flop  sg13g2_sdfbbp_1 {D 0 SCD 0 SCE 0 SET_B 1 RESET_B 1}
  inv   sg13g2_inv_2    {A 0}
  inv   sg13g2_inv_2    {A 1}
  nand2 sg13g2_nand2_1  {A 1 B 1}
  nor2  sg13g2_nor2_1   {A 0 B 0}
  mux2  sg13g2_mux2_1   {A0 0 A1 0 S 0}
}

# GRID
# A pitch of at most 250 um puts every point of the core within about 170 um of a grid point,
# which leaves room for points that move off the macros. Repair and the clock tree add 15 to 20%
# of cell area after this point, so the spares take 2% here to stay above 1.5% at sign-off.
# Every cluster holds one whole group and further cells of the group up to its share.
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set columns [expr {int(ceil($core_width / 250.0))}]
set grid_rows [expr {int(ceil($core_height / 250.0))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]
set clusters [expr {$columns * $grid_rows}]
set budget [expr {0.02 * $cell_area / $clusters}]

set cells {}
set kinds {}
set cluster_area 0.0
set tie_loads {0 0 1 0}
while {[llength $cells] < [llength $group] / 3 || $cluster_area < $budget} {
  foreach {kind name pins} $group {
    dict incr kinds $kind
    lappend cells [list $kind[dict get $kinds $kind] $name $pins]
    set master [$db findMaster $name]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    foreach {pin level} $pins {
      dict incr tie_loads $level
    }
    if {[llength $cells] >= [llength $group] / 3 && $cluster_area >= $budget} break
  }
}

# The library's fanout limit of 8 applies to tie cells too.
foreach level {0 1} {
  set tie_name [expr {$level ? "tiehi" : "tielo"}]
  for {set index 0} {$index < ([dict get $tie_loads $level] + 7) / 8} {incr index} {
    lappend cells [list $tie_name$index sg13g2_$tie_name {}]
  }
}
puts "spares: cell area [format %.0f $cell_area] um2, $columns x $grid_rows clusters at\
  [format %.1f $pitch_x] x [format %.1f $pitch_y] um, [llength $cells] cells each"

# FREE ROW SPACE
# Row pieces outside every blockage, except the channel's density cap. A cluster needs 30 um.
set blocked {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || $density == 0.0 || $density >= 100.0} {
    lappend blocked [$blockage getBBox]
  }
}
set span [expr {30 * $units}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blocked {
    if {[$blockage yMin] >= [$box yMax] || [$blockage yMax] <= [$box yMin]} continue
    set cut {}
    foreach piece $free {
      lassign $piece low high
      if {[$blockage xMin] > $low} {
        lappend cut [list $low [expr {min($high, [$blockage xMin])}]]
      }
      if {[$blockage xMax] < $high} {
        lappend cut [list [expr {max($low, [$blockage xMax])}] $high]
      }
    }
    set free $cut
  }
  foreach piece $free {
    lassign $piece low high
    if {$high - $low >= $span} {
      lappend pieces [list $low $high [$box yMin]]
    }
  }
}

# PLACEMENT
# A grid point over a macro or a blockage moves to the nearest free row piece. The cells are
# laid out in rows around it and legalized by the detailed placer.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set core_clock [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set count 0
set untouchable {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x * $units}]
    set y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y * $units}]
    set best {}
    foreach piece $pieces {
      lassign $piece low high row_y
      set spot_x [expr {min(max($x, $low + $span / 2), $high - $span / 2)}]
      set distance [expr {hypot($spot_x - $x, $row_y + $row_height / 2 - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $spot_x $row_y]
      }
    }
    lassign $best distance x y
    if {$distance > $row_height} {
      puts "spares: cluster $column,$grid_row moved [format %.1f [expr {$distance / $units}]] um to free rows"
    }

    set prefix [format spare_x%02d_y%d $column $grid_row]
    set offset 0
    set layer 0
    foreach cell $cells {
      lassign $cell suffix master_name pins
      set master [$db findMaster $master_name]
      if {$offset + [$master getWidth] > $span} {
        set offset 0
        incr layer
      }
      set shift [expr {(($layer + 1) / 2) * ($layer % 2 ? 1 : -1)}]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setLocation [expr {round($x - $span / 2 + $offset)}] [expr {round($y + $shift * $row_height)}]
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]
      incr count
    }

    set tie_nets {}
    foreach level {0 1} {
      set tie_name [expr {$level ? "tiehi" : "tielo"}]
      set pin [expr {$level ? "L_HI" : "L_LO"}]
      for {set index 0} {[set tie [$block findInst ${prefix}_$tie_name$index]] ne "NULL"} {incr index} {
        set net [odb::dbNet_create $block ${prefix}_${tie_name}_out$index]
        [$tie findITerm $pin] connect $net
        dict lappend tie_nets $level $net
      }
    }
    set tie_loads {0 0 1 0}
    foreach cell $cells {
      lassign $cell suffix master_name pins
      set inst [$block findInst ${prefix}_$suffix]
      foreach {pin level} $pins {
        set net [lindex [dict get $tie_nets $level] [expr {[dict get $tie_loads $level] / 8}]]
        [$inst findITerm $pin] connect $net
        dict incr tie_loads $level
      }
      if {[string match flop* $suffix]} {
        [$inst findITerm CLK] connect $core_clock
      } else {
        lappend untouchable $inst
      }
    }
  }
}

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
puts "spares: $count cells in $clusters clusters, [format %.0f $spare_area] um2,\
  [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of cell area before spares"

# DONT_TOUCH
# global_connect skips dont_touch cells, so the supplies are connected first. Flops stay free of
# dont_touch, because the tree builder stops on one (ODB-0370).
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
