# BLANES-LCS stages after placement: clock trees, routing, fill and the GDS
#
#   make -C flow route      every stage through final/6_final.gds
#   make -C flow cts        one stage and what it needs
#
# Included by flow/Makefile, whose stamp and stage rules it uses.

FINAL := $(BUILD_DIR)/final
REPORT_TCL := flow/scripts/clock_report.tcl

.PHONY: route cts cts_repair global_route detailed_route eco finish gds
route: gds

cts: $(BUILD_DIR)/5_1_cts.odb
cts_repair: $(BUILD_DIR)/5_2_cts_repair.odb
global_route: $(BUILD_DIR)/6_1_global_route.odb
detailed_route: $(BUILD_DIR)/6_2_detailed_route.odb
eco: $(BUILD_DIR)/6_3_eco_5.odb
finish: $(FINAL)/6_final.odb
gds: $(FINAL)/6_final.gds

# Content stamps, chained to the placed stage
$(eval $(call stamp,cts,$(SETUP) $(REPORT_TCL) flow/scripts/macro_face.tcl flow/scripts/5_1_cts.tcl $(STAMPS)/resize.sha))
$(eval $(call stamp,cts_repair,$(SETUP) $(REPORT_TCL) flow/scripts/5_2_cts_repair.tcl $(STAMPS)/cts.sha))
$(eval $(call stamp,global_route,$(SETUP) $(REPORT_TCL) flow/scripts/antenna.tcl flow/scripts/global_route.tcl flow/scripts/6_1_global_route.tcl $(STAMPS)/cts_repair.sha))
$(eval $(call stamp,detailed_route,$(SETUP) flow/scripts/antenna.tcl flow/scripts/6_2_detailed_route.tcl $(STAMPS)/global_route.sha))
$(eval $(call stamp,eco,$(SETUP) $(REPORT_TCL) flow/scripts/antenna.tcl flow/scripts/extract.tcl flow/scripts/6_3_extract.tcl flow/scripts/macro_face.tcl flow/scripts/eco_route.tcl flow/scripts/global_route.tcl flow/scripts/6_3_eco.tcl flow/scripts/6_3_route.tcl $(STAMPS)/detailed_route.sha))
$(eval $(call stamp,eco_2,flow/route.mk $(STAMPS)/eco.sha))
$(eval $(call stamp,eco_3,flow/route.mk $(STAMPS)/eco_2.sha))
$(eval $(call stamp,eco_4,flow/route.mk $(STAMPS)/eco_3.sha))
$(eval $(call stamp,eco_5,flow/route.mk $(STAMPS)/eco_4.sha))
$(eval $(call stamp,finish,$(SETUP) $(REPORT_TCL) flow/scripts/extract.tcl flow/scripts/6_4_finish.tcl $(STAMPS)/eco_5.sha))
$(eval $(call stamp,gds,flow/route.mk $(STAMPS)/finish.sha))

# OpenROAD stages
$(eval $(call stage,5_1_cts,cts,$(BUILD_DIR)/4_3_resize.odb))
$(eval $(call stage,5_2_cts_repair,cts_repair,$(BUILD_DIR)/5_1_cts.odb))
$(eval $(call stage,6_1_global_route,global_route,$(BUILD_DIR)/5_2_cts_repair.odb))
$(eval $(call stage,6_2_detailed_route,detailed_route,$(BUILD_DIR)/6_1_global_route.odb))

# The repair reads parasitics extracted in a session of their own, and runs
# in up to five rounds: each round sees the wires of the one before. A round's
# own changes are timed without parasitics until the next round's
# extraction, so a later round is there to find what the one before broke
# (R16: one repeater of the second round at 1.25 ns; R22: the third round's
# repairs, routed, left 14 pins over the slew limit). A round that finds
# nothing to repair on its extracted layout passes its database on as it is,
# so the rounds after the first clean one cost an extraction each. When the incremental route of a
# round's changes stalls, the repair session writes route_failed.txt and
# leaves its repaired database to a route session of its own, which routes
# the whole design again (6_3_route.tcl). A round fails, and leaves no
# database, when neither route ends clean.
ECO := $(BUILD_DIR)/eco
define eco_round
	@mkdir -p $(LOGS) $(ECO)/$(1)
	rm -f $@ $(ECO)/$(1)/*.spef $(ECO)/$(1)/6_3_routed.odb $(ECO)/$(1)/6_3_repaired.odb $(ECO)/$(1)/route_failed.txt
	cd $(PROJECT_DIR) && ECO_INPUT=$< ECO_DIR=$(ECO)/$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/6_3_extract.tcl 2>&1 | tee $(LOGS)/6_3_extract_$(1).log
	cd $(PROJECT_DIR) && ECO_INPUT=$< ECO_DIR=$(ECO)/$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/6_3_eco.tcl 2>&1 | tee $(LOGS)/6_3_eco_$(1).log
	if [ -f $(ECO)/$(1)/route_failed.txt ]; then \
	  cd $(PROJECT_DIR) && ECO_DIR=$(ECO)/$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/6_3_route.tcl 2>&1 | tee $(LOGS)/6_3_route_$(1).log; \
	fi
	mv $(ECO)/$(1)/6_3_routed.odb $@
endef

$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/6_2_detailed_route.odb $(STAMPS)/eco.sha
	$(call eco_round,round1)

$(BUILD_DIR)/6_3_eco_2.odb: $(BUILD_DIR)/6_3_eco.odb $(STAMPS)/eco_2.sha
	$(call eco_round,round2)

$(BUILD_DIR)/6_3_eco_3.odb: $(BUILD_DIR)/6_3_eco_2.odb $(STAMPS)/eco_3.sha
	$(call eco_round,round3)

$(BUILD_DIR)/6_3_eco_4.odb: $(BUILD_DIR)/6_3_eco_3.odb $(STAMPS)/eco_4.sha
	$(call eco_round,round4)

$(BUILD_DIR)/6_3_eco_5.odb: $(BUILD_DIR)/6_3_eco_4.odb $(STAMPS)/eco_5.sha
	$(call eco_round,round5)

$(FINAL)/6_final.odb: $(STAMPS)/finish.sha $(BUILD_DIR)/6_3_eco_5.odb
	@mkdir -p $(LOGS)
	rm -f $@
	cd $(PROJECT_DIR) && $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/6_4_finish.tcl 2>&1 | tee $(LOGS)/6_4_finish.log

# Stream-out
# KLayout reads the DEF with the LEFs named in its technology file, relative to
# the DEF's folder, so the file is written next to the DEF. A wrong path costs
# the signal vias with only a warning. The SRAM layout comes from the kit.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
STREAM_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

$(FINAL)/6_final.gds: $(STAMPS)/gds.sha $(FINAL)/6_final.odb
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(FINAL)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(BUILD_DIR)/views/$(SRAM_NAME).lef \
	  --reference-dir $(FINAL)
	klayout -zz -rd design_name=blanes_lcs \
	  -rd in_def=$(FINAL)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FINAL)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_5_gds.log
	@if grep -q "ERROR" $(LOGS)/6_5_gds.log; then echo "gds: stream-out reported errors" >&2; rm -f $@; exit 1; fi
