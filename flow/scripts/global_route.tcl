# Global route with setup repair
# This follows the flow's own step with two changes. Every incremental route
# may finish with congestion, since the flow's step stops at the first one
# that leaves any overflow (GRT-0116, run 018), and the overflow left is
# reported instead. Hold is not repaired here: in the flow's session with
# both corners loaded, 3,632 read registers showed hold misses of up to
# 260 ps that timing one corner at a time with the same kind of parasitics
# does not show (+75 ps on the worst of them at FF, run 021). Hold is
# repaired by the ECO on the routed database.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_iterations $::env(TOU_GRT_ITERATIONS) -congestion_report_iter_step 5 \
  -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# Repair with global route parasitics
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup repair is bounded: at run 022 it took 850 moves (20 minutes) to bring
# the worst slack from -103.5 to -90.1 ps, and the router then changes the
# figures again.
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(TOU_GRT_SETUP_ITERATIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
