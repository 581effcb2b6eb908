PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(PROJECT_ROOT)/flow/common/platform.mk

export DESIGN_NAME = lsu_slice
export DESIGN_NICKNAME = lsu_slice

# SOURCES
# The slice's own sources, as its design file lists them.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/lsu_slice.json"))["files"]))'))
export SDC_FILE = $(PROJECT_ROOT)/flow/lsu_slice/lsu_slice.sdc

# LAYERS
export MAX_ROUTING_LAYER = M5

# SRAMS
# The macros stay black boxes in synthesis because their Liberty cells are among the libraries.
export ADDITIONAL_LEFS = $(DATA_SRAM_LEF) $(TPOSE_SRAM_LEF)
export ADDITIONAL_LIBS = $(DATA_SRAM_LIB) $(TPOSE_SRAM_LIB)

# SYNTHESIS
# The platform's full-adder map is slow at SS, so adders are left to ABC, which maps once at the end.
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
