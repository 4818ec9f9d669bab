# Placement

# Routability mode is off, because the congestion at the pin channel mouths
# and in the bus band comes from wires, not cells. It is judged at global
# routing instead.
export PLACE_DENSITY          = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOU_FLOW_DIR)/scripts/scan_stitch.tcl
export TOU_SCAN_CHAINS        = 16
export POST_DETAIL_PLACE_TCL  = $(TOU_FLOW_DIR)/scripts/connect_supplies.tcl

# Timing repair after detailed placement
# Placement repairs only slew and load, so the Makefile runs the flow's
# optional repair step as well and takes its result as 3_place.odb.
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOU_FLOW_DIR)/scripts/connect_supplies.tcl
