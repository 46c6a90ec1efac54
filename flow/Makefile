# BLANES-LCS flow: synthesis in ORFS, then the project's own OpenROAD stages
#
#   make -C flow            every stage through the placed timing report
#   make -C flow floorplan  one stage and what it needs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BUILD_DIR ?= $(PROJECT_DIR)/build/blanes_lcs
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
OPENROAD ?= openroad
export NUM_CORES ?= 6
export TMPDIR ?= /tmp

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
RTL := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/checks/")))')
SDC := constraints/blanes_lcs_func.sdc constraints/blanes_lcs_shift.sdc
SETUP := flow/scripts/setup.tcl $(SDC)

.PHONY: all synth floorplan pdn place scan resize clean FORCE
all: resize

synth: $(BUILD_DIR)/synth/1_2_yosys.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_1_place.odb
scan: $(BUILD_DIR)/4_2_scan.odb
resize: $(BUILD_DIR)/4_3_resize.odb

# Content stamps
# The checkout is laid anew in every session while build/ survives, so file
# dates say nothing. A stage's stamp holds the hash of its inputs and of the
# previous stage's stamp, and is rewritten only when that hash changes. The
# previous stamp enters by its content alone, so that a build folder keeps its
# stamps when it is moved.
define stamp
$(STAMPS)/$(1).sha: $(filter %.sha,$(2)) FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_DIR) && { sha256sum $(filter-out %.sha,$(2)); cat $(filter %.sha,$(2)) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(RTL) flow/config.mk flow/scripts/sram_views.py))
$(eval $(call stamp,floorplan,$(SETUP) flow/scripts/2_floorplan.tcl $(STAMPS)/synth.sha))
$(eval $(call stamp,pdn,$(SETUP) flow/scripts/3_pdn.tcl $(STAMPS)/floorplan.sha))
$(eval $(call stamp,place,$(SETUP) flow/scripts/clock_report.tcl flow/scripts/4_1_place.tcl $(STAMPS)/pdn.sha))
$(eval $(call stamp,scan,$(SETUP) flow/scripts/clock_report.tcl flow/scripts/4_2_scan.tcl $(STAMPS)/place.sha))
$(eval $(call stamp,resize,$(SETUP) flow/scripts/4_3_resize.tcl $(STAMPS)/scan.sha))

# Synthesis
$(BUILD_DIR)/synth/1_2_yosys.v: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# OpenROAD stages, each from the previous database to its own
define stage
$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(2).sha $(3)
	@mkdir -p $(LOGS)
	rm -f $$@
	cd $(PROJECT_DIR) && $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_floorplan,floorplan,$(BUILD_DIR)/synth/1_2_yosys.v))
$(eval $(call stage,3_pdn,pdn,$(BUILD_DIR)/2_floorplan.odb))
$(eval $(call stage,4_1_place,place,$(BUILD_DIR)/3_pdn.odb))
$(eval $(call stage,4_2_scan,scan,$(BUILD_DIR)/4_1_place.odb))
$(eval $(call stage,4_3_resize,resize,$(BUILD_DIR)/4_2_scan.odb))

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Stages after placement
include route.mk

# Hand-off views
include views.mk
