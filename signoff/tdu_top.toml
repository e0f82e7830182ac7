include = "signoff/tdu_top.limits.toml"
design = "design.json"

# the partitions' views, as their own runs write them; -D points a trial at other copies
[vars]
lane_views = "build/tdu_lane/views"
merge_views = "build/tdu_merge/views"

[files]
synth = "build/tdu_top/1_2_yosys.v"
def = "build/tdu_top/6_final.def"
gds = "build/tdu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_top.sdc"]

# hardened partitions
[[macro]]
name = "tdu_lane"
lef = "$lane_views/tdu_lane.lef"
gds = "$lane_views/tdu_lane.gds"
lib = { slow = "$lane_views/tdu_lane_slow.lib", typical = "$lane_views/tdu_lane_typical.lib", fast = "$lane_views/tdu_lane_fast.lib" }

[[macro]]
name = "tdu_merge"
lef = "$merge_views/tdu_merge.lef"
gds = "$merge_views/tdu_merge.gds"
lib = { slow = "$merge_views/tdu_merge_slow.lib", typical = "$merge_views/tdu_merge_typical.lib", fast = "$merge_views/tdu_merge_fast.lib" }

# memories inside the partitions, simulated from their models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement; with scan_en low each takes its functional input"

# AHB-Lite to core handshake: the request, and the acknowledge, ready and interrupt levels back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.xfer_req*"]
to = ["u_core_regs.u_req_sync.*"]
reason = "request level of the register handshake, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.xfer_ack*", "u_core_regs.armed*", "u_core_regs.irq_pending*"]
to = ["u_ahb_slave.u_ack_sync.*", "u_ahb_slave.u_ready_sync.*", "u_ahb_slave.u_irq_sync.*"]
reason = "acknowledge, ready and interrupt pending levels, each held for many core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.xfer_write*", "u_ahb_slave.xfer_addr*", "u_ahb_slave.xfer_wdata*"]
reason = "loaded one hclk cycle before the request rises and held until the acknowledge; the core side takes them only after the request has passed u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.xfer_rdata*", "u_core_regs.xfer_error*"]
reason = "loaded with the acknowledge and held until the request falls; the AHB side takes them only while u_ack_sync shows the acknowledge"

# resets: each pin through its own two-stage synchronizer, core_rst_n into both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks; asserted at once and released through u_core_reset_sync, u_core_reset_hclk_sync and u_ahb_reset_sync"

[[coverage.exclude]]
module = "tdu_core_regs"
text = ["default: begin"]
reason = "the handshake state uses five of its eight codes, and no input leads to the others"
