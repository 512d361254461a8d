# Project's own checks, included by the Makefile

CHECKS := build/checks
CHECK_PYTHON ?= python3
OPENROAD_PYTHON := openroad -exit -no_init -python
export FLOW_HOME ?= /opt/orfs/flow

# Databases and netlists the checks read: the final ones after a whole build. For a placed build, set
# CHECK_STAGE=3_place; flat timing still needs the routed netlists and SPEF.
CHECK_STAGE ?= final
LEVEL ?= corr_lane
NETLIST ?= build/$(LEVEL)/$(CHECK_STAGE).v
LANE_NETLIST ?= build/corr_lane/$(CHECK_STAGE).v
TOP_NETLIST ?= build/corr_top/$(CHECK_STAGE).v
LANE_DATABASE ?= build/corr_lane/$(CHECK_STAGE).odb
TOP_DATABASE ?= build/corr_top/$(CHECK_STAGE).odb
LANE_FLOORPLAN ?= build/corr_lane/2_floorplan.odb
LANE_SPEF ?= build/corr_lane/final.spef
TOP_SPEF ?= build/corr_top/final.spef

# A level's netlist; the top's takes the lane's netlist for its lane instances
level_netlist = $(if $(filter corr_top,$(1)),$(TOP_NETLIST),$(LANE_NETLIST))
level_blocks = $(if $(filter corr_top,$(1)),--block corr_lane=$(LANE_NETLIST))
level_database = $(if $(filter corr_top,$(1)),$(TOP_DATABASE),$(LANE_DATABASE) $(LANE_FLOORPLAN))

CHECK_TARGETS := check-four-state check-latencies check-slvt-corr_lane check-slvt-corr_top \
                 check-utilisation-corr_lane check-utilisation-corr_top check-scan-shift-corr_lane \
                 check-scan-shift-corr_top check-flat-timing check-clock-mux check-clock-tree \
                 check-metal-spacing-corr_lane check-metal-spacing-corr_top
CHECK_FAIL_TARGETS := check-four-state-fails check-latencies-fails check-slvt-fails check-utilisation-fails \
                      check-scan-shift-fails check-flat-timing-fails check-clock-mux-fails check-clock-tree-fails \
                      check-metal-spacing-fails

# The per-level targets come from pattern rules, which make skips for phony targets, so they are left out here
.PHONY: checks checks-fails check-four-state check-latencies check-flat-timing check-clock-mux $(CHECK_FAIL_TARGETS) check-slvt \
        check-utilisation check-scan-shift check-metal-spacing

# Every check, each one run even when an earlier one fails
checks checks-fails:
	@failed=""; \
	for target in $(if $(filter checks,$@),$(CHECK_TARGETS),$(CHECK_FAIL_TARGETS)); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL$$failed"; exit 1; fi; \
	echo "$@: PASS all $(words $(if $(filter checks,$@),$(CHECK_TARGETS),$(CHECK_FAIL_TARGETS))) targets"

# No control output of corr_top is unknown after each reset (Icarus)
check-four-state:
	$(CHECK_PYTHON) scripts/checks/four_state.py --out $(CHECKS)/four_state

# A lost reset on res_valid must be reported
check-four-state-fails:
	$(CHECK_PYTHON) tests/cases/damage_four_state.py $(CHECKS)/four_state_damaged
	! $(CHECK_PYTHON) scripts/checks/four_state.py --out $(CHECKS)/four_state_damaged \
	    --replace rtl/top/corr_result_stream.sv=$(CHECKS)/four_state_damaged/corr_result_stream.sv \
	    > $(CHECKS)/four_state_damaged/check.log 2>&1
	grep -q "res_valid is unknown" $(CHECKS)/four_state_damaged/check.log
	@echo "check-four-state-fails: the damaged copy failed as expected"

# No runt or overlap at the nine clock mux outputs in the top testbench's workload run (Verilator). The signoff
# bench may not reach inside the design, so only this build adds the monitor bound to corr_clock_mux. The run
# ends with $finish either way, and the monitors print after it, so the verdict is read from the log.
CLOCK_MUX_RUN := +test=workload +turns=600 +aligned +period_ns=0.8146
bench_files = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/corr_top.json"))["bench"]["files"]))')
clock_mux_bench = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb \
  --top-module corr_top_tb -Mdir $(2)/obj tb/models/*.v $(1) $(bench_files) tb/corr_clock_mux_monitor.sv \
  > $(2)/build.log 2>&1
check-clock-mux:
	mkdir -p $(CHECKS)/clock_mux
	$(call clock_mux_bench,$(call rtl_files,corr_top),$(CHECKS)/clock_mux)
	$(CHECKS)/clock_mux/obj/Vcorr_top_tb $(CLOCK_MUX_RUN) > $(CHECKS)/clock_mux/check.log 2>&1
	grep -qx "BENCH PASS" $(CHECKS)/clock_mux/check.log
	! grep "^clock_mux: FAIL" $(CHECKS)/clock_mux/check.log
	test $$(grep -c "^clock_mux: PASS" $(CHECKS)/clock_mux/check.log) -eq 9
	@echo "check-clock-mux: PASS 9 clock mux outputs without a runt or overlap"

# A copy of the clock mux whose clk_l enable rises while clk_h still runs
check-clock-mux-fails:
	$(CHECK_PYTHON) tests/cases/damage_clock_mux.py $(CHECKS)/clock_mux_damaged
	$(call clock_mux_bench,$(subst rtl/common/corr_clock_mux.sv,$(CHECKS)/clock_mux_damaged/corr_clock_mux.sv,$(call rtl_files,corr_top)),$(CHECKS)/clock_mux_damaged)
	$(CHECKS)/clock_mux_damaged/obj/Vcorr_top_tb $(CLOCK_MUX_RUN) > $(CHECKS)/clock_mux_damaged/check.log 2>&1 || true
	grep -Eq "^clock_mux: FAIL .*u_clock_mux.u_phase_monitor: (runt|high phase)" $(CHECKS)/clock_mux_damaged/check.log
	@echo "check-clock-mux-fails: the damaged copy failed as expected"

# Sample register to wipe-off and dump register to sum write (Verilator)
check-latencies:
	$(CHECK_PYTHON) scripts/checks/latencies.py --out $(CHECKS)/latencies

# One more sample register in front of lane 5 and one more dump register in every lane
check-latencies-fails:
	$(CHECK_PYTHON) tests/cases/damage_latencies.py $(CHECKS)/latencies_damaged
	! $(CHECK_PYTHON) scripts/checks/latencies.py --out $(CHECKS)/latencies_damaged \
	    --replace rtl/top/corr_top.sv=$(CHECKS)/latencies_damaged/corr_top.sv \
	    --replace rtl/top/corr_lane_stage.sv=$(CHECKS)/latencies_damaged/corr_lane_stage.sv \
	    > $(CHECKS)/latencies_damaged/check.log 2>&1
	grep -q "lane 5: sample path takes 5 cycles" $(CHECKS)/latencies_damaged/check.log
	grep -q "sample path differs between lanes" $(CHECKS)/latencies_damaged/check.log
	grep -q "dump path takes 8 cycles" $(CHECKS)/latencies_damaged/check.log
	@echo "check-latencies-fails: the damaged copy failed as expected"

# SLVT share of the standard cells, the top's counted with its lane instances
check-slvt: check-slvt-$(LEVEL)
check-slvt-%:
	$(CHECK_PYTHON) scripts/checks/slvt_share.py $(call level_netlist,$*) $(call level_blocks,$*)

# Every RVT cell of a copy of the lane made SLVT
check-slvt-fails:
	mkdir -p $(CHECKS)/slvt_damaged
	sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(LANE_NETLIST) > $(CHECKS)/slvt_damaged/corr_lane.v
	! $(CHECK_PYTHON) scripts/checks/slvt_share.py $(CHECKS)/slvt_damaged/corr_lane.v \
	    > $(CHECKS)/slvt_damaged/check.log 2>&1
	grep -q "^slvt_share: FAIL .* are SLVT" $(CHECKS)/slvt_damaged/check.log
	@echo "check-slvt-fails: the damaged copy failed as expected"

# Lane utilisation at the floorplan and routing layers of each level
check-utilisation: check-utilisation-$(LEVEL)
check-utilisation-%:
	$(OPENROAD_PYTHON) scripts/checks/utilisation.py $(call level_database,$*)

# Upsized cells, routing opened to M7 and one wire on M6 in a copy of the lane
check-utilisation-fails:
	$(OPENROAD_PYTHON) tests/cases/damage_utilisation.py $(LANE_DATABASE) $(CHECKS)/utilisation_damaged/damaged.odb
	! $(OPENROAD_PYTHON) scripts/checks/utilisation.py $(CHECKS)/utilisation_damaged/damaged.odb \
	    > $(CHECKS)/utilisation_damaged/check.log 2>&1
	grep -q "FAIL  utilisation" $(CHECKS)/utilisation_damaged/check.log
	grep -q "FAIL  routing layer setting" $(CHECKS)/utilisation_damaged/check.log
	grep -q "FAIL  routed wires: .*M6" $(CHECKS)/utilisation_damaged/check.log
	@echo "check-utilisation-fails: the damaged copy failed as expected"

# Scan shift through every chain of a gate-level netlist
check-scan-shift: check-scan-shift-$(LEVEL)
check-scan-shift-%:
	$(CHECK_PYTHON) scripts/checks/scan_shift_sim.py $(call level_netlist,$*) $(call level_blocks,$*) \
	  --out $(CHECKS)/scan_shift/$*

# One scan flop's SE tied low in a copy of the lane
check-scan-shift-fails:
	$(CHECK_PYTHON) tests/cases/damage_scan.py $(LANE_NETLIST) $(CHECKS)/scan_shift_damaged/corr_lane.v
	! $(CHECK_PYTHON) scripts/checks/scan_shift_sim.py $(CHECKS)/scan_shift_damaged/corr_lane.v \
	    --out $(CHECKS)/scan_shift_damaged/corr_lane > $(CHECKS)/scan_shift_damaged/check.log 2>&1
	grep -q "mismatch at cycle" $(CHECKS)/scan_shift_damaged/check.log
	@echo "check-scan-shift-fails: the damaged copy failed as expected"

# Spacing of M1, M2 and M3 under 18 nm at any edge length, on the whole die of a level's GDS (KLayout). The
# flow's deck, which sign-off's drc check runs on sampled windows, leaves gaps beside edges of 36 nm or less out
# of rules M1.S.1 to M3.S.1 (scripts/checks/metal_spacing.py).
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
check-metal-spacing: check-metal-spacing-$(LEVEL)
check-metal-spacing-%:
	mkdir -p $(CHECKS)/metal_spacing
	$(GDS_PYTHON) scripts/checks/metal_spacing.py build/$*/final.gds $(CHECKS)/metal_spacing/$*.txt

# Wire ends 16 and 17 nm apart, one pair only between two instances of a cell, must fail on their layers; the
# same layout with 18 nm gaps must pass
check-metal-spacing-fails:
	$(GDS_PYTHON) tests/cases/damage_spacing.py $(CHECKS)/metal_spacing_damaged
	$(GDS_PYTHON) scripts/checks/metal_spacing.py $(CHECKS)/metal_spacing_damaged/good.gds \
	    $(CHECKS)/metal_spacing_damaged/good.txt > $(CHECKS)/metal_spacing_damaged/good.log 2>&1
	! $(GDS_PYTHON) scripts/checks/metal_spacing.py $(CHECKS)/metal_spacing_damaged/bad.gds \
	    $(CHECKS)/metal_spacing_damaged/bad.txt > $(CHECKS)/metal_spacing_damaged/check.log 2>&1
	grep -q "^FAIL  M1 spacing under 18 nm at 2 places" $(CHECKS)/metal_spacing_damaged/check.log
	grep -q "^FAIL  M2 spacing under 18 nm at 1 places" $(CHECKS)/metal_spacing_damaged/check.log
	grep -q "^FAIL  M3 spacing under 18 nm at 2 places" $(CHECKS)/metal_spacing_damaged/check.log
	! $(GDS_PYTHON) scripts/checks/metal_spacing.py $(CHECKS)/metal_spacing_damaged/missing.gds \
	    $(CHECKS)/metal_spacing_damaged/missing.txt > $(CHECKS)/metal_spacing_damaged/missing.log 2>&1
	grep -q "^FAIL  cannot read" $(CHECKS)/metal_spacing_damaged/missing.log
	@echo "check-metal-spacing-fails: the damaged layout and the missing file failed as expected"

# Setup and hold across the hierarchy in every mode at SS and FF (OpenSTA)
FLAT_LEVEL ?= corr_top
check-flat-timing:
	$(CHECK_PYTHON) scripts/checks/flat_timing.py --level $(FLAT_LEVEL) --out $(CHECKS)/flat_timing/$(FLAT_LEVEL) \
	  --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) --lane-netlist $(LANE_NETLIST) --lane-spef $(LANE_SPEF)

# The lane's dump_valid net with 100,000 times its capacitance must fail setup, a clock gate that the lane's
# constraints no longer find must be reported, and a missing SPEF must stop the check. All run on the lane
# alone, in mode func_h at SS, to keep the target short.
check-flat-timing-fails:
	$(CHECK_PYTHON) tests/cases/damage_flat_timing.py $(LANE_SPEF) $(CHECKS)/flat_timing_damaged/corr_lane.spef
	mkdir -p $(CHECKS)/flat_timing_damaged/sdc
	cp sdc/corr_lane*.sdc $(CHECKS)/flat_timing_damaged/sdc/
	sed -i 's/\*u_gate_l\]/*u_gate_none]/' $(CHECKS)/flat_timing_damaged/sdc/corr_lane.sdc
	! $(CHECK_PYTHON) scripts/checks/flat_timing.py --level corr_lane --modes func_h --corners SS \
	    --lane-netlist $(LANE_NETLIST) --lane-spef $(CHECKS)/flat_timing_damaged/corr_lane.spef \
	    --sdc-dir $(CHECKS)/flat_timing_damaged/sdc \
	    --out $(CHECKS)/flat_timing_damaged/corr_lane > $(CHECKS)/flat_timing_damaged/check.log 2>&1
	grep -q "setup slack -.* at dump_valid$$" $(CHECKS)/flat_timing_damaged/check.log
	grep -q "sdc query matches nothing: get_cells .*u_gate_none" $(CHECKS)/flat_timing_damaged/check.log
	! $(CHECK_PYTHON) scripts/checks/flat_timing.py --level corr_lane --modes func_h --corners SS \
	    --lane-netlist $(LANE_NETLIST) --lane-spef $(CHECKS)/flat_timing_damaged/missing.spef \
	    --out $(CHECKS)/flat_timing_damaged/missing > $(CHECKS)/flat_timing_damaged/missing.log 2>&1
	grep -q "^flat_timing: FAIL cannot run: .*missing.spef not found" $(CHECKS)/flat_timing_damaged/missing.log
	@echo "check-flat-timing-fails: the damaged copies and the missing SPEF failed as expected"
