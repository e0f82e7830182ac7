export DESIGN_NAME = tdu_top
export MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
VIEWS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build)
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the hardened partitions, by their views
export BLOCKS_VIEWS = $(foreach block,tdu_lane tdu_merge,$(VIEWS)/$(block)/views/$(block))
export ADDITIONAL_LEFS += $(addsuffix .lef,$(BLOCKS_VIEWS))
export SLOW_LIB_FILES += $(addsuffix _slow.lib,$(BLOCKS_VIEWS))
export FAST_LIB_FILES += $(addsuffix _fast.lib,$(BLOCKS_VIEWS))
export TYPICAL_LIB_FILES += $(addsuffix _typical.lib,$(BLOCKS_VIEWS))

# floorplan
# lanes in the corners, the merge at the centre, channels of at most 12 um and middle regions of
# at least 20 um; the partitions' origins lie where sites, rows and the M4 to M7 tracks meet,
# every 1.728 um in x and 8.64 um in y, which makes the middle regions 22.68 um high
export DIE_AREA = 0 0 309.096 219.24
export CORE_AREA = 0 0 309.096 219.24
export CHANNEL_WIDTH = 12
export MIDDLE_HEIGHT = 20
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# scan: chains 0 to 7 continue after the partitions' chains, chain 8 holds the hclk flops;
# a data synchronizer's first stage stays plain
export SCAN_CHAINS = core_clk {0 1 2 3 4 5 6 7} hclk {8}
export SCAN_PLAIN_FLOPS = *u_first_stage

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.55
