# Global routing
# Signals stay on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry only
# the power mesh.
export PRE_GLOBAL_ROUTE_TCL  = $(TOU_FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOU_FLOW_DIR)/scripts/route_report.tcl

# The flow repairs setup and hold once more with global-route parasitics.
# scan_en and scan_mode carry no setup budget in the flow SDC, so the repair
# works only on functional and shift paths.
export SKIP_INCREMENTAL_REPAIR = 0

# Final report
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOU_FLOW_DIR)/scripts/route_final.tcl
