source flow/scan_stitch.tcl
source flow/spares.tcl

# CHANNEL CAP
# The detailed placer reads a partial blockage as a full one, so the channel's density cap is
# dropped once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
