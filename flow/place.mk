# Placement
# Routability mode cannot spread the congestion at the pin channel mouths and
# in the bus band, which comes from wires, not cells. On the first placement
# it inflated cells by half and raised the target density to 0.98 without
# curing it, so congestion is judged at global routing instead.
export PLACE_DENSITY          = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOU_FLOW_DIR)/scripts/scan_stitch.tcl
export TOU_SCAN_CHAINS        = 16
export POST_DETAIL_PLACE_TCL  = $(TOU_FLOW_DIR)/scripts/connect_supplies.tcl

# Timing repair after detailed placement
# The Makefile runs the flow's optional repair step on the placed database and
# takes its result as 3_place.odb. Placement itself only repairs slew and
# load, and left -147 ps at SS with ideal clocks on the frozen RTL (run 014).
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOU_FLOW_DIR)/scripts/connect_supplies.tcl
