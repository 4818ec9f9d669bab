# Density limits by region, for global placement only
#
# Each region of TOU_DENSITY_REGIONS ("x0 y0 x1 y1 percent", separated by
# ";", um in die coordinates) becomes a partial placement blockage. The
# global placer lets cells fill that percent of its density target there,
# and puts the rest where there is room. post_global_place.tcl takes the
# blockages away again, so that the detailed placer and the later stages
# do not see them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach region [split $::env(TOU_DENSITY_REGIONS) ";"] {
  if {[llength $region] == 0} continue
  if {[llength $region] != 5} {
    utl::error FLW 90 "density region '$region' is not x0 y0 x1 y1 percent"
  }
  lassign $region x0 y0 x1 y1 percent
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $percent
  incr count
  utl::info FLW 91 "density region ($x0 $y0) ($x1 $y1) at $percent % of the target"
}
if {$count == 0} {
  utl::error FLW 92 "TOU_DENSITY_REGIONS names no region"
}
