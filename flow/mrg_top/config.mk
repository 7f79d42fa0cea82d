export DESIGN_NAME = mrg_top
export DESIGN_NICKNAME = mrg_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/mrg_top.json)

# SOURCES
# The slices are hardened on their own and stand here as black boxes.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mrg_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mrg_slice

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
# As for the slice: ABC's speed script on plain gates, with hierarchy kept.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/mrg_top/synth_canonicalize.tcl
