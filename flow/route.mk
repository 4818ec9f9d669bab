# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(TOU_FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOU_FLOW_DIR)/scripts/route_report.tcl

# Track reserve by layer, pairs of layers and the share of tracks the
# global router leaves free (route_prepare.tcl). M2 and M3 keep the
# platform's 25 % for pin access. M4 to M7 keep 10 %, so that the bank buses
# fit over the macros, where only M6 runs east to west.
export TOU_GRT_ADJUST ?= M2-M3 0.25 M4-M7 0.10

# Congestion iterations
# 30 leave some margin over the 21 that cleared the overflow on 20 um
# channels (run 021).
export TOU_GRT_ITERATIONS = 30

# Setup repair moves at global route (global_route.tcl)
export TOU_GRT_SETUP_ITERATIONS = 300
# and in the second round, after the second slew repair; 400 moves took a
# probe of run 044's global route from -114.7 to -18.7 ps at SS
export TOU_GRT_SETUP_ITERATIONS_2 = 400

# Final report
# route_final.tcl gives M8 and M9 a resistance, because the platform has none
# for them and the flow's drop analysis stops without it (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOU_FLOW_DIR)/scripts/route_final.tcl
