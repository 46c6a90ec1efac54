# BLANES-LCS top-level targets
#
#   make check      what CI runs: model, function, flow through placement
#   make place      the flow through global placement (see flow/Makefile)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export TMPDIR ?= /tmp
JOBS ?= 8
SIGNOFF := signoff run signoff/blanes_lcs.toml -j $(JOBS)
BUILD := build/blanes_lcs

PHASES := cts cts_repair global_route detailed_route eco finish gds route views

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
