# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(TOU_FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOU_FLOW_DIR)/scripts/route_report.tcl

# Congestion iterations
# 30 leave some margin over the 21 that cleared the overflow on 20 um
# channels (run 021).
export TOU_GRT_ITERATIONS = 30

# Setup repair moves at global route (global_route.tcl)
export TOU_GRT_SETUP_ITERATIONS = 300

# Final report
# route_final.tcl gives M8 and M9 a resistance, because the platform has none
# for them and the flow's drop analysis stops without it (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOU_FLOW_DIR)/scripts/route_final.tcl
