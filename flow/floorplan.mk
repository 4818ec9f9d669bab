# Floorplan
export PRE_FLOORPLAN_TCL   = $(TOU_FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL       = $(TOU_FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOU_FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOU_FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL         = $(TOU_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(TOU_FLOW_DIR)/scripts/pdn.tcl

# Core outline, fixed at RTL freeze (design plan, Outline and utilization)
export TOU_CORE_WIDTH        = 384.048
export TOU_CORE_HEIGHT       = 125.280
# Base netlist utilization, checked by check_floorplan.tcl
export TOU_UTILIZATION       = 0.43
export TOU_PIN_CHANNEL_WIDTH = 20.0
export MACRO_PLACE_HALO      = 1 1
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
