# Clock tree figures at both corners (ps)

source $::env(TOU_FLOW_DIR)/scripts/route_slack.tcl

set report [open $::env(REPORTS_DIR)/4_cts_clock.txt w]

# Registers
foreach corner {slow fast} {
  foreach clock {clk axi_clk} {
    puts $report [format "insertion %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach corner {slow fast} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell_name [[[$pin instance] cell] name]
    if {[string match ICG* $cell_name] || [string match fakeram* $cell_name]} continue
    set name [sta::get_full_name $pin]
    if {[catch {lappend times [expr {[clock_arrival $name $corner] * 1e12}]}]} continue
  }
  puts $report [format "registers %s count %d earliest %.1f latest %.1f spread %.1f" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Macros
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set advances {}
  foreach entry $::tou_macro_clock_pins {
    set name [lindex $entry 0]
    set arrival [expr {[clock_arrival $name/clk $corner] * 1e12}]
    lappend advances [expr {$mean - $arrival}]
    puts $report [format "macro %s %s arrival %.1f advance %.1f" $corner $name $arrival [expr {$mean - $arrival}]]
  }
  puts $report [format "macro advance %s least %.1f most %.1f" $corner \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

# Slack
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "direction == input"]
foreach corner {slow fast} {
  puts $report [format "setup %s wns %.1f" $corner [worst_slack max $corner]]
  puts $report [format "hold %s wns %.1f" $corner [worst_slack min $corner]]
  puts $report [format "setup %s functional %.1f" $corner [functional_slack max $corner]]
  puts $report [format "hold %s functional %.1f" $corner [functional_slack min $corner]]
  set paths [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs -group_path_count 1]
  puts $report [format "hold %s macro_inputs %.1f" $corner [get_property [lindex $paths 0] slack]]
}
puts $report [format "setup tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

report_clock_skew -setup
report_clock_skew -hold
