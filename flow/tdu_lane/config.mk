export DESIGN_NAME = tdu_lane
export MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# core of 360 rows by 1800 sites, two rows of margin
export DIE_AREA = 0 0 98.28 98.28
export CORE_AREA = 0.54 0.54 97.74 97.74
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
export SCAN_CHAINS = core_clk {0 1}

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export PLACE_DENSITY = 0.60
