# Line buffer columns and rows, shared by the macro and pin scripts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# Macro size
set master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    break
  }
}
if {$master eq {}} {
  utl::error FLW 4 "the netlist has no line buffer macro"
}
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Pair columns
# Pairs 0 and 1 hold the low half of banks 0-1 and 2-3, pairs 2 and 3 the
# high half. Each pair is two columns around a pin channel, with the west
# column mirrored so that both face it. Pair 3 ends at the east core edge.
set channel $::env(TOU_PIN_CHANNEL_WIDTH)
set columns {}
set cursor $core_right
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set east [expr {$core_left + floor(($cursor - $macro_width - $core_left) / $site_width) * $site_width}]
  set west [expr {$core_left + floor(($east - $channel - $macro_width - $core_left) / $site_width) * $site_width}]
  dict set columns $pair 1 $east
  dict set columns $pair 0 $west
  set cursor $west
}
set control_right [dict get $columns 0 0]

# Depth rows
# The south row sits on the core edge. The north row starts on the next
# 2.16 um step, where rows and M4 tracks meet again.
set step 2.16
set rows [list $core_bottom [expr {$core_bottom + ceil($macro_height / $step) * $step}]]

