NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/verification.mk
include flow/ci.mk
include flow/signoff.mk

RTL_PACKAGES = rtl/tdu_pkg.sv $(filter-out rtl/tdu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES = $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SHARED = flow/common.mk $(addprefix flow/scripts/,tracks.tcl scan_swap.tcl scan_stitch.tcl tapcell.tcl macros.tcl pins.tcl)
FLOW_FILES_tdu_lane = $(addprefix flow/scripts/,lane_macros.tcl lane_pins.tcl pdn_partition.tcl)
FLOW_FILES_tdu_merge = $(addprefix flow/scripts/,merge_macros.tcl merge_pins.tcl pdn_partition.tcl)
FLOW_FILES_tdu_top = $(addprefix flow/scripts/,top_macros.tcl top_pins.tcl pdn_top.tcl)
PARTITION_FILES = flow/partition.mk $(addprefix flow/scripts/,layer_rc.tcl sram_gates_off.tcl cts_partition.tcl scan_reorder.tcl)
FLOW_FILES_tdu_lane += flow/scripts/reserve_m6.tcl
FLOW_FILES_tdu_merge += flow/scripts/reserve_m6.tcl
BACK_FILES_tdu_lane = $(PARTITION_FILES)
BACK_FILES_tdu_merge = $(PARTITION_FILES)

MACROS_tdu_lane = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
MACROS_tdu_merge = fakeregfile_128x64
MACROS_tdu_top = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

# the top is built on the partitions' views
BLOCKS_tdu_top = tdu_lane tdu_merge
block_views = $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)$(2))
block_stamps = $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/written)

lane = tdu_lane
merge = tdu_merge
top = tdu_top

.PHONY: all top early-merge early-top pictures routed-pictures runs-pictures placement-pictures lane-congestion-picture plant-fault \
	lane-congestion-classes
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: place-lane report-lane place-merge report-merge

top: place-top

# per level, as synth-lane, floorplan-lane, globalplace-lane, place-lane, report-lane, check-lane, placecheck-lane, views-lane and ci-lane
stage_defs = $(foreach stage,$(2),build/$(1)/$(stage).def)
synth-%: $$(call stage_defs,$$($$*),1_synth) ;
floorplan-%: $$(call stage_defs,$$($$*),1_synth 2_floorplan) ;
globalplace-%: $$(call stage_defs,$$($$*),1_synth 2_floorplan 3_3_place_gp) ;
place-%: $$(call stage_defs,$$($$*),1_synth 2_floorplan 3_3_place_gp 3_place) ;
report-%: build/$$($$*)/reports/3_place_timing.txt ;
cts-%: $$(call stage_defs,$$($$*),4_cts) ;
grt-%: $$(call stage_defs,$$($$*),4_cts 5_1_grt) ;
route-%: $$(call stage_defs,$$($$*),4_cts 5_1_grt 5_2_route 5_route) ;
final-%: $$(call stage_defs,$$($$*),4_cts 5_1_grt 5_2_route 5_route 6_final) build/$$($$*)/6_final.gds ;
clean-%:
	rm -rf build/$($*)

# synthesis
build/%/1_2_yosys.v: $(RTL_FILES) constraints/%.sdc tools/synth.tcl $$(call block_stamps,$$*)
	mkdir -p $(@D)/logs $(@D)/reports
	DESIGN_NAME=$* SYNTH_DIR=$(@D)/synth NUM_CORES=$(NUM_CORES) SDC_FILE=constraints/$*.sdc \
	RTL_FILES="$(RTL_FILES)" SCAN_ENABLE_FREE=1 FLOW_HOME=$(FLOW_HOME) BLACKBOXES="$(BLOCKS_$*)" \
	MACRO_LIBS="$(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(call block_views,$*,_slow.lib)" \
	MACRO_LEFS="$(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef) $(call block_views,$*,.lef)" \
	$(SYNTH_CMD) > $(@D)/logs/1_2_synth.log 2>&1
	cp $(@D)/synth/synth.v $@
	cp constraints/$*.sdc $(@D)/1_2_yosys.sdc

# layout stages in the stock flow, one folder a level
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) RESULTS_DIR=$(CURDIR)/build/$(1) LOG_DIR=$(CURDIR)/build/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/reports OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

build/%/1_synth.odb: build/%/1_2_yosys.v flow/%/config.mk
	$(call flow,$*) do-1_synth

build/%/2_floorplan.odb: build/%/1_synth.odb $(FLOW_SHARED) $$(FLOW_FILES_$$*)
	$(call flow,$*) do-floorplan

build/%/3_3_place_gp.odb: build/%/2_floorplan.odb
	$(call flow,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

build/%/3_place.odb: build/%/3_3_place_gp.odb
	$(call flow,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, routing and finishing, each stage kept as a database and a DEF
build/%/4_cts.odb: build/%/3_place.odb $$(BACK_FILES_$$*)
	$(call flow,$*) do-cts

build/%/5_1_grt.odb: build/%/4_cts.odb
	$(call flow,$*) do-5_1_grt

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/scripts/route_repair.tcl
	$(call flow,$*) do-5_2_route

build/%/5_route.odb: build/%/5_2_route.odb
	$(call flow,$*) do-5_3_fillcell do-5_route do-5_route.sdc

# the final report writes the DEF itself, without the routing obstructions, and the netlist and parasitics
build/%/6_final.odb: build/%/5_route.odb
	$(call flow,$*) do-finish

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

build/%/6_final.gds: build/%/6_final.odb
	$(call flow,$*) do-gds

# a DEF beside every database
build/%.def: build/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_CMD) flow/scripts/write_def.tcl > $(@D)/logs/$(notdir $(@:.def=_def.log)) 2>&1

# placed timing in func at the slow corner
build/%/reports/3_place_timing.txt: build/%/3_place.odb scripts/report_placed.tcl
	$(call flow,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_place_report \
	STAGE_ODB=$(CURDIR)/$< SDC_SOURCE=$(CURDIR)/constraints/$*.sdc REPORT_FILE=$(CURDIR)/$@

# routed timing in each mode at the slow and fast corners, one session each, on the extracted parasitics
REPORT_CORNERS = slow fast
build/%/reports/6_final_timing.txt: build/%/6_final.odb build/%/6_final.spef scripts/report_final.tcl
	rm -f $@
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(REPORT_CORNERS),$(call flow,$*) run \
	RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_final_timing_$(mode)_$(corner) \
	STAGE_ODB=$(CURDIR)/$< SPEF_FILE=$(CURDIR)/build/$*/6_final.spef SDC_SOURCE=$(CURDIR)/constraints/$*.sdc \
	REPORT_MODE=$(mode) REPORT_CORNER=$(corner) REPORT_FILE=$(CURDIR)/$@ && )) true

final-report-%: build/$$($$*)/reports/6_final_timing.txt ;

# own checks on a routed level: hold buffer and SLVT shares; in a partition, utilization beside the
# sign-off figure, and the ports' edges with a global route free of overflow; at the top, the plain
# channels' widths; each runs, then all are judged
OWN_CHECKS_tdu_lane = hold_share slvt_share utilization
OWN_CHECKS_tdu_merge = hold_share slvt_share utilization
OWN_CHECKS_tdu_top = hold_share slvt_share channels
GRT_CHECKS_tdu_lane = pins_overflow
GRT_CHECKS_tdu_merge = pins_overflow
own_check = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_$(2).tcl RUN_LOG_NAME_STEM=check_$(2) \
	STAGE_ODB=$(CURDIR)/build/$(1)/$(3).odb SIGNOFF_REPORT=$(CURDIR)/build/signoff/$(1)/report.json

owncheck-%: build/$$($$*)/6_final.odb build/$$($$*)/5_1_grt.odb
	failed=0; $(foreach check,$(OWN_CHECKS_$($*)),$(call own_check,$($*),$(check),6_final) || failed=1; ) \
	$(foreach check,$(GRT_CHECKS_$($*)),$(call own_check,$($*),$(check),5_1_grt) || failed=1; ) test $$failed = 0

# horizontal demand in the lane's crowded middle by net class, from a fresh global route of a stage
CLASS_STAGE ?= 5_1_grt
CLASS_WINDOW ?= 43 43 61 80
lane-congestion-classes: build/tdu_lane/$(CLASS_STAGE).odb
	$(call flow,tdu_lane) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_classes.tcl RUN_LOG_NAME_STEM=congestion_classes \
	STAGE_ODB=$(CURDIR)/$< CLASS_WINDOW="$(CLASS_WINDOW)"

# checks on a placed level: the constraints in every mode, then the floorplan, scan and supply targets
CHECK_MODES = func shift
check_constraints = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl \
	RUN_LOG_NAME_STEM=check_constraints_$(3) STAGE_ODB=$(CURDIR)/build/$(1)/$(2).odb \
	SDC_SOURCE=$(CURDIR)/constraints/$(1).sdc CHECK_MODE=$(3)
check_layout = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl \
	RUN_LOG_NAME_STEM=check_layout STAGE_ODB=$(CURDIR)/build/$(1)/$(2).odb CHECK_STAGE=$(3)

check-%: build/$$($$*)/3_3_place_gp.def
	$(MAKE) --no-print-directory recheck-$*

# the same checks, and a single own check of a routed level, on the databases as they stand with
# nothing rebuilt first; sign-off's planted faults run these on a damaged copy
recheck-%:
	failed=0; $(foreach mode,$(CHECK_MODES),$(call check_constraints,$($*),3_3_place_gp,$(mode)) || failed=1; ) \
	$(call check_layout,$($*),3_3_place_gp,global) || failed=1; test $$failed = 0

OWN_CHECK_STAGE = 6_final
owncheck-one-%:
	$(call own_check,$($*),$(OWN_CHECK),$(OWN_CHECK_STAGE))

# a fault that tests/faults/damage.tcl plants in a database in place: only for sign-off's copies
plant-fault:
	mkdir -p build/faults
	FAULT=$(FAULT) FAULT_PORT='$(FAULT_PORT)' STAGE_ODB=$(FAULT_ODB) $(LAYOUT_CMD) tests/faults/damage.tcl \
	  > build/faults/$(FAULT).log 2>&1 || { cat build/faults/$(FAULT).log; exit 1; }
	grep "^damage: $(FAULT) planted" build/faults/$(FAULT).log

# the same layout checks on the detailed placement, where the rails must reach every cell
placecheck-%: build/$$($$*)/3_place.def
	$(call check_layout,$($*),3_place,detailed)

ci-%: check-%
	signoff run signoff/$($*).toml --early build/$($*)/3_3_place_gp.def

early-merge: build/tdu_merge/3_3_place_gp.def
	signoff run signoff/tdu_merge.toml --early $<

early-top: build/tdu_top/1_2_yosys.v
	signoff run signoff/tdu_top.toml --early $<

# a partition's views for the top from its routed stage: the abstract, Liberty at each corner in a
# session of its own, the netlist, the parasitics and the layout
VIEW_STAGE ?= 6_final
build/%/views/written: build/%/$(VIEW_STAGE).odb build/%/6_final.gds flow/scripts/write_views.tcl constraints/%.sdc
	$(foreach corner,slow typical fast,$(call flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	RUN_LOG_NAME_STEM=views_$(corner) STAGE_ODB=$(CURDIR)/$< SDC_SOURCE=$(CURDIR)/constraints/$*.sdc \
	SPEF_FILE=$(CURDIR)/build/$*/6_final.spef VIEW_CORNER=$(corner) VIEWS_DIR=$(CURDIR)/$(@D) && ) true
	cp build/$*/6_final.v $(@D)/$*.v
	cp build/$*/6_final.spef $(@D)/$*.spef
	cp build/$*/6_final.gds $(@D)/$*.gds
	touch $@

views-%: build/$$($$*)/views/written ;

# layout pictures
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

pictures: build/pictures/tdu_lane.png build/pictures/tdu_merge.png $(if $(wildcard build/tdu_top/3_place.def),build/pictures/tdu_top.png)

routed-pictures: build/pictures/tdu_lane_routed.png build/pictures/tdu_merge_routed.png

# the small pictures that the run records show, generated from the routed DEF
runs-pictures: runs/tdu_lane_routed.png runs/tdu_merge_routed.png

runs/%_routed.png: build/%/6_final.def scripts/picture.tcl
	mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_PIXELS=400 DEF_FILE=$< IMAGE_FILE=$@ \
	LEF_FILES="$(PICTURE_LEFS) $(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef)" \
	openroad -no_init -no_splash -exit scripts/picture.tcl > build/pictures/$*_runs.log 2>&1

build/pictures/%_routed.png: build/%/6_final.def scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	LEF_FILES="$(PICTURE_LEFS) $(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef)" \
	openroad -no_init -no_splash -exit scripts/picture.tcl > $(@D)/$*_routed.log 2>&1

build/pictures/%.png: build/%/3_place.def scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	LEF_FILES="$(PICTURE_LEFS) $(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef) $(call block_views,$*,.lef)" \
	openroad -no_init -no_splash -exit scripts/picture.tcl > $(@D)/$*.log 2>&1

# placement pictures for the run records: macros, placement blockages and ports over the placed
# cells, drawn at twice the size and shrunk, as the run records take them
placement-pictures: runs/tdu_lane_placement.png runs/tdu_merge_placement.png

PLACEMENT_PIXELS_tdu_lane = 720
PLACEMENT_PIXELS_tdu_merge = 800
runs/%_placement.png: build/%/3_place.def scripts/picture_placement.tcl scripts/picture_layout.tcl
	mkdir -p build/pictures
	rm -f build/pictures/$*_placement.png
	QT_QPA_PLATFORM=offscreen PICTURE_PIXELS=$(PLACEMENT_PIXELS_$*) DEF_FILE=$< IMAGE_FILE=$(CURDIR)/build/pictures/$*_placement.png \
	LEF_FILES="$(PICTURE_LEFS) $(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef)" \
	openroad -gui -no_init -no_splash -exit scripts/picture_placement.tcl > build/pictures/$*_placement.log 2>&1
	convert build/pictures/$*_placement.png -resize 50% -colors 32 -strip -define png:exclude-chunks=date,time $@

# the lane's congestion heat map from a global route of its 5_1_grt DEF, with the edges that the
# overflow check reported marked on it; the flow's own run target gives the route the check's
# settings, but in the open tool, which draws the picture
CONGESTION_TAG ?= before
CONGESTION_FROM ?= build/tdu_lane
lane-congestion-picture: runs/tdu_lane_congestion_$(CONGESTION_TAG).png

runs/tdu_lane_congestion_$(CONGESTION_TAG).png: $(CONGESTION_FROM)/5_1_grt.def $(CONGESTION_FROM)/reports/check_overflow.rpt \
  scripts/picture_congestion.tcl scripts/picture_layout.tcl
	test $(CONGESTION_FROM)/reports/check_overflow.rpt -nt $(CONGESTION_FROM)/5_1_grt.odb || \
	  { echo "picture: $(CONGESTION_FROM)/reports/check_overflow.rpt is not newer than 5_1_grt.odb beside it"; exit 1; }
	mkdir -p build/pictures
	rm -f build/pictures/tdu_lane_congestion_$(CONGESTION_TAG).png
	QT_QPA_PLATFORM=offscreen $(call flow,tdu_lane) run OPENROAD_EXE=openroad OR_ARGS=-gui \
	RUN_SCRIPT=$(CURDIR)/scripts/picture_congestion.tcl RUN_LOG_NAME_STEM=congestion_picture_$(CONGESTION_TAG) \
	PICTURE_PIXELS=720 PICTURE_RUN="$(CONGESTION_TAG), $(CONGESTION_FROM)" DEF_FILE=$(abspath $<) CHECK_REPORT=$(abspath $(CONGESTION_FROM)/reports/check_overflow.rpt) \
	LEF_FILES="$(PICTURE_LEFS) $(foreach m,$(MACROS_tdu_lane),$(PLATFORM_DIR)/lef/$(m).lef)" \
	ROUTE_REPORT=$(CURDIR)/build/pictures/tdu_lane_congestion_$(CONGESTION_TAG).rpt \
	IMAGE_FILE=$(CURDIR)/build/pictures/tdu_lane_congestion_$(CONGESTION_TAG).png > build/pictures/tdu_lane_congestion_$(CONGESTION_TAG).log 2>&1
	convert build/pictures/tdu_lane_congestion_$(CONGESTION_TAG).png -resize 50% -colors 32 -strip -define png:exclude-chunks=date,time $@

include flow/tdu_top/top.mk
include flow/handoff.mk
