# Copy of a placed database with the first mirrored macro turned back to R0

read_db $::env(TOU_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "unmirrored [$inst getName]"
    break
  }
}
write_db $::env(TOU_BROKEN_ODB)
