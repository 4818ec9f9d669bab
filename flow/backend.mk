# Clock tree, routing and final stages

CTS_INPUTS = flow/cts.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_trunk.tcl flow/scripts/cts_tap_balance.tcl flow/scripts/post_cts.tcl \
	flow/scripts/cts_arrival.tcl flow/scripts/cts_axi_branch.tcl flow/scripts/cts_macro_clock.tcl \
	flow/scripts/cts_report.tcl flow/scripts/cts_leaf_outliers.tcl flow/scripts/cts_gate_trim.tcl flow/scripts/route_slack.tcl \
	flow/scripts/gate_split.tcl flow/scripts/port_buffers.tcl flow/scripts/hold_repair.tcl \
	constraints/tou_flow.sdc constraints/tou_func.sdc /opt/signoff/sdc.tcl
GRT_INPUTS = flow/route.mk flow/scripts/global_route.tcl flow/scripts/route_prepare.tcl \
	flow/scripts/route_report.tcl flow/scripts/route_slack.tcl
HOLD_INPUTS = flow/scripts/crossing_hold.tcl flow/scripts/hold_repair.tcl flow/scripts/route_slack.tcl \
	constraints/tou_func.sdc /opt/signoff/sdc.tcl
PROBE_INPUTS = flow/scripts/route_probe.tcl
REPAIR_INPUTS = flow/scripts/grt_repair.tcl flow/scripts/route_slack.tcl flow/scripts/hold_repair.tcl
ROUTE_INPUTS = flow/route.mk flow/scripts/route_detail.tcl
ECO_INPUTS   = flow/route.mk flow/scripts/eco.tcl flow/scripts/route_slack.tcl flow/scripts/hold_repair.tcl \
	flow/scripts/crossing_hold.tcl constraints/tou_func.sdc
FINAL_INPUTS = flow/route.mk flow/scripts/route_final.tcl flow/backend.mk

# The detailed route stops after its eighth iteration (they count from zero),
# the count at which run 049 routed both revisions, one after the other,
# within the time of one session, with whatever violations are left;
# TOU_DRT_END_ITERATION= (empty) routes to the router's own end, and
#   make signoff TOU_DRT_END_ITERATION=1
# is a quick pass. The count is part of the route's hash. The ECO is fill
# only unless TOU_ECO_REPAIR=1.
TOU_DRT_END_ITERATION ?= 7
# The repairing ECO (TOU_ECO_REPAIR=1) is off by default: its router takes
# the whole design again in more memory than the route (eco.tcl), which on
# this design does not fit in the machine's 47 GB (run 048). Timing is
# therefore repaired at global route, before the detailed route.
TOU_ECO_REPAIR        ?= 0
# The probe route, whose wires give the parasitics that the global route
# is repaired with before the full route: two iterations route every net.
# The full route starts from that repair only with TOU_PROBE_REPAIR=1. Its
# cells land after the congestion iterations, and the route from it converged
# much more slowly (run 046), so by default the route starts from the global
# route.
TOU_PROBE_REPAIR        ?= 0
TOU_PROBE_END_ITERATION ?= 1
# Setup moves of that repair
TOU_REPAIR_SETUP_ITERATIONS ?= 400
# The ECO's router carries on from the route's wires and, unless bounded here,
# runs to the router's own last iteration.
TOU_ECO_DRT_END_ITERATION ?=

# Detailed route by its own step, because the flow's do-route would run
# global routing again. Fill is left to the ECO stage. The router writes its
# violations after every iteration, so that a route that does not converge
# can be read where it stands.
DRT_ARGS = -verbose 1 -drc_report_iter_step 1 $(if $(TOU_DRT_END_ITERATION),-droute_end_iter $(TOU_DRT_END_ITERATION))

CTS_HASH   := $(call content_hash,$(PLACE_HASH),$(CTS_INPUTS))
# Setup repair at global route can be run without buffer removal
# (TOU_GRT_KEEP_BUFFERS=1). On the final revision's global route of run 048
# one removed buffer put a macro's address input from -347.6 to -812.0 ps,
# and the repair kept it.
TOU_GRT_KEEP_BUFFERS ?= 0
GRT_KEEP_BUFFERS = $(if $(filter 1,$(TOU_GRT_KEEP_BUFFERS)),SKIP_BUFFER_REMOVAL=1)

# A track reserve given on the command line (TOU_GRT_ADJUST) counts in the
# global route's hash; its default is in route.mk, which counts as a file.
GRT_HASH   := $(call content_hash,$(CTS_HASH) $(TOU_GRT_ADJUST)$(if $(GRT_KEEP_BUFFERS), keep buffers),$(GRT_INPUTS))
HOLD_HASH  := $(call content_hash,$(GRT_HASH),$(HOLD_INPUTS))
# The route counts its router arguments, not this whole file, so that a change
# to the later stages here does not route again (four and a half hours).
PROBE_HASH  := $(call content_hash,$(HOLD_HASH) $(TOU_PROBE_END_ITERATION),$(PROBE_INPUTS))
REPAIR_HASH := $(call content_hash,$(PROBE_HASH) $(TOU_REPAIR_SETUP_ITERATIONS),$(REPAIR_INPUTS))
ROUTE_START := $(if $(filter 1,$(TOU_PROBE_REPAIR)),repair.$(REPAIR_HASH),hold.$(HOLD_HASH))
ROUTE_START_DB := $(if $(filter 1,$(TOU_PROBE_REPAIR)),5_1_grt_repair,5_1_grt)
ROUTE_HASH := $(call content_hash,$(ROUTE_START) $(DRT_ARGS),$(ROUTE_INPUTS))
ECO_HASH   := $(call content_hash,$(ROUTE_HASH) $(TOU_ECO_REPAIR) $(TOU_ECO_DRT_END_ITERATION),$(ECO_INPUTS))
FINAL_HASH := $(call content_hash,$(ECO_HASH),$(FINAL_INPUTS))

.PHONY: cts grt grt-hold probe grt-repair route eco final
cts: $(STAMPS)/cts.$(CTS_HASH)
grt: $(STAMPS)/grt.$(GRT_HASH)
grt-hold: $(STAMPS)/hold.$(HOLD_HASH)
probe: $(STAMPS)/probe.$(PROBE_HASH)
grt-repair: $(STAMPS)/repair.$(REPAIR_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/grt.*
	$(ORFS) clean_route
	$(GRT_KEEP_BUFFERS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt_setup.odb
	touch $@

# Hold on the clk and axi_clk crossings, with one corner loaded: corner,
# database read, database written (none for a check) and parasitics
crossing_hold = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/crossing_hold.tcl RUN_LOG_NAME_STEM=$(5) \
	TOU_CORNER=$(1) TOU_HOLD_INPUT=$(2) TOU_HOLD_OUTPUT=$(3) TOU_HOLD_PARASITICS=$(4)

# Repaired at FF, where hold is tight, then at SS, and checked at FF again
$(STAMPS)/hold.$(HOLD_HASH): $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(STAMPS)/hold.* $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_hold_ff.odb
	$(call crossing_hold,FF,5_1_grt_setup.odb,5_1_grt_hold_ff.odb,global_route,5_1_grt_hold_ff)
	$(call crossing_hold,SS,5_1_grt_hold_ff.odb,5_1_grt.odb,global_route,5_1_grt_hold_ss)
	$(call crossing_hold,FF,5_1_grt.odb,,global_route,5_1_grt_check_ff)
	touch $@

# Probe route and the repair of the global route with its parasitics
$(STAMPS)/probe.$(PROBE_HASH): $(STAMPS)/hold.$(HOLD_HASH)
	rm -f $(STAMPS)/probe.* $(RESULTS)/5_1_probe.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_probe.tcl RUN_LOG_NAME_STEM=5_1_probe \
	  TOU_PROBE_END_ITERATION=$(TOU_PROBE_END_ITERATION)
	test -f $(RESULTS)/5_1_probe.odb
	touch $@

$(STAMPS)/repair.$(REPAIR_HASH): $(STAMPS)/probe.$(PROBE_HASH)
	rm -f $(STAMPS)/repair.* $(RESULTS)/5_1_grt_repair.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  TOU_REPAIR_SETUP_ITERATIONS=$(TOU_REPAIR_SETUP_ITERATIONS)
	test -f $(RESULTS)/5_1_grt_repair.odb
	touch $@

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/$(ROUTE_START)
	rm -f $(STAMPS)/route.*
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_detail.tcl RUN_LOG_NAME_STEM=5_2_route \
	  DETAILED_ROUTE_ARGS="$(DRT_ARGS)" TOU_ROUTE_START=$(ROUTE_START_DB)
	test -f $(RESULTS)/5_2_route.odb
	touch $@

# ECO, started from 5_2_route.odb every time. A repairing ECO mends the
# crossings' hold on the routed wires first, at FF and then at SS, and
# checks them at both corners on its result.
ECO_HOLD = $(if $(filter 1,$(TOU_ECO_REPAIR)),$(call crossing_hold,$(1),$(2),$(3),$(4),$(5)))

$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/eco.*
	rm -f $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.* $(RESULTS)/5_2_eco_hold*
	$(call ECO_HOLD,FF,5_2_route.odb,5_2_eco_hold_ff.odb,extraction,5_2_eco_hold_ff)
	$(call ECO_HOLD,SS,5_2_eco_hold_ff.odb,5_2_eco_hold.odb,extraction,5_2_eco_hold_ss)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco TOU_ECO_REPAIR=$(TOU_ECO_REPAIR) \
	  TOU_ECO_DRT_END_ITERATION=$(TOU_ECO_DRT_END_ITERATION)
	test -f $(RESULTS)/5_3_fillcell.odb
	$(call ECO_HOLD,FF,5_3_fillcell.odb,,5_2_eco_final.spef,5_2_eco_check_ff)
	$(call ECO_HOLD,SS,5_3_fillcell.odb,,5_2_eco_final.spef,5_2_eco_check_ss)
	$(ORFS) do-5_route do-5_route.sdc
	touch $@

# The kit has no layout for the line buffer macro, so the GDS holds an empty
# cell of its LEF name and sign-off treats it as a black box.
GDS_ALLOW_EMPTY = fakeram7_64x256

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/final.*
	$(ORFS) clean_finish
	$(ORFS) do-final
	$(ORFS) do-gds GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)
	touch $@

# Clock tree figures at both corners
.PHONY: clock-report
clock-report: cts
	cat $(REPORTS)/4_cts_clock.txt
