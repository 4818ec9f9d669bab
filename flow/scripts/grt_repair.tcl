# Repair of the global route with the probe route's parasitics

utl::set_metrics_stage "grtrepair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOU_FLOW_DIR)/scripts/route_slack.tcl
source $::env(TOU_FLOW_DIR)/scripts/hold_repair.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 80 [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
}

# Parasitics
# Every net keeps the probe's extracted wires until repair changes it, and a
# changed net is estimated from its global route.
estimate_parasitics -global_routing
report_slack "global route estimate"
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_1_probe.spef
}
report_slack "probe route"

# Repair, each step legalized and rerouted globally
set dpl_reach {150 80}
proc reroute {name} {
  global_route -start_incremental
  detailed_placement -max_displacement $::dpl_reach
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$name.rpt
}

repair_design_helper
reroute design
repair_timing_helper -setup -max_iterations $::env(TOU_REPAIR_SETUP_ITERATIONS)
reroute setup
if {[catch {repair_hold -max_buffer_percent $::env(TOU_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 81 "hold repair stopped at the buffer cap: $message"
}
reroute hold
check_placement -verbose
report_slack "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repair.sdc
