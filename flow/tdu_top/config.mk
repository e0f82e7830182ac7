export DESIGN_NAME = tdu_top
export MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
TOP_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/tdu_top)
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the hardened partitions, by the copy of their views that the top was started from
export BLOCKS_VIEWS = $(foreach block,tdu_lane tdu_merge,$(TOP_BUILD)/blocks/$(block))
export ADDITIONAL_LEFS += $(addsuffix .lef,$(BLOCKS_VIEWS))
export SLOW_LIB_FILES += $(addsuffix _slow.lib,$(BLOCKS_VIEWS))
export FAST_LIB_FILES += $(addsuffix _fast.lib,$(BLOCKS_VIEWS))
export TYPICAL_LIB_FILES += $(addsuffix _typical.lib,$(BLOCKS_VIEWS))
export ADDITIONAL_GDS = $(addsuffix .gds,$(BLOCKS_VIEWS))

# floorplan
# the outline follows from the partitions' sizes, channels of at most 12 um beside the merge and
# middle regions of at least 20 um between the lane rows
export CHANNEL_WIDTH = 12
export MIDDLE_HEIGHT = 20
ifneq ($(wildcard $(TOP_BUILD)/blocks/tdu_lane.lef),)
export DIE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/top_plan.tcl $(TOP_BUILD)/blocks/tdu_lane.lef \
	$(TOP_BUILD)/blocks/tdu_merge.lef $(CHANNEL_WIDTH) $(MIDDLE_HEIGHT))
export CORE_AREA := $(DIE_AREA)
endif
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
# the middle regions are 26 um high, so the placer's default halo of 10 um round each partition
# would leave them 6 um and push the trace and capture stages out over the die
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# scan: chains 0 to 7 continue after the partitions' chains, chain 8 holds the hclk flops;
# a data synchronizer's first stage stays plain
export SCAN_CHAINS = core_clk {0 1 2 3 4 5 6 7} hclk {8}
export SCAN_PLAIN_FLOPS = *u_first_stage
# flops behind one clock gate are stitched in one run, so that few scan hops cross from one gated
# branch of the tree to another
export SCAN_GROUP_GATES = 1

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.55

# clock tree
# the H-tree is built by hand up to its taps; the tree builder then grows the top's local trees
# from the taps, and the budgets are read again once the tree stands
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/htree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(abspath $(FLOW_SCRIPTS)/../../constraints/tdu_top.sdc)
export HTREE_BUFFER = BUFx12f_ASAP7_75t_L
export HTREE_REPORT = $(TOP_BUILD)/reports/htree_build.txt
# the partitions clock their SRAMs on an early branch, about 40 ps ahead of their registers
export HTREE_SRAM_LEAD = 40
# the trace input's first register stage, aimed one pad ahead of the other groups
export HTREE_EARLY_GROUPS = west
# repair after global routing read the top's worst scan hop about 16 ps better than the routed,
# extracted layout does, so the margin holds 25 ps to leave that hop 10 ps at FF
export HOLD_SLACK_MARGIN = 25
# the HB delay cells give more hold delay per area than any buffer, and the top's hold buffers count
# against a share of its cell area; the hooks after the clock tree and at global routing free them
# for hold repair alone
export HOLD_DELAY_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
export SETUP_SLACK_MARGIN = 0

# routing
# signal wires up to M7, the H-tree's trunks on M6 and M7, M8 and M9 for the grid alone
export MIN_CLK_ROUTING_LAYER = M4
export MAX_CLK_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route.tcl

# final report
# M8 and M9 carry no resistance in the platform, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final.tcl
export GDS_ALLOW_EMPTY = fake.*
