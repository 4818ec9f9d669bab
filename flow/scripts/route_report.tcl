# Global route figures (ps)

source $::env(TOU_FLOW_DIR)/scripts/route_slack.tcl

set report [open $::env(REPORTS_DIR)/5_1_grt_timing.txt w]
foreach corner {slow fast} {
  puts $report [format "setup %s wns %.1f" $corner [worst_slack max $corner]]
  puts $report [format "hold %s wns %.1f" $corner [worst_slack min $corner]]
  puts $report [format "setup %s functional %.1f" $corner [functional_slack max $corner]]
  puts $report [format "hold %s functional %.1f" $corner [functional_slack min $corner]]
}
puts $report [format "setup tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "direction == input"]
set paths [find_timing_paths -path_delay min -scenes fast -to $macro_inputs -group_path_count 1]
puts $report [format "hold fast macro_inputs %.1f" [get_property [lindex $paths 0] slack]]
close $report
