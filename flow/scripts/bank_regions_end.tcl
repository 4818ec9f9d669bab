# Channel regions off before detailed placement
# Global placement has put the write multiplexers in their channels. With the
# regions still in place the detailed placer had not finished after 15
# minutes (run 013), so they are removed and the cells are legalized where
# they stand.

set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  if {[string match tou_channel_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr removed
  }
}
foreach region [$block getRegions] {
  if {[string match tou_channel_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
utl::info FLW 63 "$removed channel regions removed before detailed placement"
