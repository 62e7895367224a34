# DESIGN
export DESIGN_NAME     = hadleigh_lsc
export DESIGN_NICKNAME = hadleigh_lsc
export PLATFORM        = asap7
export SDC_FILE        = $(LEVEL_SDC)

# HARDENED SLICE
# The slice's abstract and its timing views, one Liberty file a corner.
SLICE_VIEWS    ?= $(FLOW_ROOT)/build/hadleigh_lsc/slice
SLICE_LEF      ?= $(SLICE_VIEWS)/lsc_index_slice.lef
SLICE_SLOW_LIB  = $(wildcard $(SLICE_VIEWS)/lsc_index_slice_slow.lib)
SLICE_FAST_LIB  = $(wildcard $(SLICE_VIEWS)/lsc_index_slice_fast.lib)

# LIBRARIES
# Flops and clock buffers come from the first threshold; all three are used.
export ASAP7_USE_VT    = LVT RVT SLVT
SRAM_MASTERS           = fakeram_256x64 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_FAST_LIB)

# FLOORPLAN
FLOW_DIR = $(FLOW_ROOT)/flow
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/hadleigh_lsc/outline.tcl
# The pins are placed by script in the stock flow's footprint hook, which
# also keeps its own pin placer from moving them.
export FOOTPRINT_TCL       = $(FLOW_DIR)/hadleigh_lsc/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hadleigh_lsc/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/hadleigh_lsc/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/hadleigh_lsc/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/hadleigh_lsc/pdn_trim.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.55
export SCAN_ENABLE_PORT       = scan_enable
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/hadleigh_lsc/scan_chains.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/common/flow_checks.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/hadleigh_lsc/place_repair.tcl
export SKIP_REPORT_METRICS    = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/grid_check.tcl

# LATER STAGES
# Their settings stand apart, so that a change there reruns the layout from
# that stage on and leaves synthesis and placement as they are.
include $(FLOW_DIR)/hadleigh_lsc/cts.mk
include $(FLOW_DIR)/hadleigh_lsc/route.mk
include $(FLOW_DIR)/hadleigh_lsc/final.mk
