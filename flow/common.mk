export PLATFORM = asap7
export FLOW_VARIANT = base
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts

# libraries
# the first flavour gives taps, ties, fill and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# every flop must keep a scan twin, and the platform's list would override ours
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*

# constraints
# the flow leaves scan_en free so that repair also sees the shift paths
export SCAN_ENABLE_FREE = 1

# floorplan
override export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
# port buffers of the plain flavour: no port path needs SLVT
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_R

# routing
# a net that the detailed route leaves with violations is routed again with its neighbours
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export ROUTE_REPAIR_MARGIN = 2
