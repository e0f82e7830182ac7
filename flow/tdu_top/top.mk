top_build = build/tdu_top
top_blocks = $(top_build)/blocks
top_flow = $(call flow,tdu_top)

.PHONY: top-views top-cts top-route top-final top-timing top-taps recheck-taps top-hold-classes top-flat top-budgets top-drop top-picture

# the partitions' views as they stood when the top was started, so that a partition run in the
# meantime leaves the top's stages consistent
top-views: $(top_blocks)/taken
$(top_blocks)/taken: $(call block_stamps,tdu_top)
	mkdir -p $(@D)
	$(foreach block,$(BLOCKS_tdu_top),cp $(foreach kind,.lef _slow.lib _typical.lib _fast.lib .gds,build/$(block)/views/$(block)$(kind)) $(@D)/ && ) true
	($(foreach block,$(BLOCKS_tdu_top),echo "$(block) views of `date -r build/$(block)/views/written '+%F %T'`" && ) true) > $(@D)/source.txt
	touch $@

$(top_build)/1_synth.odb: $(top_blocks)/taken
$(top_build)/2_floorplan.odb: flow/scripts/top_plan.tcl

# clock tree: the H-tree by hand, the local trees by the tree builder; the typical corner is loaded
# beside the slow and fast ones, since the taps are balanced there
top_cts_scripts = $(addprefix flow/scripts/,htree.tcl top_cts.tcl) constraints/tdu_top.sdc
top-cts: $(top_build)/4_cts.def
$(top_build)/4_cts.odb: $(top_build)/3_place.odb $(top_cts_scripts)
	$(top_flow) do-4_1_cts do-4_cts CORNERS="slow typical fast"

# routing up to M7, then the final stage with its parasitics and netlist, and the layout merged
# with the partitions' own
top-route: $(top_build)/5_route.def
$(top_build)/5_route.odb: $(top_build)/4_cts.odb flow/scripts/top_route.tcl flow/scripts/route_repair.tcl
	$(top_flow) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(top_build)/6_final.def $(top_build)/6_final.gds
$(top_build)/6_final.def: $(top_build)/5_route.odb flow/scripts/top_final.tcl
	$(top_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# the top alone with the partitions' views, in both modes at SS and FF, one a session
TIMING_STAGE ?= $(if $(wildcard $(top_build)/6_final.odb),6_final,4_cts)
top-timing: $(top_build)/reports/timing_$(TIMING_STAGE).txt
$(top_build)/reports/timing_$(TIMING_STAGE).txt: $(top_build)/$(TIMING_STAGE).odb scripts/top_timing.tcl constraints/tdu_top.sdc
	rm -f $@
	$(foreach mode,func shift,$(foreach corner,slow fast,$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/top_timing.tcl \
	RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(mode)_$(corner) STAGE_ODB=$(CURDIR)/$< \
	SDC_SOURCE=$(CURDIR)/constraints/tdu_top.sdc TIMING_CORNER=$(corner) TIMING_MODE=$(mode) REPORT_FILE=$(CURDIR)/$@ && )) true
	test `grep -c 'setup WNS' $@` -eq 4

# H-tree tap arrivals at SS, TT and FF, one corner a session, from the latest stage
TAP_STAGE ?= $(if $(wildcard $(top_build)/6_final.odb),6_final,4_cts)
tap_report = $(top_build)/reports/htree_taps.txt
define top_taps
rm -f $(tap_report)
$(foreach corner,slow typical fast,$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/htree_taps.tcl \
RUN_LOG_NAME_STEM=htree_taps_$(corner) STAGE_ODB=$(CURDIR)/$(top_build)/$(TAP_STAGE).odb \
SDC_SOURCE=$(CURDIR)/constraints/tdu_top.sdc TAP_CORNER=$(corner) TAP_REPORT=$(CURDIR)/$(tap_report) && ) true
test `grep -c '^PASS' $(tap_report)` -eq 3
endef

top-taps: $(tap_report)
$(tap_report): $(top_build)/$(TAP_STAGE).odb scripts/htree_taps.tcl
	$(top_taps)

# the tap report on the database as it stands, with nothing rebuilt; a planted fault runs it
recheck-taps:
	$(top_taps)

# the top's hold buffers by path class, with the paths in each that needed the most delay
top-hold-classes: $(top_build)/reports/hold_classes.txt
$(top_build)/reports/hold_classes.txt: $(top_build)/6_final.odb scripts/hold_buffer_classes.tcl constraints/tdu_top.sdc
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffer_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
	STAGE_ODB=$(CURDIR)/$< SDC_SOURCE=$(CURDIR)/constraints/tdu_top.sdc CLASS_REPORT=$(CURDIR)/$@

# flat timing across the hierarchy, and the clock insertion and skew from it, on whatever each level
# has reached; FLAT_FROM_tdu_lane or FLAT_FROM_tdu_merge may name another folder for a partition
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
flat_dir = $(CURDIR)/$(top_build)/flat
flat_from = $(foreach block,$(BLOCKS_tdu_top),$(if $(FLAT_FROM_$(block)),FLAT_FROM_$(block)=$(FLAT_FROM_$(block))))
top-flat:
	mkdir -p $(flat_dir)
	rm -f $(flat_dir)/timing.txt $(flat_dir)/clock.txt
	$(foreach level,$(BLOCKS_tdu_top) tdu_top,$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/flat_inputs.tcl \
	RUN_LOG_NAME_STEM=flat_inputs_$(level) FLAT_LEVEL=$(level) FLAT_DIR=$(flat_dir) $(flat_from) && ) true
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl \
	RUN_LOG_NAME_STEM=flat_$(mode)_$(corner) FLAT_DIR=$(flat_dir) FLAT_CORNER=$(corner) FLAT_MODE=$(mode) \
	SDC_SOURCE=$(CURDIR)/constraints/tdu_top.sdc && )) true
	test `grep -c '^PASS timing' $(flat_dir)/timing.txt` -eq 4
	test `grep -c '^PASS' $(flat_dir)/clock.txt` -eq 4

# each partition port group's split of the period in flat timing, func at SS then FF, and the budgets
# proposed from it; the second corner's session joins both tables
budget_dir = $(CURDIR)/$(top_build)/budgets
top-budgets:
	mkdir -p $(flat_dir) $(budget_dir)
	rm -f $(budget_dir)/budgets_slow.txt $(budget_dir)/budgets_fast.txt $(budget_dir)/budgets.txt $(budget_dir)/proposal.txt
	$(foreach level,$(BLOCKS_tdu_top) tdu_top,$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/flat_inputs.tcl \
	RUN_LOG_NAME_STEM=flat_inputs_$(level) FLAT_LEVEL=$(level) FLAT_DIR=$(flat_dir) $(flat_from) && ) true
	$(foreach corner,slow fast,$(top_flow) run RUN_SCRIPT=$(CURDIR)/scripts/port_budgets.tcl \
	RUN_LOG_NAME_STEM=budgets_$(corner) FLAT_DIR=$(flat_dir) BUDGET_DIR=$(budget_dir) BUDGET_CORNER=$(corner) \
	SDC_SOURCE=$(CURDIR)/constraints/tdu_top.sdc && ) true
	test -s $(budget_dir)/proposal.txt

# static drop across the levels, the top's at each partition plus the partition's own, per rail,
# from every level's whole sign-off run, as its signoff-LEVEL step keeps them in build/drop
top-drop:
	python3 scripts/check_ir_levels.py build/drop/tdu_top --block 'u_lane*=build/drop/tdu_lane' \
	--block u_merge=build/drop/tdu_merge

# the top's layout picture
top-picture: runs/tdu_top.png
runs/tdu_top.png: $(top_build)/$(TAP_STAGE).def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(top_build)/picture.png \
	LEF_FILES="$(PICTURE_LEFS) $(top_blocks)/tdu_lane.lef $(top_blocks)/tdu_merge.lef" \
	openroad -no_init -no_splash -exit scripts/picture.tcl > $(top_build)/logs/picture.log 2>&1
	convert $(top_build)/picture.png -resize 640x640 -colors 64 $@
