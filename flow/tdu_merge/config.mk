export DESIGN_NAME = tdu_merge
export MACROS = fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_SCRIPTS)/../partition.mk

# floorplan
# core of 555 rows by 1660 sites: four FIFO macros and a 15 um gap in each column, two rows of margin;
# at 64 um wide the synthesized merge placed at 65%, so it is 90 um wide
export DIE_AREA = 0 0 90.72 150.93
export CORE_AREA = 0.54 0.54 90.18 150.39
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/merge_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
export SCAN_CHAINS = core_clk {0 1}

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/merge_pins.tcl
export IO_PLACER_H = M6
export PLACE_DENSITY = 0.62
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
