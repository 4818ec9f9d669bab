# After the clock tree

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

source $::env(TOU_FLOW_DIR)/scripts/cts_leaf_outliers.tcl
source $::env(TOU_FLOW_DIR)/scripts/cts_tap_balance.tcl
source $::env(TOU_FLOW_DIR)/scripts/cts_gate_trim.tcl
source $::env(TOU_FLOW_DIR)/scripts/cts_axi_branch.tcl
source $::env(TOU_FLOW_DIR)/scripts/cts_macro_clock.tcl

source $::env(TOU_FLOW_DIR)/scripts/port_buffers.tcl

# Constraints again
# The port budgets count from the mean register arrival, which exists only
# now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# Hold buffers are capped, so that a constraint gone wrong cannot flood the
# core.
source $::env(TOU_FLOW_DIR)/scripts/hold_repair.tcl
if {[catch {repair_hold -max_buffer_percent $::env(TOU_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 49 "hold repair stopped at the buffer cap: $message"
}
repair_timing_helper -setup -max_iterations $::env(TOU_SETUP_REPAIR_ITERATIONS)
detailed_placement
check_placement -verbose
# Supply pins of the cells added since placement
global_connect
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_repaired.odb

source $::env(TOU_FLOW_DIR)/scripts/cts_report.tcl
