# Global route with setup repair

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE

pin_access

# Congestion is allowed and reported, because the flow's step stops at the
# first route that leaves any overflow (GRT-0116).
global_route -congestion_iterations $::env(TOU_GRT_ITERATIONS) -congestion_report_iter_step 5 \
  -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# The route before any change, for timing the clock one corner at a time
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_route.odb

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# Repair with global route parasitics
# Repair buffers on long nets can land over a macro, further from a row than
# the legalizer's default reach (about 27 um), so the reach is raised (um).
set dpl_reach {150 80}
# Hold is left to the later stages, because this session with both corners
# loaded shows hold misses that timing one corner at a time does not.
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $dpl_reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup repair is capped, because each move takes over a second and detailed
# routing shifts the slack again (run 022).
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(TOU_GRT_SETUP_ITERATIONS)
global_route -start_incremental
detailed_placement -max_displacement $dpl_reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# A second slew repair and setup round, because setup repair resizes drivers
# and adds loads after the first slew repair: run 044 left a select net of
# the L2 write data at 684.7 ps of slew, which the first round had not seen.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $dpl_reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(TOU_GRT_SETUP_ITERATIONS_2)
global_route -start_incremental
detailed_placement -max_displacement $dpl_reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_2.rpt

# Antennas
# The kit has no diode cell (GRT-0246), and on a route left with congestion
# repair_antennas dropped the global routes even with no violation to mend
# (EST-0005 on the final revision, run 046), so it runs only on violations.
if {[check_antennas]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
# The next stage repairs hold on the clock crossings with one corner loaded
# (crossing_hold.tcl) and writes 5_1_grt.odb. The constraints written here
# stay those of the later stages.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
