# ECO 1, the trace-stall interrupt, on the routed top of release 1.1
eco1_dir = build/eco1
eco1_src = $(eco1_dir)/src
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/test.patch)

.PHONY: eco1-src

# a copy of the sources with the ECO's patches applied; its bench reads the copy's cases
eco1-src: $(eco1_src)/written
$(eco1_src)/written: $(ECO1_PATCHES) eco/copy_design.py design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py) \
  $(shell find tests/cases -type f)
	rm -rf $(eco1_src)
	mkdir -p $(eco1_src)
	cp -r rtl tb model tests design.json $(eco1_src)/
	$(foreach patch,$(ECO1_PATCHES),patch -d $(eco1_src) -p1 --no-backup-if-mismatch < $(patch) && ) true
	sed -i 's|"tests/cases/|"$(eco1_src)/tests/cases/|g' $(eco1_src)/tb/*.sv
	python3 eco/copy_design.py design.json $(eco1_src) > $(eco1_src)/design.json.new
	mv $(eco1_src)/design.json.new $(eco1_src)/design.json
	touch $@

# the patched RTL through the release's synthesis script and settings
$(eco1_dir)/1_2_yosys.v: $(eco1_src)/written constraints/tdu_top.sdc tools/synth.tcl $(call block_stamps,tdu_top)
	mkdir -p $(@D)/logs
	DESIGN_NAME=tdu_top SYNTH_DIR=$(@D)/synth NUM_CORES=$(NUM_CORES) SDC_FILE=constraints/tdu_top.sdc \
	RTL_FILES="$(addprefix $(eco1_src)/,$(RTL_FILES))" SCAN_ENABLE_FREE=1 FLOW_HOME=$(FLOW_HOME) BLACKBOXES="$(BLOCKS_tdu_top)" \
	MACRO_LIBS="$(foreach m,$(MACROS_tdu_top),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(call block_views,tdu_top,_slow.lib)" \
	MACRO_LEFS="$(foreach m,$(MACROS_tdu_top),$(PLATFORM_DIR)/lef/$(m).lef) $(call block_views,tdu_top,.lef)" \
	$(SYNTH_CMD) > $(@D)/logs/1_2_synth.log 2>&1
	cp $(@D)/synth/synth.v $@

# the gate-level change: cones of the new synthesis that differ from the release's, against the
# routed netlist
eco1_build = build/tdu_top_eco1
$(eco1_build)/eco1_patch.txt: $(eco1_dir)/1_2_yosys.v build/tdu_top/1_2_yosys.v build/tdu_top/6_final.v eco/cone_diff.py
	mkdir -p $(eco1_build)/logs
	python3 eco/cone_diff.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --release-synth build/tdu_top/1_2_yosys.v \
	  --new-synth $(eco1_dir)/1_2_yosys.v --routed build/tdu_top/6_final.v \
	  --lef $(top_blocks)/tdu_lane.lef $(top_blocks)/tdu_merge.lef --out $@ > $(eco1_build)/logs/cone_diff.log

# the ECO on the release's final database, written as the fill stage of a run of its own, so that
# the flow's final report and GDS merge finish it with the partitions' release views
eco1 = tdu_top_eco1
BLOCKS_tdu_top_eco1 = $(BLOCKS_tdu_top)
eco1_flow = $(call flow,tdu_top_eco1)

# room for the new cells, how far legalization may move them, and new clock loads per leaf
ECO1_SETTINGS = ECO_FILL_MARGIN=3 ECO_MAX_DISPLACEMENT="20 10" ECO_LEAF_LOADS=4

$(eco1_build)/6_1_fill.odb: $(eco1_build)/eco1_patch.txt build/tdu_top/6_final.odb build/tdu_top/6_final.spef eco/eco1.tcl
	mkdir -p $(eco1_build)/logs $(eco1_build)/reports
	cp build/tdu_top/6_final.odb $(eco1_build)/eco1_start.odb
	cp build/tdu_top/5_route.sdc $(eco1_build)/5_route.sdc
	cp build/tdu_top/5_route.sdc $(eco1_build)/6_1_fill.sdc
	$(eco1_flow) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 ECO_PATCH=$(CURDIR)/$< \
	  ECO_REPORT=$(CURDIR)/$(eco1_build)/reports/eco1.txt RELEASE_SPEF=$(CURDIR)/build/tdu_top/6_final.spef $(ECO1_SETTINGS)
	test -s $@

$(eco1_build)/6_final.def $(eco1_build)/6_final.v $(eco1_build)/6_final.spef: $(eco1_build)/6_final.odb ;
$(eco1_build)/6_final.odb: $(eco1_build)/6_1_fill.odb
	$(eco1_flow) do-6_final.sdc do-6_report

$(eco1_build)/6_final.gds: $(eco1_build)/6_final.odb
	$(eco1_flow) do-gds

.PHONY: eco1
eco1: $(eco1_build)/6_final.def $(eco1_build)/6_final.gds

# the project's own scripts on the ECO'd top, as make signoff runs them on the release's: tap spread,
# flat timing with insertion and skew, hold buffer and SLVT shares, channels, hold buffers over the
# design, the drop summed across levels, scan shift and the four-state reset run
eco1_top = top_build=$(eco1_build) 'top_flow=$(eco1_flow)'

.PHONY: eco1-picture eco1-taps eco1-flat eco1-owncheck eco1-hold-total eco1-drop eco1-scan-shift eco1-reset-x signoff-eco1

eco1-taps: $(eco1_build)/6_final.odb
	$(MAKE) --no-print-directory recheck-taps $(eco1_top)

eco1-flat: $(eco1_build)/6_final.v $(eco1_build)/6_final.spef
	FLAT_FROM_tdu_top=$(CURDIR)/$(eco1_build) $(MAKE) --no-print-directory top-flat $(eco1_top)

eco1-owncheck: $(eco1_build)/6_final.odb
	failed=0; $(foreach check,$(OWN_CHECKS_tdu_top),$(call own_check,$(eco1),$(check),6_final) || failed=1; ) test $$failed = 0

eco1-hold-total:
	python3 scripts/check_hold_total.py build/tdu_lane/logs/check_hold_share.log=4 \
	  build/tdu_merge/logs/check_hold_share.log=1 $(eco1_build)/logs/check_hold_share.log=1

eco1-drop:
	python3 scripts/check_ir_levels.py build/drop/$(eco1) --block 'u_lane*=build/drop/tdu_lane' \
	--block u_merge=build/drop/tdu_merge

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top top=$(eco1)

eco1-reset-x: reset_x_dir = $(eco1_build)/reset_x
eco1-reset-x: RTL_FILES := $(addprefix $(eco1_src)/,$(RTL_FILES))
eco1-reset-x: reset_x_netlists = $(foreach level,$(BLOCKS_tdu_top) $(eco1),build/$(level)/6_final.netlist.v)
eco1-reset-x: $(SIM_MODELS) $(foreach level,$(BLOCKS_tdu_top) $(eco1),build/$(level)/6_final.netlist.v) tests/reset_x_tb.sv $(eco1_src)/written
	$(reset_x)

# the ECO's own sign-off run, whole, with its drop results kept beside the levels'
signoff-eco1:
	signoff run signoff/tdu_top_eco1.toml --record --out build/signoff/$(eco1); $(call keep_drop,$(eco1))

# the change beside the register block, for the run record
eco1-picture: runs/tdu_top_eco1.png
runs/tdu_top_eco1.png: $(eco1_build)/6_final.def eco/picture_eco1.tcl scripts/picture_layout.tcl
	mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_PIXELS=700 DEF_FILE=$< IMAGE_FILE=$(CURDIR)/build/pictures/tdu_top_eco1.png \
	LEF_FILES="$(PICTURE_LEFS) $(top_blocks)/tdu_lane.lef $(top_blocks)/tdu_merge.lef" \
	openroad -gui -no_init -no_splash -exit eco/picture_eco1.tcl > build/pictures/tdu_top_eco1.log 2>&1
	convert build/pictures/tdu_top_eco1.png -colors 32 -strip -define png:exclude-chunks=date,time $@
