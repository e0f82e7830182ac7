# hand-off views of every level in build/handoff/<level>, after make signoff
HANDOFF_LEVELS = tdu_lane tdu_merge tdu_top
HANDOFF_KINDS = .gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc
handoff = build/handoff
handoff_files = $(foreach level,$(2),$(handoff)/$(level)/$(level)$(1))
handoff_build = $(1)

.PHONY: handoff

handoff: $(foreach kind,$(HANDOFF_KINDS),$(call handoff_files,$(kind),$(HANDOFF_LEVELS)))
	@ls -l $^

# the rules are static, so that a missing source stops make even where an older copy exists

# layout and netlist
$(call handoff_files,.gds,$(BLOCKS_tdu_top)): $(handoff)/%.gds: build/$$(notdir $$*)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(call handoff_files,.v,$(HANDOFF_LEVELS)): $(handoff)/%.v: build/$$(call handoff_build,$$(notdir $$*))/6_final.v
	mkdir -p $(@D)
	cp $< $@

# the top's layout must hold each partition's own, which the flow merges in
$(handoff)/tdu_top/tdu_top.gds: build/tdu_top/6_final.gds $(foreach block,$(BLOCKS_tdu_top),build/$(block)/6_final.gds) scripts/check_merged_gds.py
	mkdir -p $(@D)
	python3 scripts/check_merged_gds.py $< $(foreach block,$(BLOCKS_tdu_top),$(block)=build/$(block)/6_final.gds)
	cp $< $@

# sign-off extracts each level once and gives every corner the same parasitics
$(call handoff_files,_ss.spef,$(HANDOFF_LEVELS)): $(handoff)/%_ss.spef: build/signoff/$$(call handoff_build,$$(notdir $$*))/parasitics/SS.spef
	mkdir -p $(@D)
	cp $< $@

$(call handoff_files,_tt.spef,$(HANDOFF_LEVELS)): $(handoff)/%_tt.spef: build/signoff/$$(call handoff_build,$$(notdir $$*))/parasitics/TT.spef
	mkdir -p $(@D)
	cp $< $@

$(call handoff_files,_ff.spef,$(HANDOFF_LEVELS)): $(handoff)/%_ff.spef: build/signoff/$$(call handoff_build,$$(notdir $$*))/parasitics/FF.spef
	mkdir -p $(@D)
	cp $< $@

# a partition's abstract and timing models are those that the top was built on
$(call handoff_files,.lef,$(BLOCKS_tdu_top)): $(handoff)/%.lef: build/$$(notdir $$*)/views/written
	mkdir -p $(@D)
	cp $(<D)/$(notdir $*).lef $@

$(call handoff_files,_ss.lib,$(BLOCKS_tdu_top)): $(handoff)/%_ss.lib: build/$$(notdir $$*)/views/written
	mkdir -p $(@D)
	cp $(<D)/$(notdir $*)_slow.lib $@

$(call handoff_files,_tt.lib,$(BLOCKS_tdu_top)): $(handoff)/%_tt.lib: build/$$(notdir $$*)/views/written
	mkdir -p $(@D)
	cp $(<D)/$(notdir $*)_typical.lib $@

$(call handoff_files,_ff.lib,$(BLOCKS_tdu_top)): $(handoff)/%_ff.lib: build/$$(notdir $$*)/views/written
	mkdir -p $(@D)
	cp $(<D)/$(notdir $*)_fast.lib $@

# the top's own, one corner a session
top_handoff = $(handoff)/tdu_top
$(top_handoff)/tdu_top.lef $(top_handoff)/tdu_top_ss.lib $(top_handoff)/tdu_top_tt.lib $(top_handoff)/tdu_top_ff.lib &: \
		build/tdu_top/6_final.odb build/tdu_top/6_final.spef flow/scripts/write_top_views.tcl constraints/tdu_top.sdc
	mkdir -p $(top_handoff)
	rm -f $(top_handoff)/tdu_top.lef $(top_handoff)/tdu_top_*.lib
	$(foreach corner,slow typical fast,$(call flow,tdu_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_top_views.tcl \
	RUN_LOG_NAME_STEM=handoff_views_$(corner) STAGE_ODB=$(CURDIR)/build/tdu_top/6_final.odb \
	SPEF_FILE=$(CURDIR)/build/tdu_top/6_final.spef SDC_SOURCE=$(CURDIR)/constraints/tdu_top.sdc \
	VIEW_CORNER=$(corner) VIEWS_DIR=$(CURDIR)/$(top_handoff) && ) true
	test -s $(top_handoff)/tdu_top.lef
	$(foreach corner,ss tt ff,test -s $(top_handoff)/tdu_top_$(corner).lib && ) true

# the constraints of each mode, resolved in a session of their own
handoff_sdc = $(call flow,$(call handoff_build,$(1))) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl \
	RUN_LOG_NAME_STEM=handoff_sdc_$(2) STAGE_ODB=$(CURDIR)/build/$(call handoff_build,$(1))/6_final.odb \
	SPEF_FILE=$(CURDIR)/build/$(call handoff_build,$(1))/6_final.spef SDC_SOURCE=$(CURDIR)/constraints/$(1).sdc \
	SDC_MODE=$(2) SDC_FILE=$(CURDIR)/$(3)
sdc_sources = build/$$(call handoff_build,$$(notdir $$*))/6_final.odb build/$$(call handoff_build,$$(notdir $$*))/6_final.spef \
	constraints/$$(notdir $$*).sdc flow/scripts/write_mode_sdc.tcl

$(call handoff_files,_func.sdc,$(HANDOFF_LEVELS)): $(handoff)/%_func.sdc: $(sdc_sources)
	mkdir -p $(@D)
	rm -f $@
	$(call handoff_sdc,$(notdir $*),func,$@)
	test -s $@

$(call handoff_files,_shift.sdc,$(HANDOFF_LEVELS)): $(handoff)/%_shift.sdc: $(sdc_sources)
	mkdir -p $(@D)
	rm -f $@
	$(call handoff_sdc,$(notdir $*),shift,$@)
	test -s $@
