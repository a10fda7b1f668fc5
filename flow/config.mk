# Flow settings for the lane

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = lce
export DESIGN_NICKNAME = lce
export PLATFORM = asap7

# Inputs
export SDC_FILE = $(LCE_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LCE_MACRO_LIB)

# Libraries and corners
# The first threshold gives the flops and clock buffers
export ASAP7_USE_VT = RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LCE_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LCE_MACRO_LIB)

# The platform bars scan flops; DFFHQx4 has no scan twin, so it is barred
# instead, and the override keeps the platform from resetting the list.
# Flip-flops and latches stay RVT: an SLVT scan flip-flop is 11 to 14 ps
# faster from clock to output at FF, more than the thinnest hold margin, so
# timing repair may not swap them
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* \
	SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
export DIE_AREA = 0 0 197.64 98.82
export CORE_AREA = 1.08 1.08 196.56 97.74
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree and routing
# Timing is repaired after the macros join the tree and the SDC is read
# again with the tree's latencies, so the tree step's own repair is skipped
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_macro_pins.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_reports.tcl
export GDS_ALLOW_EMPTY = fake.*
