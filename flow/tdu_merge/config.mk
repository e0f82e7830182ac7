export DESIGN_NAME = tdu_merge
export MACROS = fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_SCRIPTS)/../partition.mk

# floorplan
# core of 555 rows by 1498 sites: four FIFO macros and a 15 um gap in each column, two rows of margin;
# the width is sized for 52% routed utilization, derived in the run records
export DIE_AREA = 0 0 81.972 150.93
export CORE_AREA = 0.54 0.54 81.432 150.39
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/merge_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
export SCAN_CHAINS = core_clk {0 1}

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/merge_pins.tcl
export IO_PLACER_H = M6
# the cells fill about 40% of the core beside the macros; at 0.62 they were packed in its middle
# and the global route overflowed there, and at 0.50 the clock gates and tree buffers of lane 2's
# timestamp queue crowded one spot at its middle, 4 gcell edges over
export PLACE_DENSITY = 0.46
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
