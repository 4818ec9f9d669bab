# Detailed route of the repaired global route

# The flow's own step loads 5_1_grt.odb, unless a design is already loaded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repair.odb 5_1_grt_repair.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
