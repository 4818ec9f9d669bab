# Floorplan signature of a database: outline, pins, macro placement and the
# power grid's shapes, one item a line in a fixed order, so that two
# revisions' signatures can be compared line by line.

read_db $::env(TOU_ODB)
set block [ord::get_db_block]
set out [open $::env(TOU_SIGNATURE) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

set lines {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}
foreach line [lsort $lines] { puts $out $line }

set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
if {![llength $lines]} {
  error "no macros in $::env(TOU_ODB)"
}
foreach line [lsort $lines] { puts $out $line }

set lines {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend lines "grid [$net getName] via [$via getName] [box_text $sbox]"
      } else {
        lappend lines "grid [$net getName] [[$sbox getTechLayer] getName] [box_text $sbox]"
      }
    }
  }
}
if {![llength $lines]} {
  error "no power grid in $::env(TOU_ODB)"
}
foreach line [lsort $lines] { puts $out $line }
close $out
puts "signature of $::env(TOU_ODB): [exec wc -l < $::env(TOU_SIGNATURE)] lines"
