# Probe route: routed parasitics for the global route

# The timing that a full route leaves is about 90 ps worse at SS than the
# global route's estimate (run 045), and an ECO on the routed database takes
# the whole design through the router again. A short detailed route is made
# here only to extract its wires; the repair that follows works on the
# global route, and the full route starts from that.
utl::set_metrics_stage "probe__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_1_probe_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TOU_PROBE_END_ITERATION)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_1_probe.spef
orfs_write_db $::env(RESULTS_DIR)/5_1_probe.odb
