export DESIGN_NAME = warp_issue
export DESIGN_NICKNAME = warp_issue
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_ARGS = -noabc

# full adders from the stock map are slow at this clock, so adders go through abc
export ADDER_MAP_FILE =
