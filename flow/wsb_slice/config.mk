# Scoreboard slice synthesis

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = wsb_slice
export DESIGN_NICKNAME = wsb_slice

# Sources
# The behavioural macro models under rtl/models are for simulation, so they are left out and the
# register files are read as black boxes from their Liberty views.
WSB_RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(WSB_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/wsb_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# LVT first gives the flops and clock buffers. The ICG in the clock gate wrapper is RVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Corners for the placement and view stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
