# Cluj-CORR build

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4
PYTHON ?= python3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAMP := $(PYTHON) scripts/stamp.py
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

LANE := build/corr_lane
TOP := build/corr_top
CORNERS := SS TT FF
# The lane database that the top's views and clock figures come from
LANE_VIEW_DB ?= final.odb

.PHONY: bench-cases bench-cases-fails result-port check-clock-tree check-clock-tree-fails signoff ci-steps lane-cts lane-route lane-eco lane-clean lane-final top-cts top-route top-clean top-final model-test all lane top lane-synth lane-floorplan lane-place lane-views top-synth top-floorplan top-place \
        ci check-design-files check-floorplan check-floorplan-fails early early-lane early-top signoff-design clean FORCE

all: lane top

lane: lane-place lane-views $(LANE)/timing_place_func_l.done runs/corr_lane_place.png
top: top-place $(TOP)/timing_place_func_l.done runs/corr_top_place.png

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-views: $(LANE)/corr_lane.lef $(foreach corner,$(CORNERS),$(LANE)/corr_lane_$(corner).lib)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# Content stamps: a stage reruns only when the content of its inputs changes
FLOW_COMMON := flow/common.tcl
FLOW_BACKEND := flow/common.tcl flow/backend.tcl
SYNTH_INPUTS = flow/synth.tcl $(call rtl_files,$(1))
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pins/$(1).pins \
                   flow/$(1)_floorplan.tcl flow/$(1)_pdn.tcl $(wildcard sdc/$(1)*.sdc) \
                   $(if $(filter corr_top,$(1)),$(LANE)/corr_lane.lef)
PLACE_INPUTS = $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl $(wildcard sdc/$(1)*.sdc)

build/%/synth.stamp: FORCE
	@$(STAMP) $@ $(call SYNTH_INPUTS,$*)
build/%/floorplan.stamp: FORCE
	@$(STAMP) $@ $(call FLOORPLAN_INPUTS,$*)
build/%/place.stamp: FORCE
	@$(STAMP) $@ $(call PLACE_INPUTS,$*)
build/%/views.stamp: FORCE
	@mkdir -p build/$*
	@echo "$(LANE_VIEW_DB)" | cmp -s - build/$*/views_db.txt || echo "$(LANE_VIEW_DB)" > build/$*/views_db.txt
	@$(STAMP) $@ $(FLOW_COMMON) flow/views.tcl build/$*/views_db.txt $(wildcard sdc/$**.sdc)

# Synthesis
$(LANE)/synth.v: $(LANE)/synth.stamp
	DESIGN=corr_lane OUT=$(LANE) PERIOD_PS=814.6 RTL_FILES="$(call rtl_files,corr_lane)" \
	  yosys -q -l $(LANE)/synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(LANE)/synth_stat.txt | head -2

$(TOP)/synth.v: $(TOP)/synth.stamp
	DESIGN=corr_top OUT=$(TOP) PERIOD_PS=814.6 BLACKBOX=corr_lane KEEP_MODULES="corr_lane_stage corr_prefix_adder" RTL_FILES="$(call rtl_files,corr_top)" \
	  yosys -q -l $(TOP)/synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(TOP)/synth_stat.txt | head -2

# Floorplan, scan swap, pins, taps and power grid
$(LANE)/2_floorplan.odb: $(LANE)/synth.v $(LANE)/floorplan.stamp
	DESIGN=corr_lane OUT=$(LANE) $(OPENROAD) -log $(LANE)/floorplan.log flow/floorplan.tcl > /dev/null

# The top's floorplan and placement follow the lane abstract's content, so a lane rerun that leaves its
# outline and pins alone does not place the top again. The later stages take the lane's timing views.
# The lane's abstract and slow view are made when missing and otherwise taken as they stand, since as
# prerequisites, even order-only ones, they would pull the lane's whole back end first.
$(TOP)/floorplan.stamp: FORCE
	@test -f $(LANE)/corr_lane.lef || $(MAKE) $(LANE)/corr_lane.lef
	@test -f $(LANE)/corr_lane_SS.lib || $(MAKE) $(LANE)/corr_lane_SS.lib
	@$(STAMP) $@ $(call FLOORPLAN_INPUTS,corr_top)
$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.stamp
	DESIGN=corr_top OUT=$(TOP) BLOCK_LEF=$(LANE)/corr_lane.lef BLOCK_LIB_SS=$(LANE)/corr_lane_SS.lib \
	  $(OPENROAD) -log $(TOP)/floorplan.log flow/floorplan.tcl > /dev/null

# Placement, scan chains, repair and legalisation
$(LANE)/3_place.odb: $(LANE)/2_floorplan.odb $(LANE)/place.stamp
	DESIGN=corr_lane OUT=$(LANE) PLACE_DENSITY=0.65 SCAN_CHAINS="0 1" \
	  $(OPENROAD) -log $(LANE)/place.log flow/place.tcl > /dev/null
	@grep "^timing:" $(LANE)/place.log

# The top is placed at 35% density: at 60% (runs top-4 and top-5) its logic stood in one block between the SRAM
# columns, where the detailed router's first pass left most of its 98,057 violations, while the rest of the
# south half stayed nearly empty; its cells fill 21.7% of the free area.
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/place.stamp
	DESIGN=corr_top OUT=$(TOP) PLACE_DENSITY=0.35 SCAN_CHAINS="16 17 18 19" BLOCK_LIB_SS=$(LANE)/corr_lane_SS.lib \
	  $(OPENROAD) -log $(TOP)/place.log flow/place.tcl > /dev/null
	@grep "^timing:" $(TOP)/place.log

# Clock tree, repair on the tree, routing, final files and GDS
CTS_INPUTS = $(FLOW_BACKEND) flow/cts.tcl flow/scan_restitch.tcl $(wildcard sdc/$(1)*.sdc) \
  $(wildcard flow/$(1)_cts.tcl flow/$(1)_trunk.tcl flow/$(1)_gates.tcl flow/$(1)_balance.tcl flow/$(1)_scan_balance.tcl) \
  $(if $(wildcard flow/$(1)_gate_split.tcl),flow/$(1)_gate_split.tcl flow/lane_gate_split.tcl)
REPAIR_INPUTS = $(FLOW_BACKEND) flow/cts_repair.tcl flow/scan_enable.tcl flow/report.tcl $(wildcard sdc/$(1)*.sdc)
GRT_INPUTS = $(FLOW_BACKEND) flow/global_route.tcl flow/scan_enable.tcl flow/report.tcl $(wildcard sdc/$(1)*.sdc)
ROUTE_INPUTS = $(FLOW_BACKEND) flow/route.tcl flow/route_report.tcl $(wildcard sdc/$(1)*.sdc)
ECO_INPUTS = $(FLOW_BACKEND) flow/eco.tcl flow/route_report.tcl flow/scan_enable.tcl $(wildcard sdc/$(1)*.sdc)
CLEAN_INPUTS = $(FLOW_BACKEND) flow/route_clean.tcl flow/route_report.tcl $(wildcard sdc/$(1)*.sdc)
FINAL_INPUTS = $(FLOW_BACKEND) flow/final.tcl flow/report.tcl flow/gds.sh $(wildcard sdc/$(1)*.sdc)

build/%/cts.stamp: FORCE
	@$(STAMP) $@ $(call CTS_INPUTS,$*)
build/%/repair.stamp: FORCE
	@$(STAMP) $@ $(call REPAIR_INPUTS,$*)
build/%/grt.stamp: FORCE
	@$(STAMP) $@ $(call GRT_INPUTS,$*)
build/%/route.stamp: FORCE
	@$(STAMP) $@ $(call ROUTE_INPUTS,$*)
build/%/eco.stamp: FORCE
	@$(STAMP) $@ $(call ECO_INPUTS,$*)
build/%/clean.stamp: FORCE
	@$(STAMP) $@ $(call CLEAN_INPUTS,$*)
build/%/final.stamp: FORCE
	@$(STAMP) $@ $(call FINAL_INPUTS,$*)

LANE_ENV := DESIGN=corr_lane OUT=$(LANE)
TOP_ENV = DESIGN=corr_top OUT=$(TOP) BLOCK_LEF=$(LANE)/corr_lane.lef \
  BLOCK_LIB_SS=$(LANE)/corr_lane_SS.lib BLOCK_LIB_FF=$(LANE)/corr_lane_FF.lib

$(LANE)/4_1_tree.odb: $(LANE)/3_place.odb $(LANE)/cts.stamp
	$(LANE_ENV) SCAN_CHAINS="0 1" $(OPENROAD) -log $(LANE)/cts.log flow/cts.tcl > /dev/null
$(LANE)/4_cts.odb: $(LANE)/4_1_tree.odb $(LANE)/repair.stamp
	$(LANE_ENV) $(OPENROAD) -log $(LANE)/cts_repair.log flow/cts_repair.tcl > /dev/null
	@grep "^timing:" $(LANE)/cts_repair.log
$(LANE)/5_1_grt.odb: $(LANE)/4_cts.odb $(LANE)/grt.stamp
	$(LANE_ENV) $(OPENROAD) -log $(LANE)/grt.log flow/global_route.tcl > /dev/null
	@grep "^timing:" $(LANE)/grt.log
$(LANE)/5_route.odb: $(LANE)/5_1_grt.odb $(LANE)/route.stamp
	$(LANE_ENV) $(OPENROAD) -log $(LANE)/route.log flow/route.tcl > /dev/null
	@grep "^route:" $(LANE)/route.log
# The lane's last setup and hold misses are repaired on its extracted wires, and every net is routed again
$(LANE)/5_3_eco.odb: $(LANE)/5_route.odb $(LANE)/eco.stamp
	$(LANE_ENV) $(OPENROAD) -log $(LANE)/eco.log flow/eco.tcl > /dev/null
	@grep -E "^(eco|route):" $(LANE)/eco.log
# The nets of any violation that the ECO's route left are routed again (flow/route_clean.tcl)
$(LANE)/5_4_clean.odb: $(LANE)/5_3_eco.odb $(LANE)/clean.stamp
	$(LANE_ENV) CLEAN_SOURCE=5_3_eco.odb CLEAN_REPORT=5_3_eco_drc.rpt $(OPENROAD) -log $(LANE)/clean.log \
	  flow/route_clean.tcl > /dev/null
	@grep -E "^(route_clean|route):" $(LANE)/clean.log
$(LANE)/final.odb: $(LANE)/5_4_clean.odb $(LANE)/final.stamp
	$(LANE_ENV) FINAL_SOURCE=5_4_clean.odb $(OPENROAD) -log $(LANE)/final.log flow/final.tcl > /dev/null
	@grep "^timing:" $(LANE)/final.log
$(LANE)/final.gds: $(LANE)/final.odb
	flow/gds.sh corr_lane $(LANE)

lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-eco: $(LANE)/5_3_eco.odb
lane-clean: $(LANE)/5_4_clean.odb
lane-final: $(LANE)/final.gds

# Lane clock tree figures, one mode and corner a session; the top balances to the slow func_h mean.
# They come from the database that the views come from: the routed lane unless LANE_VIEW_DB names another.
$(LANE)/clock_tree_%.txt: $(LANE)/$(LANE_VIEW_DB) $(LANE)/views.stamp scripts/clock_tree.tcl
	$(LANE_ENV) STAGE_DB=$(LANE_VIEW_DB) MODE=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) \
	  CORNER=$(word 3,$(subst _, ,$*)) REPORT=$@ $(OPENROAD) -log $(LANE)/clock_tree_$*.log scripts/clock_tree.tcl > /dev/null

$(TOP)/clock_tree_%.txt: $(TOP)/final.odb scripts/clock_tree.tcl $(LANE)/clock_tree_%.txt
	$(TOP_ENV) MODE=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) REPORT=$@ \
	  LANE_REPORT=$(LANE)/clock_tree_$*.txt $(OPENROAD) -log $(TOP)/clock_tree_$*.log scripts/clock_tree.tcl > /dev/null

# Insertion delay and skew in both functional modes at both corners
CLOCK_TREE_CASES := func_h_SS func_h_FF func_l_SS func_l_FF
LANE_CLOCK_TREE := $(foreach case,$(CLOCK_TREE_CASES),$(LANE)/clock_tree_$(case).txt)
TOP_CLOCK_TREE := $(foreach case,$(CLOCK_TREE_CASES),$(TOP)/clock_tree_$(case).txt)
check-clock-tree: $(LANE_CLOCK_TREE) $(TOP_CLOCK_TREE)
	$(PYTHON) scripts/checks/clock_tree_limits.py --lane $(LANE_CLOCK_TREE) --top $(TOP_CLOCK_TREE)

# Clock arrival at the result port registers and the slack from res_ready, for the integration notes
$(TOP)/result_port_%.txt: $(TOP)/final.odb scripts/result_port.tcl
	$(TOP_ENV) MODE=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) REPORT=$@ \
	  $(OPENROAD) -log $(TOP)/result_port_$*.log scripts/result_port.tcl > /dev/null
result-port: $(foreach case,$(CLOCK_TREE_CASES),$(TOP)/result_port_$(case).txt)
	@cat $^

# A lane report whose skew is made 200 ps wider
check-clock-tree-fails: $(LANE)/clock_tree_func_h_SS.txt
	mkdir -p build/checks/clock_tree_damaged
	awk '$$1 == "skew_ps" { $$2 += 200 } { print }' $< > build/checks/clock_tree_damaged/clock_tree_func_h_SS.txt
	! $(PYTHON) scripts/checks/clock_tree_limits.py --lane build/checks/clock_tree_damaged/clock_tree_func_h_SS.txt \
	    > build/checks/clock_tree_damaged/check.log 2>&1
	grep -q "FAIL  clock_tree_func_h_SS skew within the level" build/checks/clock_tree_damaged/check.log
	@echo "check-clock-tree-fails: the damaged copy failed as expected"

# The top's back end, on the routed lane's views
$(TOP)/4_1_tree.odb: $(TOP)/3_place.odb $(TOP)/cts.stamp $(LANE)/clock_tree_func_h_SS.txt \
  $(LANE)/clock_tree_scan_shift_SS.txt $(LANE)/corr_lane_SS.lib $(LANE)/corr_lane_FF.lib
	$(TOP_ENV) SCAN_CHAINS="16 17 18 19" LANE_LATENCY=$(LANE)/clock_tree_func_h_SS.txt \
	  LANE_SCAN_LATENCY=$(LANE)/clock_tree_scan_shift_SS.txt \
	  $(OPENROAD) -log $(TOP)/cts.log flow/corr_top_cts.tcl > /dev/null
$(TOP)/4_cts.odb: $(TOP)/4_1_tree.odb $(TOP)/repair.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/cts_repair.log flow/cts_repair.tcl > /dev/null
	@grep "^timing:" $(TOP)/cts_repair.log
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(TOP)/grt.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/grt.log flow/global_route.tcl > /dev/null
	@grep "^timing:" $(TOP)/grt.log
$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb $(TOP)/route.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/route.log flow/route.tcl > /dev/null
	@grep "^route:" $(TOP)/route.log
$(TOP)/5_4_clean.odb: $(TOP)/5_route.odb $(TOP)/clean.stamp
	$(TOP_ENV) CLEAN_SOURCE=5_route.odb CLEAN_REPORT=5_route_drc.rpt $(OPENROAD) -log $(TOP)/clean.log \
	  flow/route_clean.tcl > /dev/null
	@grep -E "^(route_clean|route):" $(TOP)/clean.log
$(TOP)/final.odb: $(TOP)/5_4_clean.odb $(TOP)/final.stamp
	$(TOP_ENV) FINAL_SOURCE=5_4_clean.odb $(OPENROAD) -log $(TOP)/final.log flow/final.tcl > /dev/null
	@grep "^timing:" $(TOP)/final.log
$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds
	BLOCK_GDS=$(LANE)/final.gds flow/gds.sh corr_top $(TOP) $(realpath $(LANE))/corr_lane.lef

top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-clean: $(TOP)/5_4_clean.odb
top-final: $(TOP)/final.gds

# Timing of the second functional mode
$(LANE)/timing_place_func_l.done: $(LANE)/3_place.odb
	DESIGN=corr_lane OUT=$(LANE) MODE=func_l STAGE=place STAGE_DB=3_place.odb \
	  $(OPENROAD) -log $(LANE)/timing_place_func_l.log flow/timing.tcl > /dev/null
	@grep "^timing:" $(LANE)/timing_place_func_l.log
	@touch $@

$(TOP)/timing_place_func_l.done: $(TOP)/3_place.odb
	DESIGN=corr_top OUT=$(TOP) MODE=func_l STAGE=place STAGE_DB=3_place.odb BLOCK_LIB_SS=$(LANE)/corr_lane_SS.lib \
	  $(OPENROAD) -log $(TOP)/timing_place_func_l.log flow/timing.tcl > /dev/null
	@grep "^timing:" $(TOP)/timing_place_func_l.log
	@touch $@

# Lane views for the top, one corner per session
# The top is built on the routed lane; CI's early checks take the placed lane (LANE_VIEW_DB=3_place.odb).
$(LANE)/corr_lane.lef: $(LANE)/$(LANE_VIEW_DB) $(LANE)/views.stamp
	DESIGN=corr_lane OUT=$(LANE) STAGE_DB=$(LANE_VIEW_DB) CORNER=SS VIEW=lef $(OPENROAD) -log $(LANE)/views_lef.log flow/views.tcl > /dev/null

$(LANE)/corr_lane_%.lib: $(LANE)/$(LANE_VIEW_DB) $(LANE)/views.stamp
	DESIGN=corr_lane OUT=$(LANE) STAGE_DB=$(LANE_VIEW_DB) CORNER=$* VIEW=lib $(OPENROAD) -log $(LANE)/views_$*.log flow/views.tcl > /dev/null

# Placement pictures, committed beside the run records
runs/%_place.png: build/%/3_place.odb scripts/placement_image.py
	openroad -exit -no_init -python scripts/placement_image.py $< $@ > /dev/null

# Checks
check-floorplan: $(LANE)/3_place.odb
	openroad -exit -no_init -python scripts/check_floorplan.py $(LANE)

# The check must fail on a damaged copy, naming both faults
check-floorplan-fails: $(LANE)/3_place.odb
	openroad -exit -no_init -python tests/cases/damage_floorplan.py $(LANE) $(LANE)/damaged
	! openroad -exit -no_init -python scripts/check_floorplan.py $(LANE)/damaged > $(LANE)/damaged/check.log 2>&1
	grep -q "^FAIL  pin sides" $(LANE)/damaged/check.log
	grep -q "^FAIL  scan chains" $(LANE)/damaged/check.log
	@echo "check-floorplan-fails: the damaged copy failed as expected"

early: early-lane early-top

early-lane: $(LANE)/3_place.odb
	signoff run -j $(THREADS) signoff/corr_lane.toml --early $(LANE)/3_place.odb --out build/signoff_early_corr_lane

early-top: $(TOP)/synth.v lane-views
	signoff run -j $(THREADS) signoff/corr_top.toml --early $(TOP)/synth.v --out build/signoff_early_corr_top

signoff-design:
	signoff run -j $(THREADS) signoff/corr_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff_design_corr_lane
	signoff run -j $(THREADS) signoff/corr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_design_corr_top

# Sign-off from a clean checkout: both levels to GDS, the command on each level, then the project's own checks.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS ?= 8
signoff: lane-final lane-views top-final
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) signoff/corr_lane.toml || status=1; \
	signoff run -j $(SIGNOFF_JOBS) signoff/corr_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Top testbench cases of tests/top_cases.txt, built as the bench check builds the bench
bench-cases:
	$(PYTHON) scripts/bench_cases.py

# A case list that names an unknown test must fail; it reuses the build of bench-cases, so runs after it
bench-cases-fails: bench-cases
	mkdir -p build/bench_cases_damaged
	printf 'unknown_case  +test=no_such_test\n' > build/bench_cases_damaged/cases.txt
	! $(PYTHON) scripts/bench_cases.py --cases build/bench_cases_damaged/cases.txt --out build/bench_cases \
	    > build/bench_cases_damaged/check.log 2>&1
	grep -q "unknown_case: FAIL" build/bench_cases_damaged/check.log
	@echo "bench-cases-fails: the damaged list failed as expected"

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q model/tests

check-design-files:
	$(PYTHON) scripts/design_files.py --check

# CI stops at placement, so its early top checks read the placed lane's views
ci:
	$(MAKE) ci-steps LANE_VIEW_DB=3_place.odb

ci-steps: model-test check-design-files signoff-design bench-cases bench-cases-fails check-metal-spacing-fails lane-place \
  check-floorplan check-floorplan-fails early

clean:
	rm -rf $(LANE) $(TOP)

FORCE:
include checks.mk
