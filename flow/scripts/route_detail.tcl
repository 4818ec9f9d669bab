# Detailed route of the global route, or of its repair after the probe route

# The flow's own step loads 5_1_grt.odb, unless a design is already loaded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOU_ROUTE_START).odb $::env(TOU_ROUTE_START).sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
