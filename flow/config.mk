# BLANES-LCS synthesis in OpenROAD-flow-scripts (make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk synth)

export PLATFORM = sky130hd
export DESIGN_NAME = blanes_lcs
export DESIGN_NICKNAME = blanes_lcs

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PROJECT_DIR)/build/blanes_lcs

# The flow's own folders follow the platform and variant names. Override them so
# that the netlist lands where the sign-off configuration reads it.
override export RESULTS_DIR = $(BUILD_DIR)/synth
override export LOG_DIR = $(BUILD_DIR)/synth/logs
override export REPORTS_DIR = $(BUILD_DIR)/synth/reports
override export OBJECTS_DIR = $(BUILD_DIR)/synth/objects

# RTL
RTL_FILES := $(shell python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; print(" ".join(f for f in files if not f.startswith("rtl/checks/")))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/blanes_lcs_func.sdc

# SRAM views: run-time copies with antenna areas and without the 0.04 ns pin limit
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEW_DIR = $(BUILD_DIR)/views
export ADDITIONAL_LEFS = $(VIEW_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM).gds

$(VIEW_DIR)/$(SRAM).lef $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib: $(PROJECT_DIR)/flow/scripts/sram_views.py
	python3 $< $(PDK_ROOT) $(VIEW_DIR)

# Corners, the SRAM by its typical view at both
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Hierarchy is kept so that the per-consumer reset synchronizers and per-pipe
# register copies are not merged into one flop with a die-wide fanout.
export SYNTH_HIERARCHICAL = 1

# Without the generic abc pass and the adder map, ABC maps the adders and
# comparators itself. On this RTL that gave 2.5 ns more pix_clk slack before
# placement than the stock settings, for 3,000 fewer cells; the area script
# gained another 0.7 ns for 33,000 more cells.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The enable flops become a mux and a flop, because their scan twins cost about
# twice the delay of a scan mux at the slow corner.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# a222oi_1 is the kit's only logic cell in one drive strength whose output slew
# at ss exceeds repair_design's 0.4 ns target on a 3 fF load (0.44 ns), so
# repair_design, which cannot size it up, strung 34 buf_1 repeaters behind one
# in the register read mux, 6.8 ns on the STATUS.LIST_BUSY path.
export DONT_USE_CELLS += sky130_fd_sc_hd__a222oi_1

# ABC maps against the typical view. The slow corner needs about 1.95 times the
# typical delay, so the 10 ns mem_clk period becomes a 5.1 ns mapping target.
export ABC_CLOCK_PERIOD_IN_PS = 5100

export NUM_CORES ?= 8
