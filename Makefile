# BLANES-LCS top-level targets
#
#   make check      what CI runs: model and function checks beside the flow through placement
#   make place      the flow through global placement (see flow/Makefile)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export TMPDIR ?= /tmp
# The flow repeats exactly only at a fixed thread count; the runs of record used 6.
JOBS ?= 6
# The function checks run beside the flow in CI, on 8 of the machine's other cores
TEST_JOBS ?= 8
SIGNOFF := signoff run signoff/blanes_lcs.toml -j $(JOBS)
BUILD := build/blanes_lcs

PHASES := cts cts_repair global_route detailed_route eco finish gds route views handoff-timing

.PHONY: all check check-tests check-model check-function check-assertions check-formal check-flow check-early check-floorplan check-reset-crossing synth floorplan pdn place scan resize $(PHASES)

all: resize

# Flow stages
synth floorplan pdn place scan resize $(PHASES):
	$(MAKE) -C flow $@ NUM_CORES=$(JOBS)

# Reference model and the generated cases
check-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/make_cases.py --check

# Lock, design description, every testbench run on the RTL, coverage and mutants
check-function:
	signoff run signoff/blanes_lcs.toml -j $(TEST_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The same runs with the bound assertions enabled
check-assertions:
	JOBS=$(TEST_JOBS) scripts/run_assertions.sh

# Proofs that two surviving mutants change no response under the interface rules
check-formal:
	formal/run_proofs.sh build/formal

# Constraints and taps on the placed database
check-early: resize
	$(SIGNOFF) --early $(BUILD)/4_3_resize.odb --out build/signoff/early

# Floorplan, scan and routing-layer targets on the placed database
check-floorplan: resize
	BUILD_DIR=$(CURDIR)/$(BUILD) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# cfg_rst_n into mem_clk logic on the synthesized netlist
check-reset-crossing: synth
	python3 scripts/reset_crossing.py $(BUILD)/synth/1_2_yosys.v \
	  --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --lib $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The checks of the placed database run side by side, and the netlist check
# after them: its own synth prerequisite, made beside the placed checks' resize,
# would run the stamp rules of the flow in two makes at once.
check-flow: resize
	$(MAKE) -j 2 --output-sync=target check-early check-floorplan
	$(MAKE) check-reset-crossing

check-tests: check-model check-function check-assertions check-formal

# What CI runs. The flow and the function checks share no files, so they run
# side by side; the flow's log is printed when both have ended, and either
# failure fails the target.
FLOW_LOG := build/check-flow.log
check:
	@mkdir -p build
	$(MAKE) check-flow > $(FLOW_LOG) 2>&1 & flow=$$!; \
	status=0; \
	$(MAKE) check-tests || status=1; \
	wait $$flow || { status=1; echo "check: check-flow failed, see $(FLOW_LOG)"; }; \
	cat $(FLOW_LOG); \
	exit $$status

# Sign-off
# The whole signoff run and the project's own checks of the final layout.
# Every one runs (make -k) and each failure fails the target.
FINAL := $(BUILD)/final
OWN_CHECKS := signoff-scan signoff-four-state signoff-clock-tree signoff-utilization

.PHONY: signoff signoff-run $(OWN_CHECKS) tree-estimate
signoff:
	$(MAKE) -k signoff-run $(OWN_CHECKS) tree-estimate views handoff-timing

signoff-run: route
	$(SIGNOFF) --record --out build/signoff/full

signoff-scan: route
	python3 scripts/scan_shift.py $(FINAL)/6_final.v --out build/signoff/own/scan

signoff-four-state: route
	python3 scripts/four_state.py $(FINAL)/6_final.v --out build/signoff/own/four_state

signoff-clock-tree: route
	ODB=$(FINAL)/6_final.odb SPEF_SLOW=$(FINAL)/6_final_slow.spef SPEF_FAST=$(FINAL)/6_final_fast.spef \
	  OUT_DIR=build/signoff/own/clock_tree THREADS=$(JOBS) scripts/clock_tree_check.sh

# The tree stage's placement estimate against the routed arrivals, for the
# run record (a report, which fails only when it cannot be made)
TREE_ESTIMATE := build/signoff/own/tree_estimate
tree-estimate: route
	@mkdir -p $(TREE_ESTIMATE)
	BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=2 ODB=$(BUILD)/5_1_cts.odb OUT=$(TREE_ESTIMATE)/estimate.txt \
	  openroad -exit -no_init -threads 2 scripts/tree_arrivals.tcl > $(TREE_ESTIMATE)/estimate.log 2>&1
	BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=2 ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final_slow.spef OUT=$(TREE_ESTIMATE)/routed.txt \
	  openroad -exit -no_init -threads 2 scripts/tree_arrivals.tcl > $(TREE_ESTIMATE)/routed.log 2>&1
	python3 scripts/tree_estimate.py $(TREE_ESTIMATE)/estimate.txt $(TREE_ESTIMATE)/routed.txt > $(TREE_ESTIMATE)/report.txt; \
	  status=$$?; cat $(TREE_ESTIMATE)/report.txt; exit $$status

signoff-utilization: route
	ODB=$(FINAL)/6_final.odb openroad -exit -no_init -threads 1 scripts/utilization.tcl
