# Piapiac-PPR on IHP SG13G2, read by OpenROAD-flow-scripts as DESIGN_CONFIG

export DESIGN_NAME = ppr
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# Sources as design.json lists them
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))

# The flow times the functional mode. Hooks source the same file again after the tree.
export SDC_FILE = $(FLOW_SCRIPTS)/ppr_func.sdc
export FUNC_SDC = $(FLOW_SCRIPTS)/ppr_func.sdc

# Table SRAM, taken from the PDK since the platform does not carry the 512x32 view
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Corners: setup at slow, hold at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Run
export NUM_CORES ?= 8
export OR_SEED = 1207

include $(FLOW_SCRIPTS)/synthesis.mk
include $(FLOW_SCRIPTS)/floorplan.mk
include $(FLOW_SCRIPTS)/place.mk
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
include $(FLOW_SCRIPTS)/eco.mk
