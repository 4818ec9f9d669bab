# After global placement

source $::env(TOU_FLOW_DIR)/scripts/scan_stitch.tcl

# Channel regions released
# They only steer global placement. The detailed placer keeps every cell
# that is not a member out of a region, and the buffers that timing-driven
# placement adds are members of none (966 of them could not be legalized).
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {[string match tou_channel_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr released
  }
}
foreach region [$block getRegions] {
  if {[string match tou_channel_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
utl::info FLW 112 "$released channel regions released after global placement"
