# BLANES-LCS hand-off views of the final layout
#
#   make -C flow views      every view in $(BUILD_DIR)/handoff
#
# Included by flow/Makefile after route.mk, whose stamp and final database it uses.

HANDOFF := $(BUILD_DIR)/handoff
BENCH_DIR := $(BUILD_DIR)/bench

# Timing corners and their Liberty conditions
VIEW_CORNERS := slow typical fast
PVT_slow := ss_100C_1v60
PVT_typical := tt_025C_1v80
PVT_fast := ff_n40C_1v95

HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/,blanes_lcs.lef blanes_lcs.v blanes_lcs_pg.v blanes_lcs_typical.spef)
HANDOFF_FILES := \
  $(HANDOFF)/blanes_lcs.gds \
  $(HANDOFF_LAYOUT) \
  $(HANDOFF)/blanes_lcs_slow.spef $(HANDOFF)/blanes_lcs_fast.spef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/blanes_lcs_$(PVT_$(corner)).lib) \
  $(addprefix $(HANDOFF)/,$(notdir $(SDC))) \
  $(HANDOFF)/stops.log

# A missing or empty view stops the build, and the rule's files are removed so
# that the next run redoes them
check_views = for file in $(1); do \
  if [ ! -s $$file ]; then echo "views: $$file is missing or empty" >&2; rm -f $(1); exit 1; fi; \
done

.PHONY: views
views: $(HANDOFF_FILES)
	@echo "views: $(HANDOFF)"
	@for file in $(HANDOFF_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty" >&2; exit 1; fi; \
	  printf '%14d  %s\n' $$(stat -c %s $$file) $$(basename $$file); \
	done

# Content stamps, chained to the finished layout
# The stop/restart log follows the RTL, the testbench and its case, not the layout.
BENCH_SOURCES := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_4.v

$(eval $(call stamp,views_gds,flow/views.mk $(STAMPS)/gds.sha))
$(eval $(call stamp,views_layout,flow/views.mk flow/scripts/7_views.tcl $(STAMPS)/finish.sha))
$(eval $(call stamp,views_spef,flow/views.mk $(STAMPS)/finish.sha))
$(eval $(call stamp,views_liberty,flow/views.mk flow/scripts/7_liberty.tcl $(STAMPS)/finish.sha))
$(eval $(call stamp,views_sdc,flow/views.mk $(SDC) $(STAMPS)/finish.sha))
$(eval $(call stamp,views_stops,flow/views.mk design.json $(BENCH_SOURCES) $(BENCH_MODELS) tests/cases/stops.case tests/cases/stops.expect.hex $(STAMPS)/synth.sha))

# GDS
$(HANDOFF)/blanes_lcs.gds: $(STAMPS)/views_gds.sha $(FINAL)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final.gds $@
	@$(call check_views,$@)

# Abstract, netlists and typical parasitics
$(HANDOFF_LAYOUT) &: $(STAMPS)/views_layout.sha $(FINAL)/6_final.odb
	@mkdir -p $(LOGS) $(HANDOFF)
	rm -f $(HANDOFF_LAYOUT)
	cd $(PROJECT_DIR) && $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/7_views.tcl 2>&1 | tee $(LOGS)/7_views.log
	@$(call check_views,$(HANDOFF_LAYOUT))

# Slow and fast parasitics, as the finish stage extracted them
$(HANDOFF)/blanes_lcs_slow.spef $(HANDOFF)/blanes_lcs_fast.spef: $(HANDOFF)/blanes_lcs_%.spef: $(STAMPS)/views_spef.sha $(FINAL)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final_$*.spef $@
	@$(call check_views,$@)

# Timing models, one OpenROAD session for each corner
define liberty
$(HANDOFF)/blanes_lcs_$(PVT_$(1)).lib: $(STAMPS)/views_liberty.sha $(FINAL)/6_final.odb $(HANDOFF)/blanes_lcs_$(1).spef
	@mkdir -p $(LOGS)
	rm -f $$@
	cd $(PROJECT_DIR) && VIEW_CORNER=$(1) VIEW_PVT=$(PVT_$(1)) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/7_liberty.tcl 2>&1 | tee $(LOGS)/7_liberty_$(1).log
	@$$(call check_views,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty,$(corner))))

# Constraints of both modes
$(addprefix $(HANDOFF)/,$(notdir $(SDC))): $(HANDOFF)/%: $(STAMPS)/views_sdc.sha
	@mkdir -p $(HANDOFF)
	cp $(PROJECT_DIR)/constraints/$* $@
	@$(call check_views,$@)

# Stop/restart log
# The stop run of the testbench, on the RTL with the bound assertions enabled,
# built as scripts/run_assertions.sh builds it
STOP_RUN := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=stops"))')
PIX_PERIOD := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(str(clock["period_ns"]) for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "pix_clk"))')
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

$(HANDOFF)/stops.log: $(STAMPS)/views_stops.sha
	@test -n "$(STOP_RUN)" || { echo "views: design.json has no stop run" >&2; exit 1; }
	@mkdir -p $(LOGS) $(BENCH_DIR) $(HANDOFF)
	rm -f $@ $(BENCH_DIR)/stops.log
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODEL) > $(BENCH_DIR)/sram_model.v
	cd $(PROJECT_DIR) && verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SYNCASYNCNET -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) \
	  --top-module blanes_lcs_tb -Mdir $(BENCH_DIR)/obj -Irtl -Itb \
	  $(BENCH_DIR)/sram_model.v $(BENCH_MODELS) $(BENCH_SOURCES) -o bench > $(LOGS)/7_bench_build.log 2>&1 \
	  || { tail -20 $(LOGS)/7_bench_build.log; exit 1; }
	cd $(PROJECT_DIR) && $(BENCH_DIR)/obj/bench $(STOP_RUN) +period_ns=$(PIX_PERIOD) > $(BENCH_DIR)/stops.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/stops.log; exit 1; }
	@if ! grep -q "^BENCH PASS" $(BENCH_DIR)/stops.log || grep -q "BENCH FAIL\|Assertion failed\|%Error" $(BENCH_DIR)/stops.log; then \
	  echo "views: the stop run failed, see $(BENCH_DIR)/stops.log" >&2; exit 1; fi
	cp $(BENCH_DIR)/stops.log $@
	@$(call check_views,$@)
