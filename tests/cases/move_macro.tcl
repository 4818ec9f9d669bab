# Copy of a database with the first macro moved one site east

read_db $::env(TOU_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
    break
  }
}
write_db $::env(TOU_BROKEN_ODB)
