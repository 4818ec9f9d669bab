# Port buffers

# Input buffers at their pins
# The sign-off driver of an input port is a BUFx2, which is too weak for a
# long wire to a buffer that the placer pulled towards its loads. A buffer
# more than 10 um from its pin is moved next to it and legalized later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < 10 * $dbu} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 71 "$moved input buffers moved to their pins"

# A buffer at every port
# Sign-off wants a buffer between each switching port and the logic. The flow
# buffers the ports before scan stitching, which leaves some scan ports
# without one.
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
proc port_is_buffered {bterm net} {
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1} {
      return 0
    }
    return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
  }
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  # A constant output does not switch.
  if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
    return 1
  }
  return [expr {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  if {[port_is_buffered $bterm $net]} continue
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master tou_port_buffer_$name]
  set inner [odb::dbNet_create $block tou_port_net_$name]
  $inner setSigType SIGNAL
  # The port keeps its net and the logic moves to the new one. Moving the
  # port instead left a net without a port under the port's name, which the
  # written netlist merged with the port into a net with two drivers.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [$bterm getBBox]
  set width [$port_buffer_master getWidth]
  set height [$port_buffer_master getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 73 "$added ports given a buffer of their own"

# Port names
# A written netlist merges a net that carries a port's name with that port.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    utl::error FLW 74 "net [$net getName] carries the name of a port that is not on it"
  }
}
