PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# DESIGN
export DESIGN_NAME = solent_prd
export DESIGN_NICKNAME = solent_prd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/solent_prd_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/solent_prd_flow.sdc

# MACRO VIEWS
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# SYNTHESIS
# Map against the slow corner, where the 7.14 ns clock has to close.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# No FSM extraction, to keep next_block in the RTL's binary code. Recoded
# one-hot, that register has no reset and powers up in codes that the RTL
# does not have.
export SYNTH_ARGS = -nofsm
# Register arrays mapped to word registers before synthesis
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl

# FLOORPLAN
# The outline is fixed: the planned cell area is the first committed RTL's
# synthesized area times SYNTH_GROWTH (1,171,955 um2 x 1.35), which gives the
# core of 2,625.12 x 1,750.14 um. Leaving PLANNED_CELL_AREA empty derives it
# from the present synthesis instead.
export PLANNED_CELL_AREA = 1582140
export SYNTH_GROWTH = 1.35
export CORE_UTILIZATION = 0.56
# Placed cells grow by the tree, hold buffers and later repair, so the placed
# design is held a few points under the routed target.
export UTILIZATION_WINDOW = 0.48 0.56
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10.08
export MACRO_HALO = 6.0
# Share of the horizontal tracks within a channel that its mouth nets may use
export CHANNEL_TRACK_USAGE = 0.50
export REMOVE_ABC_BUFFERS = 1
export IO_WEST_PINS = s_axis_*
export IO_EAST_PINS = rpt_*
export IO_NORTH_PINS = clk rst_n ring_* scan_* test_mode

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk:8 ring_clk:1

# RUN
export OPENROAD_THREADS = 6
export NUM_CORES = 4
