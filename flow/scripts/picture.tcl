# Shapes of a placed database for the layout picture (kind, then corners in um)

read_db $::env(TOU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(TOU_SHAPES) w]

proc put_box {file kind box dbu} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put_box $file die [$block getDieArea] $dbu
put_box $file core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match TAP* $name]} {
    set kind tap
  } elseif {[regexp {^(BUF|INV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  put_box $file $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      put_box $file pin $box $dbu
    }
  }
}
close $file
