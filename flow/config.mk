export DESIGN_NAME = maracal_dbc
export DESIGN_NICKNAME = maracal_dbc
export PLATFORM = asap7

# SOURCES
export FLOW_DIR ?= build/flow
export FLOW_RESULTS = $(FLOW_DIR)/results
export DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_INCLUDE_DIRS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export SDC_FILE = constraints/maracal_dbc_func.sdc

# MACROS
export MACRO_NAMES = fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
# Run-time copies with the internal clock latency arcs, made by scripts/macro_libs.tcl
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(abspath $(FLOW_DIR))/macros/$(macro).lib)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC renames every gate of a flat netlist, so only kept unit modules let cells be counted by unit.
# The units meet at registers, so little is lost across their boundaries. Only the units are kept,
# by flow/synth_keep.tcl, and the size threshold is set out of reach so that nothing else is.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# OWN STAGES
include flow/stages.mk
