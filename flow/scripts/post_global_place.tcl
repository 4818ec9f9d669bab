# After global placement: the density regions of place_density.tcl are taken
# away, then the scan chains are stitched by location.

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 93 "$removed density regions removed after global placement"
if {[llength [[ord::get_db_block] getBlockages]] != 0} {
  utl::error FLW 94 "placement blockages left after global placement"
}

source $::env(TOU_FLOW_DIR)/scripts/scan_stitch.tcl
