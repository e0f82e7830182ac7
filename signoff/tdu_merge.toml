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

# port budgets, half the period on each side of the boundary, since every port is registered
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

[power]
workload = "test=workload"
