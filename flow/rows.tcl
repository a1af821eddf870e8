# Rows stop short of the macros, so their pins keep room for access and the read registers.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ROWS UNDER HARD BLOCKAGES
# cut_rows stops only at macros, so rows survive in the gaps between banks and over the hang
# strips, where nothing may be placed. They are cut there too, or decap could never reach them
# and they would count as rows without it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0.0 && $density < 100.0)} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]
        || [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x_low [$row_box xMin]
    set x_high [$row_box xMax]
    set y [$row_box yMin]
    set left_sites [expr {([$box xMin] - $x_low) / $site_width}]
    set right_start [expr {$x_low + (([$box xMax] - $x_low + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($x_high - $right_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x_low $y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}
