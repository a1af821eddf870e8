# DECAP TOP-UP
# flow/decap.tcl spreads decap along each row at the clock tree step, paying each row's share in
# its next free gap. Where rows are packed, the share moves on, and release-7 ended with two
# squares of 100 um that hold rows and no decap (the first at (1355, 575) um). The rule that
# flow/check_decap.py applies is that every square of 100 um, stepped by 10 um from the core's
# lower left corner, that rows cover to a quarter of its area holds the centre of a decap cell.
# This step walks those squares on the database as it stands and puts an sg13g2_decap_4 into the
# free site gap nearest the centre of each square that has none. The cells are FIRM on free
# sites, so the legalization that follows moves nothing for them; they carry only supply pins.
# It runs at the clock tree step, while gaps are left: on release-8's repaired routes the rows of
# the two squares were full, and it found no gap there. Where a square's rows are full at this
# step too (release-15's placement left one, at (3025.2, 585.32) um), the cell goes on the sites
# nearest the centre that hold no fixed cell, macro or hard blockage, and a detailed placement
# moves the standard cells that it covers; a square is left without decap only where no row has
# such sites.
namespace eval decap_topup {
  variable share_rows 0.25
  variable square_um 100.0
  variable step_um 10.0
}

# The site gap nearest the centre of square (low x, low y, high x, high y) in which a cell of the
# given width fits with its centre inside the square, on rows whose centre lies in the square.
# Gaps lie between the stretches that the array named by stretches_name lists for each row
# height, the obstacles that cross the row, and the row's ends. Returns {distance x y orient},
# or {} where no gap fits.
proc decap_topup::nearest_gap {rows stretches_name obstacles square width} {
  upvar 1 $stretches_name lists
  lassign $square low_x low_y high_x high_y
  set centre_x [expr {($low_x + $high_x) / 2}]
  set centre_y [expr {($low_y + $high_y) / 2}]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set row_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$row_centre < $low_y || $row_centre >= $high_y} continue
    if {[$box xMax] <= $low_x || [$box xMin] >= $high_x} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set stretches {}
    if {[info exists lists([$box yMin])]} {
      set stretches $lists([$box yMin])
    }
    foreach obstacle $obstacles {
      lassign $obstacle o_low_x o_low_y o_high_x o_high_y
      if {$o_low_y < [$box yMax] && $o_high_y > [$box yMin]} {
        lappend stretches [list $o_low_x $o_high_x]
      }
    }
    # Cells of other rows at this height lie beyond the row's end, and the gap ends there.
    lappend stretches [list [$box xMax] [$box xMax]]
    set position [$box xMin]
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch s_low s_high
      # Free from position to s_low: sites whose cell centre lies in the square.
      set first [expr {max($position, $low_x - $width / 2)}]
      set first [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]
      set last [expr {min($s_low, [$box xMax], $high_x + $width / 2) - $width}]
      if {$last >= $first} {
        set want [expr {$centre_x - $width / 2}]
        set x [expr {max($first, min($last, $want))}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $first} {
          incr x $site
        }
        if {$x <= $last} {
          set distance [expr {abs($x + $width / 2 - $centre_x) + abs($row_centre - $centre_y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x [$box yMin] [$row getOrient]]
          }
        }
      }
      set position [expr {max($position, $s_high)}]
    }
  }
  return $best
}

proc decap_topup::run {} {
  variable share_rows
  variable square_um
  variable step_um
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_decap_4]
  set width [$master getWidth]
  set step [expr {int($step_um * $units)}]
  set span [expr {int($square_um / $step_um)}]
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set columns [expr {([$core dx] + $step - 1) / $step}]
  set lines [expr {([$core dy] + $step - 1) / $step}]

  # Row cover and decap centres in bins of 10 um.
  array set cover {}
  array set count {}
  for {set y 0} {$y < $lines} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
      set cover($y,$x) 0.0
      set count($y,$x) 0
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows $row
    set line_low [expr {max(0, ([$box yMin] - $core_y) / $step)}]
    set line_high [expr {min($lines, ([$box yMax] - $core_y - 1) / $step + 1)}]
    set column_low [expr {max(0, ([$box xMin] - $core_x) / $step)}]
    set column_high [expr {min($columns, ([$box xMax] - $core_x - 1) / $step + 1)}]
    for {set y $line_low} {$y < $line_high} {incr y} {
      set low_y [expr {$core_y + $y * $step}]
      set height [expr {min([$box yMax], $low_y + $step) - max([$box yMin], $low_y)}]
      for {set x $column_low} {$x < $column_high} {incr x} {
        set low_x [expr {$core_x + $x * $step}]
        set w [expr {min([$box xMax], $low_x + $step) - max([$box xMin], $low_x)}]
        if {$w > 0 && $height > 0} {
          set cover($y,$x) [expr {$cover($y,$x) + double($w) * $height}]
        }
      }
    }
  }

  # Occupied stretches of each row height, from every placed cell and from the fixed ones alone,
  # and the macros.
  array set taken {}
  array set fixed {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      set x [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / $step}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $step}]
      if {[info exists count($y,$x)]} {
        incr count($y,$x)
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Squares without decap, in the order of flow/check_decap.py.
  set limit [expr {$share_rows * ($square_um * $units) ** 2}]
  set placed 0
  set covered 0
  set stranded {}
  for {set line 0} {$line < max(1, $lines - $span + 1)} {incr line} {
    for {set column 0} {$column < max(1, $columns - $span + 1)} {incr column} {
      set area 0.0
      set held 0
      for {set y $line} {$y < min($lines, $line + $span)} {incr y} {
        for {set x $column} {$x < min($columns, $column + $span)} {incr x} {
          set area [expr {$area + $cover($y,$x)}]
          incr held $count($y,$x)
        }
      }
      if {$area < $limit || $held > 0} continue

      # The free gap nearest the square's centre whose decap centre stays inside the square, or
      # else the nearest sites that hold no fixed cell.
      set low_x [expr {$core_x + $column * $step}]
      set low_y [expr {$core_y + $line * $step}]
      set square [list $low_x $low_y [expr {$low_x + $span * $step}] [expr {$low_y + $span * $step}]]
      set best [nearest_gap $rows taken $obstacles $square $width]
      set covering 0
      if {$best eq {}} {
        set best [nearest_gap $rows fixed $obstacles $square $width]
        set covering 1
      }
      if {$best eq {}} {
        lappend stranded [list [expr {$low_x / double($units)}] [expr {$low_y / double($units)}]]
        continue
      }
      lassign $best distance x y orient
      set inst [odb::dbInst_create $block $master decap_topup_$placed]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken($y) [list $x [expr {$x + $width}]]
      lappend fixed($y) [list $x [expr {$x + $width}]]
      set bx [expr {($x + $width / 2 - $core_x) / $step}]
      set by [expr {($y + [$master getHeight] / 2 - $core_y) / $step}]
      incr count($by,$bx)
      incr placed
      incr covered $covering
    }
  }
  puts "decap_topup: $placed sg13g2_decap_4 cells placed in squares of [format %.0f $square_um] um without decap"
  if {$covered > 0} {
    puts "decap_topup: $covered of them on full rows; detailed placement moves the cells that they cover"
    detailed_placement
  }
  if {[llength $stranded]} {
    puts "decap_topup: [llength $stranded] squares without decap have no free gap, first at [lindex $stranded 0] um"
  }
  return $placed
}
