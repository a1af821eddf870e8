set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]

# OCCUPIED ROW SPACE
# Standard cells are legal here, so each one sits in the row that starts at its lower edge.
# Macros and hard blockages are matched to rows by overlap.
set occupied {}
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# INSERTION
# Each row owes decap for 5% of its length up to the current position, and pays it in the next
# free gap, so decap follows the row evenly rather than filling its emptiest stretch. Small cells
# keep the spacing near 40 um in empty stretches, and neighbouring rows start a quarter of that
# apart so that a short row end still meets decap in some rows.
set share 0.05
set count 0
set decap_area 0
set row_area 0
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set orient [$row getOrient]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]

  set taken {}
  if {[dict exists $occupied $row_y]} {
    set taken [dict get $occupied $row_y]
  }
  foreach obstacle $obstacles {
    lassign $obstacle x_low y_low x_high y_high
    if {$y_low < [$box yMax] && $y_high > $row_y} {
      lappend taken [list $x_low $x_high]
    }
  }
  lappend taken [list [$box xMax] [$box xMax]]

  set position [$box xMin]
  set placed 0
  set phase [expr {($row_index % 4) * [$small getWidth] / $share / 4}]
  incr row_index
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval x_low x_high
    if {$x_high <= [$box xMin]} continue
    set start [expr {max($position, [$box xMin])}]
    set end [expr {min($x_low, [$box xMax])}]
    while {1} {
      set start [expr {max($start, round([$box xMin] + $placed / $share - $phase))}]
      set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set debt [expr {$share * ($start - [$box xMin] + $phase) - $placed}]
      if {$debt >= [$large getWidth] && $end - $start >= [$large getWidth]} {
        set master $large
      } elseif {$end - $start >= [$small getWidth]} {
        set master $small
      } else {
        break
      }
      set inst [odb::dbInst_create $block $master decap_$count]
      $inst setOrient $orient
      $inst setLocation $start $row_y
      $inst setPlacementStatus FIRM
      incr start [$master getWidth]
      incr placed [$master getWidth]
      incr count
      set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set position [expr {max($position, $x_high)}]
  }
}
puts "decap: $count cells, [format %.2f [expr {100.0 * $decap_area / $row_area}]]% of row area"

# SQUARES WITHOUT DECAP
# The share moves on where rows are packed, and later repairs fill the gaps that are left: in
# release-7 two squares of 100 um under the bin SRAM's pin edge held rows and no decap. Here, ahead
# of timing repair, every such square gets a decap cell in its free gap nearest its centre.
source flow/decap_topup.tcl
decap_topup::run

global_connect
check_placement -verbose
