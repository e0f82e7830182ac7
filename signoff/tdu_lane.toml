include = "signoff/tdu_lane.limits.toml"
design = "designs/tdu_lane.json"

[files]
synth = "build/tdu_lane/1_2_yosys.v"
def = "build/tdu_lane/6_final.def"
gds = "build/tdu_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_lane.sdc"]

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration accesses are to 32-bit words of the vector table, so the two byte offset bits are not decoded"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no test logic of its own; the port keeps the partitions' test interfaces alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement and again by clock leaf after the tree; with scan_en low each flop takes its functional input"

[power]
workload = "test=workload"
