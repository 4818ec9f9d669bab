# Bank write multiplexers in their pin channels
#
# Each bank's 512 write multiplexers (u_line_buffer.bank_write_data) select
# between the store row and the L2 response row and drive the data pins of
# the bank's two depth macros. Left free, the placer pulls them up towards
# the lane registers that feed them, and their outputs then run east to west
# over the macro field, where only M6 runs that way: 89 % of the named nets
# in the worst overflow tiles were these (run 011). Each multiplexer, with
# the cells that feed only it, goes into a region over the channel of the
# pair that holds its bits: pair (bit < 256 ? 0 : 2) + bank / 2. The region
# is inclusive, so other cells may still use the channel.

source $::env(TOU_FLOW_DIR)/scripts/macro_columns.tcl

# Top of the macro field
set field_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_top [expr {max($field_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

set groups {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {[dict get $columns $pair 0] + $macro_width}]
  set right [dict get $columns $pair 1]
  set region [odb::dbRegion_create $block tou_channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($field_top * $dbu)}]
  set group [odb::dbGroup_create $region tou_channel_$pair]
  dict set groups $pair $group
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Cells that feed only this instance, one level back
proc private_fanin {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [output_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1 && [llength [$net getBTerms]] == 0} {
      lappend cells $driver
    }
  }
  return $cells
}

set placed 0
set members {}
for {set bank 0} {$bank < 4} {incr bank} {
  for {set bit 0} {$bit < 512} {incr bit} {
    set name "u_line_buffer.bank_write_data\\\[[expr {$bank * 512 + $bit}]\\\]"
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 60 "no net $name"
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 61 "net $name has no driver"
    }
    set pair [expr {($bit < 256 ? 0 : 2) + $bank / 2}]
    foreach inst [list $driver {*}[private_fanin $driver]] {
      if {[dict exists $members [$inst getName]]} continue
      dict set members [$inst getName] $pair
      [dict get $groups $pair] addInst $inst
      incr placed
    }
  }
}
utl::info FLW 62 "$placed write multiplexer cells assigned to the four channel regions"
