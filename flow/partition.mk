# power grid
export POST_PDN_TCL = $(FLOW_SCRIPTS)/reserve_m6.tcl

# clock tree
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_gates_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_partition.tcl
export PARTITION_SDC = $(abspath $(FLOW_SCRIPTS)/../../constraints/$(DESIGN_NAME).sdc)

# timing repair, at both corners
# the routed lane lost 15 ps of hold on a scan input against the margin kept after the tree
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# finishing
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
