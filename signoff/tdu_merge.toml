include = "signoff/tdu_merge.limits.toml"
design = "designs/tdu_merge.json"

[files]
synth = "build/tdu_merge/1_2_yosys.v"
def = "build/tdu_merge/6_final.def"
gds = "build/tdu_merge/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdu_merge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_merge.sdc"]

# port budgets, rebudgeted once from flat timing of the routed hierarchy, as the constraints set them
[[timing.port]]
name = ["rec0_valid*", "rec0_data*", "rec0_hold"]
modes = ["func"]
input_ns = [0.065, 0.755]

[[timing.port]]
name = ["rec0_credit", "rec0_flush"]
modes = ["func"]
output_ns = [0.070, 0.690]

[[timing.port]]
name = ["rec1_valid*", "rec1_data*", "rec1_hold"]
modes = ["func"]
input_ns = [0.060, 0.720]

[[timing.port]]
name = ["rec1_credit", "rec1_flush"]
modes = ["func"]
output_ns = [0.055, 0.620]

[[timing.port]]
name = ["rec2_valid*", "rec2_data*", "rec2_hold"]
modes = ["func"]
input_ns = [0.060, 0.770]

[[timing.port]]
name = ["rec2_credit", "rec2_flush"]
modes = ["func"]
output_ns = [0.105, 0.710]

[[timing.port]]
name = ["rec3_valid*", "rec3_data*", "rec3_hold"]
modes = ["func"]
input_ns = [0.065, 0.720]

[[timing.port]]
name = ["rec3_credit", "rec3_flush"]
modes = ["func"]
output_ns = [0.070, 0.670]

[[timing.port]]
name = ["m_axis_tvalid", "m_axis_tdata*", "m_axis_tkeep*", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.000, 0.630]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.115, 0.560]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.065, 0.755]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "evt_error*", "evt_spec*", "evt_release", "evt_flush"]
modes = ["func"]
output_ns = [0.000, 0.550]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.095, 0.615]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.150, 0.825]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.000, 0.588]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.060, 0.580]

# in shift, half the period for the maximum and the same minimum
[[timing.port]]
name = ["rec0_valid*", "rec0_data*", "rec0_hold"]
modes = ["shift"]
input_ns = [0.065, 5.000]

[[timing.port]]
name = ["rec0_credit", "rec0_flush"]
modes = ["shift"]
output_ns = [0.070, 5.000]

[[timing.port]]
name = ["rec1_valid*", "rec1_data*", "rec1_hold"]
modes = ["shift"]
input_ns = [0.060, 5.000]

[[timing.port]]
name = ["rec1_credit", "rec1_flush"]
modes = ["shift"]
output_ns = [0.055, 5.000]

[[timing.port]]
name = ["rec2_valid*", "rec2_data*", "rec2_hold"]
modes = ["shift"]
input_ns = [0.060, 5.000]

[[timing.port]]
name = ["rec2_credit", "rec2_flush"]
modes = ["shift"]
output_ns = [0.105, 5.000]

[[timing.port]]
name = ["rec3_valid*", "rec3_data*", "rec3_hold"]
modes = ["shift"]
input_ns = [0.065, 5.000]

[[timing.port]]
name = ["rec3_credit", "rec3_flush"]
modes = ["shift"]
output_ns = [0.070, 5.000]

[[timing.port]]
name = ["m_axis_tvalid", "m_axis_tdata*", "m_axis_tkeep*", "m_axis_tlast"]
modes = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift"]
input_ns = [0.115, 5.000]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.065, 5.000]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "evt_error*", "evt_spec*", "evt_release", "evt_flush"]
modes = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.095, 5.000]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.150, 5.000]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.000, 5.000]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.060, 5.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the merge's own FIFO macros, and the lanes' memories, which the bench simulates around it
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]",
  "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
  "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the merge's counters are read only, and a write clears them by bit 0 alone"

[[allow]]
what = "unread_input"
names = ["rec0_data[122]", "rec1_data[122]", "rec2_data[122]", "rec3_data[122]"]
reason = "bit 58 of the second record in a pair is part of its lane field, which the merge writes itself"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the merge has no test logic of its own; the port keeps the partitions' test interfaces alike"

[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "the specification sets tlast on every beat of the capture stream"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement and again by clock leaf after the tree; with scan_en low each flop takes its functional input"

# configuration port of the merge alone, driven as the top drives it
# The top's bench can't observe a partition port, and the top's reset synchronizer never gives a
# one-cycle reset, so both are tested here.
[[extra_bench]]
top = "tdu_merge_cfg_tb"
files = ["tb/tdu_tb_cfg_port.sv", "tb/tdu_tb_cfg_master.sv", "tb/tdu_merge_cfg_tb.sv"]
plusargs = ["+test=config"]

[power]
workload = "test=workload"

# planted faults, at a release only: each build damages a built database of the merge in the copy,
# and one of the project's own routed checks must then fail on it
[[fault]]
name = "hold_buffers_added"
build = "make --no-print-directory plant-fault FAULT=hold_buffers FAULT_ODB=build/tdu_merge/6_final.odb"
command = "make --no-print-directory owncheck-one-merge OWN_CHECK=hold_share"
says = "CHECK FAIL hold share"
needs = ["build/tdu_merge/6_final.odb"]
release = true

[[fault]]
name = "every_rvt_cell_slvt"
build = "make --no-print-directory plant-fault FAULT=all_slvt FAULT_ODB=build/tdu_merge/6_final.odb"
command = "make --no-print-directory owncheck-one-merge OWN_CHECK=slvt_share"
says = "CHECK FAIL slvt share"
needs = ["build/tdu_merge/6_final.odb"]
release = true

[[fault]]
name = "record_pin_on_west_edge"
build = "make --no-print-directory plant-fault FAULT=port_west FAULT_PORT='rec2_data[5]' FAULT_ODB=build/tdu_merge/5_1_grt.odb"
command = "make --no-print-directory owncheck-one-merge OWN_CHECK=pins_overflow OWN_CHECK_STAGE=5_1_grt"
says = "port rec2_data[5] on the left edge, not right"
needs = ["build/tdu_merge/5_1_grt.odb"]
release = true
