# DESIGN
export DESIGN_NAME     = lsc_index_slice
export DESIGN_NICKNAME = lsc_index_slice
export PLATFORM        = asap7
export SDC_FILE        = $(LEVEL_SDC)
export VERILOG_FILES   = $(FLOW_ROOT)/rtl/lsc_index_slice.sv

# LIBRARIES
# Flops and clock buffers come from the first threshold; all three are used.
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
FLOW_DIR = $(FLOW_ROOT)/flow
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/lsc_index_slice/core_size.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lsc_index_slice/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/lsc_index_slice/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/lsc_index_slice/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/common/grid_check.tcl
export TARGET_UTILIZATION  = 54
# Placed cell area over synthesized cell area with scan flops, 1.108 at the
# first layout with clock gates (3,308 against 2,985 um2): spares 151 um2,
# hold buffers 267, repair and port buffers 113, taps 55.
export PLACED_CELL_GROWTH  = 11
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY                  = 0.62
export SCAN_ENABLE_PORT               = scan_enable
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_RESIZE_TCL                = $(FLOW_DIR)/common/flow_checks.tcl
export SKIP_REPORT_METRICS            = 1
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)/common/grid_check.tcl

# LATER STAGES
# Their settings stand apart, so that a change there reruns the layout from
# that stage on and leaves synthesis and placement as they are.
include $(FLOW_DIR)/lsc_index_slice/cts.mk
include $(FLOW_DIR)/lsc_index_slice/route.mk
