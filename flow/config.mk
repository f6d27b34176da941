PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

# DESIGN
export DESIGN_NAME = pucch_det
export DESIGN_NICKNAME = pucch_det
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# Modules stay whole down to the smallest, so that the equal registers of two lanes are never merged.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock adder map and the generic ABC pass of synth give slower arithmetic at this period than ABC's
# own delay mapping over all three threshold voltages. LVT comes first, so it gives the flops.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
