# Worst slack of one corner (ps)

proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# The same without the paths from scan_en and scan_mode
proc functional_slack {side corner} {
  set starts [all_registers]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en scan_mode}} {
      lappend starts $port
    }
  }
  set paths [find_timing_paths -path_delay $side -scenes $corner -from $starts -sort_by_slack -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
