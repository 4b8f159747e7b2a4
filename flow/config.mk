# ORFS synthesis settings for brx. Floorplan and placement run from flow/scripts.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = brx
export DESIGN_NICKNAME = brx

# Sources
# The file list comes from design.json, so synthesis and sign-off read the same RTL.
DESIGN_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(foreach file,$(DESIGN_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file))))
export SDC_FILE = $(PROJECT_ROOT)/constraints/brx_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Replay and preamble SRAMs
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis
# We map against the slow corner, where every target is judged, and use the
# area script: on this kit it gave faster logic than the speed script.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7353
export SYNTH_HIERARCHICAL = 0

# Without -nordff, Yosys merges the registers at the sine and reference tables'
# addresses into ROM read ports and rebuilds them behind the tables, so the netlist's
# registers no longer match the RTL's one for one.
export SYNTH_ARGS = -nordff

# Register arrays become flip-flops named by element before the coarse passes.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize.tcl

# Route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
