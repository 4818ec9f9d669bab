# Input buffers at their pins
# The sign-off driver of an input port is a BUFx2. Where the placer pulled the
# port's buffer towards its loads, that BUFx2 drives the whole wire, and
# l2_wr_req_ready lost about 80 ps before its first buffer (run 019).
# A buffer more than 10 um from its pin goes next to the pin; the detailed
# placer legalizes it there.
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
