export DESIGN_NAME = mrg_slice
export DESIGN_NICKNAME = mrg_slice
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/mrg_slice.json)

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mrg_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT and SLVT is left
# to the paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
# The stock adder map and yosys's own ABC pass gave slower logic at this size
# than ABC's speed script alone on plain gates.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
