# Balmhorn-TOU

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RESULTS = $(BUILD)/results/asap7/tou/base
REPORTS = $(BUILD)/reports/asap7/tou/base
STAMPS  = $(BUILD)/stamps

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 and the other flops without a scan twin are left out.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# Content stamps
# A stage is rebuilt when the content of its inputs changes, whatever their
# dates. Its stamp is named by a hash of those inputs and of the stage
# before it, so a stamp that exists is a build of exactly that content.
content_hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

TOOLS_HASH := $(shell (echo '$(DONT_USE)'; openroad -version; yosys -V; cat $(FLOW_HOME)/platforms/asap7/config.mk) | sha256sum | cut -c1-16)

# Of design.json only the top and the RTL files count, so that a change to the
# bench's runs does not rebuild the layout.
SYNTH_DESIGN = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], *d["files"])')
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.mk constraints/tou_flow.sdc
FLOORPLAN_INPUTS = constraints/tou_func.sdc flow/floorplan.mk \
	flow/scripts/outline.tcl flow/scripts/pins.tcl flow/scripts/macro_columns.tcl \
	flow/scripts/macros.tcl flow/scripts/scan_replace.tcl flow/scripts/tapcell.tcl \
	flow/scripts/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/scripts/scan_stitch.tcl flow/scripts/connect_supplies.tcl \
	flow/scripts/place_density.tcl flow/scripts/post_global_place.tcl

SYNTH_HASH     := $(call content_hash,$(TOOLS_HASH) $(SYNTH_DESIGN),$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),$(FLOORPLAN_INPUTS))
# The global placer's largest step coefficient: the flow's 1.05 unless a
# revision sets another, which then counts in the placement's hash.
PLACE_STEP ?= 1.05
# An overflow at which the global placer stops, above the flow's 0.10, for a
# netlist whose placer diverges below it; it counts in the hash when given.
PLACE_OVERFLOW ?=
PLACE_HASH     := $(call content_hash,$(FLOORPLAN_HASH)$(if $(filter-out 1.05,$(PLACE_STEP)), step $(PLACE_STEP))$(if $(PLACE_OVERFLOW), overflow $(PLACE_OVERFLOW)),$(PLACE_INPUTS))

.PHONY: synth floorplan place
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)

# Flow stages
$(STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(STAMPS)/synth.*
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) clean_place
	$(ORFS) do-place MAX_PLACE_STEP_COEF=$(PLACE_STEP) $(if $(PLACE_OVERFLOW),GLOBAL_PLACEMENT_ARGS="-overflow $(PLACE_OVERFLOW)")
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

# Clock tree, routing and final stages
include flow/backend.mk

# Global route timed one corner at a time, as sign-off times: slack, the
# clk and axi_clk crossings, register clock spread, port registers against
# the 55.6 ps window and macro advance
.PHONY: grt-timing
grt-timing: grt-hold
	for corner in SS FF; do \
	  TOU_CORNER=$$corner TOU_RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/grt_corner.tcl > $(REPORTS)/grt_$$corner.txt 2>&1 || exit 1; \
	  grep "^GRT" $(REPORTS)/grt_$$corner.txt; \
	done

# Placed timing at the slow corner
.PHONY: timing-place
timing-place: place
	TOU_ODB=$(RESULTS)/3_place.odb TOU_SDC=constraints/tou_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/scripts/report_timing.tcl > $(REPORTS)/3_place_timing_ss.txt
	cat $(REPORTS)/3_place_timing_ss.txt

# Layout picture
.PHONY: picture
picture: place
	TOU_ODB=$(RESULTS)/3_place.odb TOU_SHAPES=$(REPORTS)/3_place_shapes.txt $(OPENROAD) flow/scripts/picture.tcl
	klayout -zz -r flow/scripts/picture.py -rd shapes_file=$(REPORTS)/3_place_shapes.txt -rd png_file=$(REPORTS)/3_place.png

# Floorplan and scan check
CHECK_FLOORPLAN = TOU_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb TOU_FLOW_DIR=flow \
	TOU_SCAN_CHAINS_FILE=$(RESULTS)/scan_chains.txt $(OPENROAD) flow/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: place
	TOU_PLACED_ODB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# The same check on a copy with one macro unmirrored must fail, and must say why.
check-floorplan-fails: place
	mkdir -p $(BUILD)/broken
	TOU_ODB=$(RESULTS)/3_place.odb TOU_BROKEN_ODB=$(BUILD)/broken/3_place.odb \
	  $(OPENROAD) tests/cases/unmirror_macro.tcl
	if TOU_PLACED_ODB=$(BUILD)/broken/3_place.odb $(CHECK_FLOORPLAN) > $(BUILD)/broken/check.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep "^FAIL macro .* expected MY" $(BUILD)/broken/check.log

# Constraints and taps by the sign-off tool, before routing
.PHONY: signoff-early
signoff-early: place
	signoff run signoff/tou.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

.PHONY: ci-flow
ci-flow: check-floorplan check-floorplan-fails signoff-early

# Testbench, mutants and the design description by the sign-off tool
.PHONY: bench
bench:
	signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Final revision
# Its RTL change and its bench change are patches that we apply to a copy of
# the frozen sources in build/fwd. A hunk that does not apply exactly stops the
# build. Its synthesis and floorplan go to their own folder.
# Its design description names the sources under build/fwd, so the list is
# rewritten when FWD is given elsewhere.
FWD         = build/fwd
FWD_BUILD   = build/fwd_flow
FWD_FILES   = $(patsubst build/fwd/%,$(FWD)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/fwd/design.json"))["files"]))'))
FWD_PATCH   = patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(FWD)

.PHONY: fwd-sources fwd-bench fwd-synth fwd-floorplan fwd-place fwd-cts fwd-grt fwd-route fwd-grt-timing
fwd-sources:
	rm -rf $(FWD)
	mkdir -p $(FWD)
	cp -r rtl model tb $(FWD)/
	$(FWD_PATCH) < eco/fwd/rtl.patch
	$(FWD_PATCH) < eco/fwd/tb.patch

fwd-bench: fwd-sources
	signoff run signoff/tou_fwd.toml --only lock,design,bench,coverage,mutants --out build/signoff_fwd_bench

fwd-synth: fwd-sources
	$(MAKE) synth RTL_FILES="$(FWD_FILES)" BUILD=$(FWD_BUILD)

fwd-floorplan: fwd-sources
	$(MAKE) floorplan RTL_FILES="$(FWD_FILES)" BUILD=$(FWD_BUILD)

# Later stages of the final revision, with the base's scripts and outline.
# Its global placer diverges once the overflow is down to 0.12 to 0.19, and
# is not always caught: at a step coefficient of 1.05 (run 038), and at 1.03
# on a trial netlist of run 044 (overflow 0.118 at iteration 720, then 0.42
# and 20 m of wire). It therefore stops at 0.15.
# Its stages run on six threads, the count at which that was seen, so that
# they repeat exactly.
FWD_PLACE_STEP     = 1.03
FWD_PLACE_OVERFLOW = 0.15
FWD_NUM_CORES      = 6
# Its setup repair at global route removes no buffers (flow/backend.mk).
FWD_GRT_KEEP_BUFFERS = 1

.PHONY: fwd-eco fwd-final
fwd-place fwd-cts fwd-grt fwd-grt-timing: fwd-sources
	$(MAKE) $(patsubst fwd-%,%,$@) RTL_FILES="$(FWD_FILES)" BUILD=$(FWD_BUILD) PLACE_STEP=$(FWD_PLACE_STEP) \
	  PLACE_OVERFLOW=$(FWD_PLACE_OVERFLOW) NUM_CORES=$(FWD_NUM_CORES) TOU_GRT_KEEP_BUFFERS=$(FWD_GRT_KEEP_BUFFERS)

# The detailed route and the stages after it run on the base's route thread
# count, once the global route has run on six.
FWD_ROUTE_CORES = 12

fwd-route fwd-eco fwd-final: fwd-grt-timing
	$(MAKE) $(patsubst fwd-%,%,$@) RTL_FILES="$(FWD_FILES)" BUILD=$(FWD_BUILD) PLACE_STEP=$(FWD_PLACE_STEP) \
	  PLACE_OVERFLOW=$(FWD_PLACE_OVERFLOW) NUM_CORES=$(FWD_ROUTE_CORES) TOU_GRT_KEEP_BUFFERS=$(FWD_GRT_KEEP_BUFFERS)

# The final revision's floorplan against the base's: outline, pins, macro
# placement and power grid, compared line by line on the placed databases,
# and the same comparison with one of the final revision's macros moved one
# site, which must fail on that macro.
FWD_RESULTS = $(FWD_BUILD)/results/asap7/tou/base
SIGNATURE = $(OPENROAD) tests/frozen/floorplan_signature.tcl

.PHONY: check-frozen check-frozen-fails
check-frozen: place fwd-place
	mkdir -p build/frozen
	TOU_ODB=$(RESULTS)/3_place.odb TOU_SIGNATURE=build/frozen/base.txt $(SIGNATURE)
	TOU_ODB=$(FWD_RESULTS)/3_place.odb TOU_SIGNATURE=build/frozen/fwd.txt $(SIGNATURE)
	diff build/frozen/base.txt build/frozen/fwd.txt

check-frozen-fails: check-frozen
	TOU_ODB=$(FWD_RESULTS)/3_place.odb TOU_BROKEN_ODB=build/frozen/moved.odb $(OPENROAD) tests/cases/move_macro.tcl
	TOU_ODB=build/frozen/moved.odb TOU_SIGNATURE=build/frozen/moved.txt $(SIGNATURE)
	if diff build/frozen/base.txt build/frozen/moved.txt > build/frozen/moved.diff; then \
	  echo "the frozen floorplan comparison passed a moved macro"; exit 1; fi
	grep "^> macro " build/frozen/moved.diff

# Checks of the final revision
# The checks of tests/checks.mk run on the final revision's sources and flow
# results, with their own output folder. check-util-fwd holds the netlist after
# scan replacement to the limit, as check-util does for the base.
FWD_CHECKS     = $(CHECKS)/fwd
FWD_CHECK_ARGS = --no-print-directory RTL_FILES="$(FWD_FILES)" TOU_RESULTS=$(FWD_RESULTS) CHECKS=$(FWD_CHECKS)

.PHONY: check-util-fwd check-xprop-fwd check-xprop-synth-fwd check-xprop-place-fwd
.PHONY: check-xprop-fails-fwd check-xprop-place-fails-fwd fwd-checks fwd-checks-fail
check-util-fwd: fwd-place
	$(MAKE) $(FWD_CHECK_ARGS) check-util

check-xprop-fwd: fwd-sources
	$(MAKE) $(FWD_CHECK_ARGS) check-xprop

check-xprop-synth-fwd: fwd-synth
	$(MAKE) $(FWD_CHECK_ARGS) check-xprop-synth

check-xprop-place-fwd: fwd-place
	$(MAKE) $(FWD_CHECK_ARGS) check-xprop-place

check-xprop-fails-fwd: fwd-sources
	$(MAKE) $(FWD_CHECK_ARGS) check-xprop-fails

check-xprop-place-fails-fwd: fwd-place
	$(MAKE) $(FWD_CHECK_ARGS) check-xprop-place-fails

# Placement goes first, so that a synthesis it needs runs on the final
# revision's thread count.
fwd-checks: check-util-fwd check-xprop-fwd check-xprop-synth-fwd check-xprop-place-fwd
fwd-checks-fail: check-xprop-fails-fwd check-xprop-place-fails-fwd

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Four-state, scan shift and Vt mix checks
include tests/checks.mk

# Whole sign-off
# Both revisions from a clean checkout to GDS, one after the other, each with
# the sign-off command on every group in both modes and the project's own
# checks on its final database and netlist; it fails if either revision fails.
# The drop analysis is fed at the chip's bump sites, which
# flow/scripts/power_sources.tcl writes from the final database into
# signoff/tou.sources.toml (committed with each signed-off layout).
SOURCES = signoff/tou.sources.toml

.PHONY: sources final-checks signoff
sources: final
	TOU_ODB=$(RESULTS)/6_final.odb TOU_SOURCES=$(SOURCES) $(OPENROAD) flow/scripts/power_sources.tcl

final-checks: final
	$(MAKE) check-xprop-final check-scan-final check-vt-final check-util-final check-util-fails check-drc-final

signoff: sources
	status=0; \
	signoff run signoff/tou.toml --out build/signoff || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) signoff-fwd || status=1; \
	exit $$status

# The final revision's layout, signed off like the base's (make signoff runs
# this after the base). Its drop analysis reads the base's bump sites, since
# the grid and outline are the base's.
.PHONY: fwd-final-checks signoff-fwd
fwd-final-checks: fwd-final
	$(MAKE) $(FWD_CHECK_ARGS) check-xprop-final check-scan-final check-vt-final check-util-final check-drc-final

signoff-fwd: fwd-final
	status=0; \
	signoff run signoff/tou_fwd.toml --out build/signoff_fwd || status=1; \
	$(MAKE) fwd-final-checks || status=1; \
	$(MAKE) fwd-checks || status=1; \
	exit $$status

# Hand-off views
# GDS, netlist, parasitics and constraints come from the final stage; the
# abstract and the timing models at SS and FF from views.tcl.
VIEWS = build/views

.PHONY: views
views: final
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(VIEWS)/
	for corner in SS FF; do \
	  TOU_CORNER=$$corner TOU_ODB=$(RESULTS)/6_final.odb TOU_SPEF=$(RESULTS)/6_final.spef TOU_VIEWS=$(VIEWS) \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/scripts/views.tcl || exit 1; \
	done
	ls -l $(VIEWS)

# The test command that CI runs
.PHONY: ci
ci: bench fwd-bench ci-flow check-frozen-fails
	$(MAKE) checks checks-fail
	$(MAKE) fwd-checks fwd-checks-fail
