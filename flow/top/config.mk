export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = fpi_top
export DESIGN_NICKNAME = fpi_top

# The slice is a hard macro from its abstract. Its RTL and the fakeram views are read only because the
# frontend resolves every module name inside a black box, and the slice's Liberty view then stands for it.
export SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/fpi_slice/abstract
export SLICE_LEF = $(SLICE_ABSTRACT)/fpi_slice.lef
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/fpi_pkg.sv \
                       $(filter-out %/fpi_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fpi_top.sdc
export ADDITIONAL_LEFS = $(SLICE_LEF)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/fpi_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/fpi_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/fpi_slice_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = fpi_slice
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT

# FLOORPLAN
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl die $(SLICE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl core $(SLICE_LEF))
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_replace.tcl
export SCAN_EXCLUDE = *sync_stage*_q* *rst_stage*_q*
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_release.tcl

# PLACEMENT
# The spine has three chains on clk and one on apb_pclk. Scan ports 0 to 31 pass through to the slices.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The response port registers are held below their pins through global placement.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk {32 33 34} apb_pclk {35}
export PRE_RESIZE_TCL = $(TOP_FLOW)/place_buffers.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl

# Repair aims 30% under the slew limit, because the estimates at placement and global route ran short
# of the extracted wires on the long spine nets.
export SLEW_MARGIN = 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE, ROUTING AND FINISH
include $(TOP_FLOW)/layout.mk
