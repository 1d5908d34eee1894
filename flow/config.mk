# Queenfish-HRE synthesis settings

export PROJECT_DIR   := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME    = queenfish_hre
export DESIGN_NICKNAME = queenfish_hre
export PLATFORM       = asap7

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES  = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Front end
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl

# Libraries at the slow corner
# The first Vt gives the flops and the clock buffers. ABC maps for delay
# without the stock adder map, which meets 800 MHz at about 16% SLVT.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Register file macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Both corners for the stages after synthesis
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SKIP_REPORT_METRICS = 1
