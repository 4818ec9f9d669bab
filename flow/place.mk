# Placement

# Routability mode is off, because the congestion at the pin channel mouths
# and in the bus band comes from wires, not cells. It is judged at global
# routing instead.
export PLACE_DENSITY          = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(TOU_FLOW_DIR)/scripts/place_density.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOU_FLOW_DIR)/scripts/post_global_place.tcl
export TOU_SCAN_CHAINS        = 16

# The global placer can leave a timing-driven repair buffer deep over a
# macro (a BUFx16f on the scan enable, 25 um inside one, seen with cell
# padding in run 039), further than the legalizer's default reach of about
# 27 um, so the reach is raised (um), as at global route. Cell padding
# itself was tried and left out: the global route did not converge with it
# (run 039).
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 80}

# Density limits by region (place_density.tcl): x0 y0 x1 y1 in um and the
# percent of PLACE_DENSITY allowed there, for global placement only. The bus
# band's west half and the control region's north part are where the tree,
# hold and repair cells go and where the detailed router met most of its
# violations; 77 % of the target is about 0.50. A lower global target spread
# the channels' logic across the macro field instead. Cells kept out of the
# band's west half piled up at its edge, west of channel B's mouth (x 145 to
# 160 um, 57 to 67 % of the bin as placed, 59 to 76 % with the tree's
# buffers), where the router left most of its violations in runs 042, 045
# and 047; a third region at 88 % (about 0.57) from there to the channel's
# east side grades that edge (47 to 58 % in a trial placement).
export TOU_DENSITY_REGIONS    = 0 65 42 129.6 77; 42 88 145 129.6 77; 145 88 180 129.6 88
export POST_DETAIL_PLACE_TCL  = $(TOU_FLOW_DIR)/scripts/connect_supplies.tcl

# Timing repair after detailed placement
# Placement repairs only slew and load, so the Makefile runs the flow's
# optional repair step as well and takes its result as 3_place.odb.
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOU_FLOW_DIR)/scripts/connect_supplies.tcl
