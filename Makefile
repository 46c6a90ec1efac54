# BLANES-LCS top-level targets
#
#   make check      what CI runs: model, function, flow through placement
#   make place      the flow through global placement (see flow/Makefile)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export TMPDIR ?= /tmp
# The flow repeats exactly only at a fixed thread count; the runs of record used 6.
JOBS ?= 6
SIGNOFF := signoff run signoff/blanes_lcs.toml -j $(JOBS)
BUILD := build/blanes_lcs

PHASES := cts cts_repair global_route detailed_route eco finish gds route views handoff-timing

.PHONY: all check check-model check-function check-assertions check-flow check-early check-floorplan synth floorplan pdn place scan resize $(PHASES)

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
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The same runs with the bound assertions enabled
check-assertions:
	JOBS=$(JOBS) scripts/run_assertions.sh

# Constraints and taps on the placed database
check-early: resize
	$(SIGNOFF) --early $(BUILD)/4_3_resize.odb --out build/signoff/early

# Floorplan, scan and routing-layer targets on the placed database
check-floorplan: resize
	BUILD_DIR=$(CURDIR)/$(BUILD) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-flow: check-early check-floorplan

check: check-model check-function check-assertions check-flow

# Sign-off
# The whole signoff run and the project's own checks of the final layout.
# Every one runs (make -k) and each failure fails the target.
FINAL := $(BUILD)/final
OWN_CHECKS := signoff-scan signoff-four-state signoff-clock-tree signoff-utilization

.PHONY: signoff signoff-run $(OWN_CHECKS)
signoff:
	$(MAKE) -k signoff-run $(OWN_CHECKS) views handoff-timing

signoff-run: route
	$(SIGNOFF) --record --out build/signoff/full

signoff-scan: route
	python3 scripts/scan_shift.py $(FINAL)/6_final.v --out build/signoff/own/scan

signoff-four-state: route
	python3 scripts/four_state.py $(FINAL)/6_final.v --out build/signoff/own/four_state

signoff-clock-tree: route
	ODB=$(FINAL)/6_final.odb SPEF_SLOW=$(FINAL)/6_final_slow.spef SPEF_FAST=$(FINAL)/6_final_fast.spef \
	  OUT_DIR=build/signoff/own/clock_tree THREADS=$(JOBS) scripts/clock_tree_check.sh

signoff-utilization: route
	ODB=$(FINAL)/6_final.odb openroad -exit -no_init -threads 1 scripts/utilization.tcl
