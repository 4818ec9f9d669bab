# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(TOU_FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOU_FLOW_DIR)/scripts/route_report.tcl

# Congestion iterations
# 30 leave some margin over the 21 that cleared the overflow on 20 um
# channels (run 021).
export TOU_GRT_ITERATIONS = 30

# Clock-first route, clock group trim and setup repair (global_route.tcl)
# The clock-first route is off, because its signal route took hours and still
# left overflow (run 024).
export TOU_GRT_CLOCK_FIRST ?= 0
export TOU_GRT_GATE_TRIM ?= 1
export TOU_GRT_SETUP_ITERATIONS = 300

# Final report
# route_final.tcl gives M8 and M9 a resistance, because the platform has none
# for them and the flow's drop analysis stops without it (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOU_FLOW_DIR)/scripts/route_final.tcl
