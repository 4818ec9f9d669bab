# Global routing
# Signals stay on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry only
# the power mesh.
export PRE_GLOBAL_ROUTE_TCL  = $(TOU_FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOU_FLOW_DIR)/scripts/route_report.tcl

# global_route.tcl repairs slew and setup once more with global-route
# parasitics. scan_en and scan_mode carry no setup budget in the flow SDC, so
# the repair works only on functional and shift paths. The overflow fell to
# none after 21 extra iterations on 20 um channels (run 021).
export TOU_GRT_ITERATIONS = 30

# Clock nets routed before the signals (global_route.tcl), and the clock
# groups balanced again on the routed clock nets; the top Makefile passes
# both and hashes them. The clock-first route is off: it left 434 gcells of
# overflow and took two hours for its incremental signal route (run 024).
export TOU_GRT_CLOCK_FIRST ?= 0
export TOU_GRT_GATE_TRIM ?= 1
export TOU_GRT_SETUP_ITERATIONS = 300

# Final report
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOU_FLOW_DIR)/scripts/route_final.tcl
