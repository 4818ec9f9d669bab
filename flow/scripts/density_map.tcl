# Cell density of the bus band by bin, for reading a placement
#
#   TOU_DENSITY_DB=build/flow/results/asap7/tou/base/3_5_place_dp.odb \
#     openroad -no_init -exit flow/scripts/density_map.tcl
#
# Prints one line for each 5 um row of bins from y = 125 um down to 85 um, and
# in it the percent of each 10 by 5 um bin that standard cells cover (by their
# lower left corner; macros left out), from x = 0 at the left.
read_db $::env(TOU_DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y < 85} continue
  set key "[expr {int($x / 10) * 10}],[expr {int($y / 5) * 5}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "y\\x: bins of 10 um from x = 0"
for {set y 125} {$y >= 85} {incr y -5} {
  set line [format "%3d:" $y]
  for {set x 0} {$x < 390} {incr x 10} {
    if {[info exists area($x,$y)]} {
      append line [format " %2d" [expr {int(100 * $area($x,$y) / 50.0)}]]
    } else {
      append line "  ."
    }
  }
  puts $line
}
