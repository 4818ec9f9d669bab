# After the clock tree

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

source $::env(TOU_FLOW_DIR)/scripts/cts_axi_branch.tcl
source $::env(TOU_FLOW_DIR)/scripts/cts_macro_clock.tcl

# Constraints again
# The port budgets count from the mean register arrival, which exists only
# now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# With both corners in one session, axi_clk takes the slow corner's latency
# up to its gate at the fast corner as well, and hold repair spends
# thousands of buffers on crossings into axi_clk that a single-corner timer
# does not see, so hold buffers are capped. The flow SDC gives scan_en
# 500 ps of the 1111 ps clk cycle, which its 12,000-pin net misses by about
# 500 ps. Setup repair then works through every SE pin for hours, and this
# OpenROAD build does not honour -max_iterations.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOU_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 49 "hold repair stopped at the buffer cap: $message"
}
repair_timing_helper -setup -max_iterations $::env(TOU_SETUP_REPAIR_ITERATIONS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_repaired.odb

source $::env(TOU_FLOW_DIR)/scripts/cts_report.tcl
