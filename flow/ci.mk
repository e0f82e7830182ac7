# continuous integration, aimed at 20 minutes on 8 threads
CI_OUT = build/signoff/ci

.PHONY: ci ci-model ci-bench ci-top-early

CI_STEPS = ci-model window-test merge-order-test ci-bench ci-lane equiv-lane early-merge ci-top-early

# every step runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q model

# the bench on the RTL at every level, and coverage and mutants at the top, where the bench runs whole
ci-bench:
	signoff run signoff/tdu_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tdu_top
	signoff run signoff/tdu_lane.toml --only lock,design,bench --out $(CI_OUT)/tdu_lane
	signoff run signoff/tdu_merge.toml --only lock,design,bench --out $(CI_OUT)/tdu_merge

# the top's early run needs no partition views, so its netlist is synthesized here with the
# partitions as black boxes, and the views' paths point at nothing
build/ci/tdu_top/1_2_yosys.v: $(RTL_FILES) constraints/tdu_top.sdc tools/synth.tcl
	mkdir -p $(@D)/logs
	DESIGN_NAME=tdu_top SYNTH_DIR=$(@D)/synth NUM_CORES=$(NUM_CORES) SDC_FILE=constraints/tdu_top.sdc \
	RTL_FILES="$(RTL_FILES)" SCAN_ENABLE_FREE=1 FLOW_HOME=$(FLOW_HOME) BLACKBOXES="$(BLOCKS_tdu_top)" \
	MACRO_LIBS="" MACRO_LEFS="" $(SYNTH_CMD) > $(@D)/logs/1_2_synth.log 2>&1
	cp $(@D)/synth/synth.v $@

ci-top-early: build/ci/tdu_top/1_2_yosys.v
	signoff run signoff/tdu_top.toml --early $< -D lane_views=build/ci/none -D merge_views=build/ci/none \
	--out $(CI_OUT)/tdu_top.early
