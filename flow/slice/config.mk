export DESIGN_NAME = fpi_slice
export PLATFORM = asap7

SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/fpi_pkg.sv \
  $(filter-out %/fpi_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fpi_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The first flavour gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The stock adder map (FAx1, HAxp5) and the coarse ABC pass give slow carry chains on this kit.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x64.lef $(MACRO_VIEWS)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x64.lib $(MACRO_VIEWS)/lib/NLDM/fakeram7_256x32.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is 1.39:1 and puts cells and macros at 53% of the core after scan replacement. Its width
# is a multiple of the site and M5 pitches, its height of the row and M4 pitches.
export DIE_AREA = 0 0 119.664 86.4
export CORE_AREA = 1.08 1.08 118.584 85.32
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_replace.tcl
export SCAN_EXCLUDE = *sync_stage*_q* *rst_stage*_q*
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 10.0
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export EAST_PIN_LAYERS = M4 M2

# Rows stop 5 um short of a macro's side, so the 10 um pin channels between facing macros hold no cells.
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export STRAP_PITCH = 5.4
export STRAP_WIDTH = 0.12
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3}
export POST_RESIZE_TCL = $(COMMON_FLOW_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl

# CLOCK TREE, ROUTING AND FINISH
include $(SLICE_FLOW_DIR)/layout.mk
