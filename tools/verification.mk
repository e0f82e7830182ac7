# threads for every check
VERIFY_THREADS = 4

.SECONDEXPANSION:
.PHONY: equiv-lane equiv-merge reset-x-top recheck-reset-x window-test merge-order-test

# a level's netlist from any of its databases, without the cells that have only supply pins
build/%.netlist.v: build/%.odb scripts/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYOUT_CMD) scripts/write_netlist.tcl > $(@D)/logs/$(notdir $(@:.netlist.v=_netlist.log)) 2>&1

# equivalence of a partition's last CI netlist with its RTL, scan_en held low and scan_out left out
EQUIV_STAGE = 3_3_place_gp
EQUIV_CLOCKS = core_clk
EQUIV_WALL = 1200
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
equiv_libs = $(EQUIV_LIBS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
comma = ,

# eqcheck refuses a path through a symbolic link, as build/ is, and inputs in its working folder
equiv_dir = $(realpath build)/$(1)/equiv
EQUIV_NETLIST = build/$($*)/$(EQUIV_STAGE).netlist.v

equiv-lane equiv-merge: equiv-%: build/$$($$*)/$(EQUIV_STAGE).netlist.v tools/equivalence.yaml scripts/remove_ports.py
	rm -rf $(call equiv_dir,$($*))
	mkdir -p $(call equiv_dir,$($*))/inputs
	cd $(call equiv_dir,$($*)) && \
	gatesyn ref --top $($*) $(addprefix --lib ,$(call equiv_libs,$($*))) --remove-port scan_out \
	  --findings inputs/reference.findings -o inputs/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1 || \
	  { echo "FAIL equiv-$*: reference not written, see $(call equiv_dir,$($*))/reference.log"; exit 1; }
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(call equiv_dir,$($*))/inputs/netlist.v --port scan_out || \
	  { echo "FAIL equiv-$*: scan_out not taken off $(EQUIV_NETLIST)"; exit 1; }
	sed -e 's|@TOP@|$($*)|' -e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(call equiv_libs,$($*)),'$(lib)'))|" \
	  -e "s|@CLOCKS@|$(subst $() ,$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	  -e 's|@HINTS@|$(realpath build/$($*)/synth/stages)|' -e 's|@THREADS@|$(VERIFY_THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' tools/equivalence.yaml > $(call equiv_dir,$($*))/job.yaml
	cd $(call equiv_dir,$($*)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	verdict=`grep -o 'Verdict: .*' run.log | cut -c1-160`; \
	if [ $$status -eq 0 ]; then echo "PASS equiv-$*: $(notdir $(EQUIV_NETLIST)) equals the RTL of $($*), $$verdict"; \
	else echo "FAIL equiv-$*: exit $$status, $${verdict:-no verdict}, see $(call equiv_dir,$($*))/run.log"; exit 1; fi

# simulation models: the kit models only the RVT flavour, so the LVT and SLVT cells get run-time copies
# under their own names, without the primitives that the RVT files already define
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SIM_MODELS = $(KIT_MODELS) build/sim/models/asap7_L.v build/sim/models/asap7_SL.v $(sort $(wildcard tb/models/*.sv))
SIM_ARGS = --seed 1 -nospecify --timescale 1ns/1ps --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

build/sim/models/asap7_%.v: $(KIT_MODELS)
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan shift through every chain of a level, as its database at SCAN_STAGE holds them. The top's
# chains continue through the partitions' chains of the same stage.
SCAN_STAGE ?= 6_final
scan_dir = build/$(1)/scan/$(SCAN_STAGE)
scan_netlists = $(foreach level,$(BLOCKS_$(1)) $(1),build/$(level)/$(SCAN_STAGE).netlist.v)

# the chains of a level's DEF, and the bench's view of them
define scan_trace
mkdir -p $(call scan_dir,$(1))
python3 scripts/scan_chains.py build/$(1)/$(SCAN_STAGE).def \
  $(foreach block,$(BLOCKS_$(1)),--block $(block)=$(call scan_dir,$(block))/chains.json) --json $(call scan_dir,$(1))/chains.json \
  --bench $(call scan_dir,$(1))/scan_shift_dut.svh > $(call scan_dir,$(1))/chains.log 2>&1 || \
  { cat $(call scan_dir,$(1))/chains.log; echo "FAIL scan-shift-$(patsubst tdu_%,%,$(1)): chains of build/$(1)/$(SCAN_STAGE).def do not trace"; exit 1; }
endef

define scan_shift
printf '%s\n' $(SIM_MODELS) $(or $(SCAN_NETLISTS),$(call scan_netlists,$(1))) tests/scan_shift_tb.sv \
  > $(call scan_dir,$(1))/files.f
poppy sim -f $(call scan_dir,$(1))/files.f -I $(call scan_dir,$(1)) --top scan_shift_tb $(SIM_ARGS) \
  > $(call scan_dir,$(1))/shift.log 2>&1; status=$$?; \
grep -h "chain" $(call scan_dir,$(1))/shift.log; \
if [ $$status -eq 0 ] && grep -q "every chain shifted" $(call scan_dir,$(1))/shift.log; \
then echo "PASS scan-shift-$(patsubst tdu_%,%,$(1)): every chain of $(1) at $(SCAN_STAGE) shifted"; \
else echo "FAIL scan-shift-$(patsubst tdu_%,%,$(1)): exit $$status, see $(call scan_dir,$(1))/shift.log"; exit 1; fi
endef

build/%/scan/$(SCAN_STAGE)/chains.json: build/%/$(SCAN_STAGE).def scripts/scan_chains.py \
	$$(foreach block,$$(BLOCKS_$$*),build/$$(block)/scan/$(SCAN_STAGE)/chains.json)
	$(call scan_trace,$*)

scan-shift-%: $$(call scan_dir,$$($$*))/chains.json $$(call scan_netlists,$$($$*)) $(SIM_MODELS) tests/scan_shift_tb.sv
	$(call scan_shift,$($*))

# the same trace and shift on the DEF and netlists as they stand, with nothing rebuilt; the top takes
# the partitions' traced chains as they stand too
recheck-scan-%:
	$(call scan_trace,$($*))
	$(call scan_shift,$($*))

# four-state reset run of the top, on the RTL and, once every level is routed, on the routed netlists
RESET_X_STAGE ?= $(if $(word 3,$(wildcard $(foreach level,tdu_top $(BLOCKS_tdu_top),build/$(level)/6_final.odb))),6_final)
reset_x_dir = build/tdu_top/reset_x
reset_x_netlists = $(if $(RESET_X_STAGE),$(foreach level,$(BLOCKS_tdu_top) tdu_top,build/$(level)/$(RESET_X_STAGE).netlist.v))

define reset_x
mkdir -p $(reset_x_dir)
printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tests/reset_x_tb.sv > $(reset_x_dir)/rtl.f
$(if $(RESET_X_STAGE),printf '%s\n' $(SIM_MODELS) $(reset_x_netlists) tests/reset_x_tb.sv > $(reset_x_dir)/$(RESET_X_STAGE).f)
failed=""; \
for design in rtl $(RESET_X_STAGE); do \
  poppy sim -f $(reset_x_dir)/$$design.f --top reset_x_tb $(SIM_ARGS) > $(reset_x_dir)/$$design.log 2>&1; \
  status=$$?; \
  grep -h "ERROR\|known from" $(reset_x_dir)/$$design.log | head -20 | sed "s|^|$$design: |"; \
  if [ $$status -ne 0 ] || ! grep -q "every control output known" $(reset_x_dir)/$$design.log; then failed="$$failed $$design"; fi; \
done; \
designs="$(if $(RESET_X_STAGE),rtl and the $(RESET_X_STAGE) netlists,rtl only while some level is not routed)"; \
if [ -z "$$failed" ]; then echo "PASS reset-x-top: no control output unknown in reset or after it, $$designs"; \
else echo "FAIL reset-x-top: failed on$$failed, see $(reset_x_dir)"; exit 1; fi
endef

reset-x-top: $(SIM_MODELS) $(reset_x_netlists) tests/reset_x_tb.sv
	$(reset_x)

# the same run on the netlists as they stand, with nothing rebuilt
recheck-reset-x:
	$(reset_x)

# the lane's speculation window alone, directed cases and random traffic against the testbench's reference
WINDOW_SEED ?= 1
window_dir = build/tdu_lane/window_test
WINDOW_FILES = $(KIT_MODELS) tb/models/fakeregfile_128x64.sv rtl/tdu_pkg.sv rtl/tdu_clock_gate.sv \
	rtl/tdu_regfile_128x64.sv rtl/tdu_spec_window.sv tests/spec_window_tb.sv

window-test: $(WINDOW_FILES)
	mkdir -p $(window_dir)
	printf '%s\n' $(WINDOW_FILES) > $(window_dir)/files.f
	poppy sim -f $(window_dir)/files.f --top spec_window_tb $(SIM_ARGS) +seed=$(WINDOW_SEED) \
	  > $(window_dir)/run.log 2>&1; status=$$?; \
	grep -h "^\[cycle\|^spec_window_tb\|ERROR" $(window_dir)/run.log | head -40; \
	if [ $$status -eq 0 ] && grep -q "^PASS spec_window_tb" $(window_dir)/run.log; \
	then echo "PASS window-test: every record left the window in order with its flag, seed $(WINDOW_SEED)"; \
	else echo "FAIL window-test: exit $$status, see $(window_dir)/run.log"; exit 1; fi

# the merge alone with model lanes, directed stall cases and random traffic with rising time
MERGE_ORDER_SEED ?= 1
merge_order_dir = build/tdu_merge/merge_order_test
MERGE_ORDER_FILES = $(KIT_MODELS) tb/models/fakeregfile_128x64.sv rtl/tdu_pkg.sv rtl/tdu_clock_gate.sv \
	rtl/tdu_regfile_128x64.sv rtl/tdu_merge_fifo.sv rtl/tdu_merge_order.sv rtl/tdu_merge_output.sv \
	rtl/tdu_merge_regs.sv rtl/tdu_merge.sv tests/merge_order_tb.sv

merge-order-test: $(MERGE_ORDER_FILES)
	mkdir -p $(merge_order_dir)
	printf '%s\n' $(MERGE_ORDER_FILES) > $(merge_order_dir)/files.f
	poppy sim -f $(merge_order_dir)/files.f --top merge_order_tb $(SIM_ARGS) +seed=$(MERGE_ORDER_SEED) \
	  > $(merge_order_dir)/run.log 2>&1; status=$$?; \
	grep -h "^FAIL\|^PASS\|ERROR" $(merge_order_dir)/run.log | head -40; \
	if [ $$status -eq 0 ] && grep -q "^PASS merge_order_tb" $(merge_order_dir)/run.log; \
	then echo "PASS merge-order-test: stall, flush and release cases and random traffic, seed $(MERGE_ORDER_SEED)"; \
	else echo "FAIL merge-order-test: exit $$status, see $(merge_order_dir)/run.log"; exit 1; fi
