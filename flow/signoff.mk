# every level from a clean checkout to GDS, each sign-off run whole and one at a time, then the
# project's own scripts; every step runs, and the last line counts the misses
SIGNOFF_STEPS = final-lane final-report-lane views-lane owncheck-lane signoff-lane \
	final-merge final-report-merge views-merge owncheck-merge signoff-merge \
	top-final top-taps top-flat owncheck-top hold-total signoff-top top-drop \
	scan-shift-lane scan-shift-merge scan-shift-top reset-x-top

.PHONY: signoff signoff-lane signoff-merge signoff-top hold-total

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each level's static drop results are kept in build/drop/LEVEL/ir for the drop summed across the
# levels (top-drop): a sign-off run empties its own folder, and a copy of the project made by a
# planted fault carries none of the sign-off folders' files. A missing result fails the step.
keep_drop = status=$$?; rm -rf build/drop/$(1) && mkdir -p build/drop/$(1)/ir && \
	cp $(foreach file,VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv,build/signoff/$(1)/ir/$(file)) \
	build/drop/$(1)/ir/ || status=1; exit $$status

# the same from a build whose sign-off folders are already written
keep-drop-%:
	true; $(call keep_drop,$*)

signoff-lane:
	signoff run signoff/tdu_lane.toml --record --out build/signoff/tdu_lane; $(call keep_drop,tdu_lane)

signoff-merge:
	signoff run signoff/tdu_merge.toml --record --out build/signoff/tdu_merge; $(call keep_drop,tdu_merge)

signoff-top:
	signoff run signoff/tdu_top.toml --record --out build/signoff/tdu_top; $(call keep_drop,tdu_top)

# hold buffers over the whole design, each level counted once a copy, from the levels' own checks
hold-total:
	python3 scripts/check_hold_total.py build/tdu_lane/logs/check_hold_share.log=4 \
	  build/tdu_merge/logs/check_hold_share.log=1 build/tdu_top/logs/check_hold_share.log=1
