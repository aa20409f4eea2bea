# Wagga-SB top synthesis

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# The flow's build folder, when it is given on make's command line
WSB_SLICE_BUILD := $(or $(WSB_BUILD),$(PROJECT_ROOT)/build/flow)/wsb_slice
SLICE_VIEWS := $(WSB_SLICE_BUILD)/views

export PLATFORM = asap7
export DESIGN_NAME = wagga_sb
export DESIGN_NICKNAME = wagga_sb

# Sources
# The slices are hardened blocks and the plane buffers black boxes, both read from their Liberty views.
# The slice's own sources (wsb_slice*.sv) stay out, because slang passes the slice's generate
# variables to the black box as parameters.
WSB_RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(filter-out %/wsb_slice.sv %/wsb_slice_%.sv,$(WSB_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/wagga_sb.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SLICE_VIEWS)/wsb_slice.lef
# The register file wrappers are among the sources, so slang must know the register files.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/wsb_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
# The slices' layout is merged into the top's GDS
export ADDITIONAL_GDS = $(WSB_SLICE_BUILD)/final.gds

# Mapping
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Corners for the placement stage
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/wsb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/wsb_slice_fast.lib
