# BLANES-LCS hand-off views of the final layout
#
#   make -C flow views            every view in $(BUILD_DIR)/handoff
#   make -C flow handoff-timing   the views timed in OpenSTA against sign-off's whole run
#
# Included by flow/Makefile after route.mk, whose stamp and final database it uses.

HANDOFF := $(BUILD_DIR)/handoff
BENCH_DIR := $(BUILD_DIR)/bench

# Timing corners and their Liberty conditions
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
PVT_slow := ss_100C_1v60
PVT_typical := tt_025C_1v80
PVT_fast := ff_n40C_1v95

HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/,blanes_lcs.lef blanes_lcs.v blanes_lcs_pg.v blanes_lcs_typical.spef)
HANDOFF_FILES := \
  $(HANDOFF)/blanes_lcs.gds \
  $(HANDOFF_LAYOUT) \
  $(HANDOFF)/blanes_lcs_slow.spef $(HANDOFF)/blanes_lcs_fast.spef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/blanes_lcs_$(PVT_$(corner)).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/blanes_lcs_$(mode).sdc) \
  $(HANDOFF)/stops.log

# The constraints the final layout was built with; a layout of an earlier
# commit takes that commit's copy
SDC_DIR ?= constraints
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(SDC_DIR)/blanes_lcs_$(mode).sdc)
HANDOFF_TIMING := $(BUILD_DIR)/handoff_timing

# A missing or empty view stops the build, and the rule's files are removed so
# that the next run redoes them
check_views = for file in $(1); do \
  if [ ! -s $$file ]; then echo "views: $$file is missing or empty" >&2; rm -f $(1); exit 1; fi; \
done

.PHONY: views
views: $(HANDOFF_FILES)
	@echo "views: $(HANDOFF); time them against sign-off with make -C flow handoff-timing"
	@for file in $(HANDOFF_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty" >&2; exit 1; fi; \
	  printf '%14d  %s\n' $$(stat -c %s $$file) $$(basename $$file); \
	done

# Content stamps, chained to the finished layout
# The stop/restart log follows the RTL, the testbench, its case and the final netlist.
BENCH_SOURCES := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_4.v
NETLIST_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v

$(eval $(call stamp,views_gds,flow/views.mk $(STAMPS)/gds.sha))
$(eval $(call stamp,views_layout,flow/views.mk flow/scripts/extract.tcl flow/scripts/7_views.tcl $(STAMPS)/finish.sha))
$(eval $(call stamp,views_spef,flow/views.mk $(STAMPS)/finish.sha))
$(eval $(call stamp,views_liberty,flow/views.mk flow/scripts/view_corner.tcl flow/scripts/7_liberty.tcl $(VIEW_SDC) $(STAMPS)/finish.sha))
$(eval $(call stamp,views_sdc,flow/views.mk flow/scripts/view_corner.tcl flow/scripts/7_clock_arrival.tcl scripts/handoff_sdc.py $(VIEW_SDC) $(STAMPS)/finish.sha))
$(eval $(call stamp,views_stops,flow/views.mk scripts/handoff_stops.py design.json $(BENCH_SOURCES) $(BENCH_MODELS) $(NETLIST_MODELS) tests/cases/stops.case tests/cases/stops.expect.hex $(STAMPS)/finish.sha))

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
	cd $(PROJECT_DIR) && VIEW_SDC=$(SDC_DIR)/blanes_lcs_func.sdc VIEW_CORNER=$(1) VIEW_PVT=$(PVT_$(1)) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/7_liberty.tcl 2>&1 | tee $(LOGS)/7_liberty_$(1).log
	@$$(call check_views,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty,$(corner))))

# Constraints of both modes
# The committed SDC counts the port budgets from the clock trees through the
# sign-off tool's procedure, which the integrator does not have. The hand-off
# copy carries those arrivals as numbers, read from the final trees in one
# session per mode and corner.
define arrival
$(HANDOFF_TIMING)/arrival_$(1)_$(PVT_$(2)).tsv: $(STAMPS)/views_sdc.sha $(FINAL)/6_final.odb $(HANDOFF)/blanes_lcs_$(2).spef
	@mkdir -p $(LOGS) $(HANDOFF_TIMING)
	rm -f $$@
	cd $(PROJECT_DIR) && VIEW_SDC=$(SDC_DIR)/blanes_lcs_$(1).sdc VIEW_CORNER=$(2) VIEW_PVT=$(PVT_$(2)) VIEW_ARRIVAL=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/7_clock_arrival.tcl 2>&1 | tee $(LOGS)/7_clock_arrival_$(1)_$(2).log
	@$$(call check_views,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call arrival,$(mode),$(corner)))))

define handoff_sdc
$(HANDOFF)/blanes_lcs_$(1).sdc: $(STAMPS)/views_sdc.sha $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TIMING)/arrival_$(1)_$(PVT_$(corner)).tsv)
	@mkdir -p $(HANDOFF)
	rm -f $$@
	cd $(PROJECT_DIR) && python3 scripts/handoff_sdc.py --mode $(1) --sdc $(SDC_DIR)/blanes_lcs_$(1).sdc --out $$@ \
	  --arrival $(foreach corner,$(VIEW_CORNERS),$(PVT_$(corner))=$(HANDOFF_TIMING)/arrival_$(1)_$(PVT_$(corner)).tsv)
	@$$(call check_views,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc,$(mode))))

# Timing of the views against sign-off
# Sign-off's whole run must have been made on the same final database, which
# the script checks by its hash. It is a target of its own because that run
# takes longer than the views.
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/full

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_TIMING)
	cd $(PROJECT_DIR) && python3 scripts/handoff_timing.py --handoff $(HANDOFF) --signoff $(SIGNOFF_DIR) \
	  --odb $(FINAL)/6_final.odb --out $(HANDOFF_TIMING)/sta --jobs $(NUM_CORES) 2>&1 | tee $(LOGS)/7_handoff_timing.log

# Stop/restart log
# The stop run of the testbench, on the RTL with the bound assertions enabled,
# built as scripts/run_assertions.sh builds it
STOP_RUN := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=stops"))')
PIX_PERIOD := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(str(clock["period_ns"]) for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "pix_clk"))')
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

$(BENCH_DIR)/stops_rtl.log: $(STAMPS)/views_stops.sha
	@test -n "$(STOP_RUN)" || { echo "views: design.json has no stop run" >&2; exit 1; }
	@mkdir -p $(LOGS) $(BENCH_DIR)
	rm -f $@ $@.run
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODEL) > $(BENCH_DIR)/sram_model.v
	cd $(PROJECT_DIR) && verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SYNCASYNCNET -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) \
	  --top-module blanes_lcs_tb -Mdir $(BENCH_DIR)/obj -Irtl -Itb \
	  $(BENCH_DIR)/sram_model.v $(BENCH_MODELS) $(BENCH_SOURCES) -o bench > $(LOGS)/7_bench_build.log 2>&1 \
	  || { tail -20 $(LOGS)/7_bench_build.log; exit 1; }
	cd $(PROJECT_DIR) && $(BENCH_DIR)/obj/bench $(STOP_RUN) +period_ns=$(PIX_PERIOD) > $@.run 2>&1 \
	  || { tail -20 $@.run; exit 1; }
	mv $@.run $@

# The same run on the hand-off netlist. Yosys turns every kit cell into its
# Liberty function and flattens the block; the clock gate, which Liberty gives
# no function, and the SRAM take the models in tb/models.
NETLIST_FLATTEN = read_liberty -ignore_miss_func $(CELL_LIBERTY); \
  read_liberty -lib $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib; \
  read_verilog $(HANDOFF)/blanes_lcs.v; hierarchy -top blanes_lcs; flatten; opt_clean -purge; \
  write_verilog -noattr $(BENCH_DIR)/netlist/blanes_lcs_flat.v

$(BENCH_DIR)/stops_netlist.log: $(STAMPS)/views_stops.sha $(HANDOFF)/blanes_lcs.v
	@test -n "$(STOP_RUN)" || { echo "views: design.json has no stop run" >&2; exit 1; }
	@mkdir -p $(LOGS) $(BENCH_DIR)/netlist
	rm -f $@ $@.run
	yosys -q -l $(LOGS)/7_netlist_flatten.log -p '$(NETLIST_FLATTEN)'
	@left=$$(grep -oE '^\s+sky130_\w+ ' $(BENCH_DIR)/netlist/blanes_lcs_flat.v | sort -u | tr -d ' ' | tr '\n' ' '); \
	  if [ "$$left" != "sky130_fd_sc_hd__sdlclkp_4 sky130_sram_2kbyte_1rw1r_32x512_8 " ]; then \
	  echo "views: cells left without a function after flattening: $$left" >&2; exit 1; fi
	cd $(PROJECT_DIR) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SYNCASYNCNET -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) \
	  --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 \
	  --top-module blanes_lcs_tb -Mdir $(BENCH_DIR)/netlist/obj -Itb \
	  $(BENCH_DIR)/netlist/blanes_lcs_flat.v $(NETLIST_MODELS) $(filter tb/%,$(BENCH_SOURCES)) -o bench > $(LOGS)/7_netlist_bench_build.log 2>&1 \
	  || { tail -20 $(LOGS)/7_netlist_bench_build.log; exit 1; }
	cd $(PROJECT_DIR) && $(BENCH_DIR)/netlist/obj/bench $(STOP_RUN) +period_ns=$(PIX_PERIOD) > $@.run 2>&1 \
	  || { tail -20 $@.run; exit 1; }
	mv $@.run $@

# One line per stop and run; the script fails on a failed run, an unmatched
# first frame or a late release
$(HANDOFF)/stops.log: $(STAMPS)/views_stops.sha $(BENCH_DIR)/stops_rtl.log $(BENCH_DIR)/stops_netlist.log
	@mkdir -p $(HANDOFF)
	rm -f $@
	cd $(PROJECT_DIR) && python3 scripts/handoff_stops.py --case tests/cases/stops.case \
	  --title "$(STOP_RUN), pix_clk $(PIX_PERIOD) ns; rtl with the bound assertions, netlist $(notdir $(HANDOFF))/blanes_lcs.v" \
	  --run rtl=$(BENCH_DIR)/stops_rtl.log netlist=$(BENCH_DIR)/stops_netlist.log --out $@
	@$(call check_views,$@)
