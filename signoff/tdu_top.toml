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
reason = "loaded at the same hclk edge as the request and held until the acknowledge; the core side takes them only at the edge after u_req_sync shows the request, at least two core periods after its first stage could capture the request, and the constraints bound their delay to one core period (1,176 ps maximum delay from hclk to core_clk)"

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

# supply bumps
# Each rail's bumps stand 43.2 um apart on crossings of its own M8 and M9 straps, staggered against
# the other rail's. Five points a bump cover the 16 um of strap under its pad.
[power]
sources.VDD = [
  ["M9", 28.8, 21.6], ["M9", 28.8, 25.2], ["M9", 28.8, 28.8], ["M9", 28.8, 32.4], ["M9", 28.8, 36],
  ["M9", 72, 21.6], ["M9", 72, 25.2], ["M9", 72, 28.8], ["M9", 72, 32.4], ["M9", 72, 36],
  ["M9", 115.2, 21.6], ["M9", 115.2, 25.2], ["M9", 115.2, 28.8], ["M9", 115.2, 32.4], ["M9", 115.2, 36],
  ["M9", 158.4, 21.6], ["M9", 158.4, 25.2], ["M9", 158.4, 28.8], ["M9", 158.4, 32.4], ["M9", 158.4, 36],
  ["M9", 201.6, 21.6], ["M9", 201.6, 25.2], ["M9", 201.6, 28.8], ["M9", 201.6, 32.4], ["M9", 201.6, 36],
  ["M9", 244.8, 21.6], ["M9", 244.8, 25.2], ["M9", 244.8, 28.8], ["M9", 244.8, 32.4], ["M9", 244.8, 36],
  ["M9", 288, 21.6], ["M9", 288, 25.2], ["M9", 288, 28.8], ["M9", 288, 32.4], ["M9", 288, 36],
  ["M9", 28.8, 64.8], ["M9", 28.8, 68.4], ["M9", 28.8, 72], ["M9", 28.8, 75.6], ["M9", 28.8, 79.2],
  ["M9", 72, 64.8], ["M9", 72, 68.4], ["M9", 72, 72], ["M9", 72, 75.6], ["M9", 72, 79.2],
  ["M9", 115.2, 64.8], ["M9", 115.2, 68.4], ["M9", 115.2, 72], ["M9", 115.2, 75.6], ["M9", 115.2, 79.2],
  ["M9", 158.4, 64.8], ["M9", 158.4, 68.4], ["M9", 158.4, 72], ["M9", 158.4, 75.6], ["M9", 158.4, 79.2],
  ["M9", 201.6, 64.8], ["M9", 201.6, 68.4], ["M9", 201.6, 72], ["M9", 201.6, 75.6], ["M9", 201.6, 79.2],
  ["M9", 244.8, 64.8], ["M9", 244.8, 68.4], ["M9", 244.8, 72], ["M9", 244.8, 75.6], ["M9", 244.8, 79.2],
  ["M9", 288, 64.8], ["M9", 288, 68.4], ["M9", 288, 72], ["M9", 288, 75.6], ["M9", 288, 79.2],
  ["M9", 28.8, 108], ["M9", 28.8, 111.6], ["M9", 28.8, 115.2], ["M9", 28.8, 118.8], ["M9", 28.8, 122.4],
  ["M9", 72, 108], ["M9", 72, 111.6], ["M9", 72, 115.2], ["M9", 72, 118.8], ["M9", 72, 122.4],
  ["M9", 115.2, 108], ["M9", 115.2, 111.6], ["M9", 115.2, 115.2], ["M9", 115.2, 118.8], ["M9", 115.2, 122.4],
  ["M9", 158.4, 108], ["M9", 158.4, 111.6], ["M9", 158.4, 115.2], ["M9", 158.4, 118.8], ["M9", 158.4, 122.4],
  ["M9", 201.6, 108], ["M9", 201.6, 111.6], ["M9", 201.6, 115.2], ["M9", 201.6, 118.8], ["M9", 201.6, 122.4],
  ["M9", 244.8, 108], ["M9", 244.8, 111.6], ["M9", 244.8, 115.2], ["M9", 244.8, 118.8], ["M9", 244.8, 122.4],
  ["M9", 288, 108], ["M9", 288, 111.6], ["M9", 288, 115.2], ["M9", 288, 118.8], ["M9", 288, 122.4],
  ["M9", 28.8, 151.2], ["M9", 28.8, 154.8], ["M9", 28.8, 158.4], ["M9", 28.8, 162], ["M9", 28.8, 165.6],
  ["M9", 72, 151.2], ["M9", 72, 154.8], ["M9", 72, 158.4], ["M9", 72, 162], ["M9", 72, 165.6],
  ["M9", 115.2, 151.2], ["M9", 115.2, 154.8], ["M9", 115.2, 158.4], ["M9", 115.2, 162], ["M9", 115.2, 165.6],
  ["M9", 158.4, 151.2], ["M9", 158.4, 154.8], ["M9", 158.4, 158.4], ["M9", 158.4, 162], ["M9", 158.4, 165.6],
  ["M9", 201.6, 151.2], ["M9", 201.6, 154.8], ["M9", 201.6, 158.4], ["M9", 201.6, 162], ["M9", 201.6, 165.6],
  ["M9", 244.8, 151.2], ["M9", 244.8, 154.8], ["M9", 244.8, 158.4], ["M9", 244.8, 162], ["M9", 244.8, 165.6],
  ["M9", 288, 151.2], ["M9", 288, 154.8], ["M9", 288, 158.4], ["M9", 288, 162], ["M9", 288, 165.6],
  ["M9", 28.8, 194.4], ["M9", 28.8, 198], ["M9", 28.8, 201.6], ["M9", 28.8, 205.2], ["M9", 28.8, 208.8],
  ["M9", 72, 194.4], ["M9", 72, 198], ["M9", 72, 201.6], ["M9", 72, 205.2], ["M9", 72, 208.8],
  ["M9", 115.2, 194.4], ["M9", 115.2, 198], ["M9", 115.2, 201.6], ["M9", 115.2, 205.2], ["M9", 115.2, 208.8],
  ["M9", 158.4, 194.4], ["M9", 158.4, 198], ["M9", 158.4, 201.6], ["M9", 158.4, 205.2], ["M9", 158.4, 208.8],
  ["M9", 201.6, 194.4], ["M9", 201.6, 198], ["M9", 201.6, 201.6], ["M9", 201.6, 205.2], ["M9", 201.6, 208.8],
  ["M9", 244.8, 194.4], ["M9", 244.8, 198], ["M9", 244.8, 201.6], ["M9", 244.8, 205.2], ["M9", 244.8, 208.8],
  ["M9", 288, 194.4], ["M9", 288, 198], ["M9", 288, 201.6], ["M9", 288, 205.2], ["M9", 288, 208.8],
]
sources.VSS = [
  ["M9", 47.2, 40], ["M9", 47.2, 43.6], ["M9", 47.2, 47.2], ["M9", 47.2, 50.8], ["M9", 47.2, 54.4],
  ["M9", 90.4, 40], ["M9", 90.4, 43.6], ["M9", 90.4, 47.2], ["M9", 90.4, 50.8], ["M9", 90.4, 54.4],
  ["M9", 133.6, 40], ["M9", 133.6, 43.6], ["M9", 133.6, 47.2], ["M9", 133.6, 50.8], ["M9", 133.6, 54.4],
  ["M9", 176.8, 40], ["M9", 176.8, 43.6], ["M9", 176.8, 47.2], ["M9", 176.8, 50.8], ["M9", 176.8, 54.4],
  ["M9", 220, 40], ["M9", 220, 43.6], ["M9", 220, 47.2], ["M9", 220, 50.8], ["M9", 220, 54.4],
  ["M9", 263.2, 40], ["M9", 263.2, 43.6], ["M9", 263.2, 47.2], ["M9", 263.2, 50.8], ["M9", 263.2, 54.4],
  ["M9", 306.4, 40], ["M9", 306.4, 43.6], ["M9", 306.4, 47.2], ["M9", 306.4, 50.8], ["M9", 306.4, 54.4],
  ["M9", 47.2, 83.2], ["M9", 47.2, 86.8], ["M9", 47.2, 90.4], ["M9", 47.2, 94], ["M9", 47.2, 97.6],
  ["M9", 90.4, 83.2], ["M9", 90.4, 86.8], ["M9", 90.4, 90.4], ["M9", 90.4, 94], ["M9", 90.4, 97.6],
  ["M9", 133.6, 83.2], ["M9", 133.6, 86.8], ["M9", 133.6, 90.4], ["M9", 133.6, 94], ["M9", 133.6, 97.6],
  ["M9", 176.8, 83.2], ["M9", 176.8, 86.8], ["M9", 176.8, 90.4], ["M9", 176.8, 94], ["M9", 176.8, 97.6],
  ["M9", 220, 83.2], ["M9", 220, 86.8], ["M9", 220, 90.4], ["M9", 220, 94], ["M9", 220, 97.6],
  ["M9", 263.2, 83.2], ["M9", 263.2, 86.8], ["M9", 263.2, 90.4], ["M9", 263.2, 94], ["M9", 263.2, 97.6],
  ["M9", 306.4, 83.2], ["M9", 306.4, 86.8], ["M9", 306.4, 90.4], ["M9", 306.4, 94], ["M9", 306.4, 97.6],
  ["M9", 47.2, 126.4], ["M9", 47.2, 130], ["M9", 47.2, 133.6], ["M9", 47.2, 137.2], ["M9", 47.2, 140.8],
  ["M9", 90.4, 126.4], ["M9", 90.4, 130], ["M9", 90.4, 133.6], ["M9", 90.4, 137.2], ["M9", 90.4, 140.8],
  ["M9", 133.6, 126.4], ["M9", 133.6, 130], ["M9", 133.6, 133.6], ["M9", 133.6, 137.2], ["M9", 133.6, 140.8],
  ["M9", 176.8, 126.4], ["M9", 176.8, 130], ["M9", 176.8, 133.6], ["M9", 176.8, 137.2], ["M9", 176.8, 140.8],
  ["M9", 220, 126.4], ["M9", 220, 130], ["M9", 220, 133.6], ["M9", 220, 137.2], ["M9", 220, 140.8],
  ["M9", 263.2, 126.4], ["M9", 263.2, 130], ["M9", 263.2, 133.6], ["M9", 263.2, 137.2], ["M9", 263.2, 140.8],
  ["M9", 306.4, 126.4], ["M9", 306.4, 130], ["M9", 306.4, 133.6], ["M9", 306.4, 137.2], ["M9", 306.4, 140.8],
  ["M9", 47.2, 169.6], ["M9", 47.2, 173.2], ["M9", 47.2, 176.8], ["M9", 47.2, 180.4], ["M9", 47.2, 184],
  ["M9", 90.4, 169.6], ["M9", 90.4, 173.2], ["M9", 90.4, 176.8], ["M9", 90.4, 180.4], ["M9", 90.4, 184],
  ["M9", 133.6, 169.6], ["M9", 133.6, 173.2], ["M9", 133.6, 176.8], ["M9", 133.6, 180.4], ["M9", 133.6, 184],
  ["M9", 176.8, 169.6], ["M9", 176.8, 173.2], ["M9", 176.8, 176.8], ["M9", 176.8, 180.4], ["M9", 176.8, 184],
  ["M9", 220, 169.6], ["M9", 220, 173.2], ["M9", 220, 176.8], ["M9", 220, 180.4], ["M9", 220, 184],
  ["M9", 263.2, 169.6], ["M9", 263.2, 173.2], ["M9", 263.2, 176.8], ["M9", 263.2, 180.4], ["M9", 263.2, 184],
  ["M9", 306.4, 169.6], ["M9", 306.4, 173.2], ["M9", 306.4, 176.8], ["M9", 306.4, 180.4], ["M9", 306.4, 184],
  ["M9", 47.2, 212.8], ["M9", 47.2, 216.4], ["M9", 47.2, 220], ["M9", 47.2, 223.6], ["M9", 47.2, 227.2],
  ["M9", 90.4, 212.8], ["M9", 90.4, 216.4], ["M9", 90.4, 220], ["M9", 90.4, 223.6], ["M9", 90.4, 227.2],
  ["M9", 133.6, 212.8], ["M9", 133.6, 216.4], ["M9", 133.6, 220], ["M9", 133.6, 223.6], ["M9", 133.6, 227.2],
  ["M9", 176.8, 212.8], ["M9", 176.8, 216.4], ["M9", 176.8, 220], ["M9", 176.8, 223.6], ["M9", 176.8, 227.2],
  ["M9", 220, 212.8], ["M9", 220, 216.4], ["M9", 220, 220], ["M9", 220, 223.6], ["M9", 220, 227.2],
  ["M9", 263.2, 212.8], ["M9", 263.2, 216.4], ["M9", 263.2, 220], ["M9", 263.2, 223.6], ["M9", 263.2, 227.2],
  ["M9", 306.4, 212.8], ["M9", 306.4, 216.4], ["M9", 306.4, 220], ["M9", 306.4, 223.6], ["M9", 306.4, 227.2],
]

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave ignores burst and protection, and treats NONSEQ and SEQ alike, so htrans[1] alone marks a transfer"

# planted fault, at a release only: the merge moved 3 um east in the copy's routed top, which
# widens the west plain channel past 12 um
[[fault]]
name = "merge_moved_east"
build = "make --no-print-directory plant-fault FAULT=merge_east FAULT_ODB=build/tdu_top/6_final.odb"
command = "make --no-print-directory owncheck-one-top OWN_CHECK=channels"
says = "CHECK FAIL channels"
needs = ["build/tdu_top/6_final.odb"]
release = true

# planted faults of the top's own scripts, at a release only: each build damages a copy of a routed
# database, netlist, drop log or RTL file, and the tap report, flat timing, the drop summed across
# the levels or the four-state reset run must then fail on it
[[fault]]
name = "lane_branch_slowed"
build = "make --no-print-directory plant-fault FAULT=tap_slowed FAULT_ODB=build/tdu_top/6_final.odb"
command = "make --no-print-directory recheck-taps"
says = "FAIL taps SS"
needs = ["build/tdu_top/6_final.odb", "build/tdu_top/6_final.spef", "build/tdu_top/blocks/tdu_lane_slow.lib", "build/tdu_top/blocks/tdu_lane_typical.lib", "build/tdu_top/blocks/tdu_lane_fast.lib", "build/tdu_top/blocks/tdu_merge_slow.lib", "build/tdu_top/blocks/tdu_merge_typical.lib", "build/tdu_top/blocks/tdu_merge_fast.lib"]
release = true

[[fault]]
name = "lane_clock_off_tree"
build = "make --no-print-directory plant-fault FAULT=lane_clock_off_tree FAULT_ODB=build/tdu_top/6_final.odb"
command = "make --no-print-directory recheck-taps"
says = "on no tap: u_lane3/core_clk"
needs = ["build/tdu_top/6_final.odb", "build/tdu_top/6_final.spef", "build/tdu_top/blocks/tdu_lane_slow.lib", "build/tdu_top/blocks/tdu_lane_typical.lib", "build/tdu_top/blocks/tdu_lane_fast.lib", "build/tdu_top/blocks/tdu_merge_slow.lib", "build/tdu_top/blocks/tdu_merge_typical.lib", "build/tdu_top/blocks/tdu_merge_fast.lib"]
release = true

[[fault]]
name = "lane_clock_late"
build = "grep -q '\\.core_clk(htree_branch_lane0)' build/tdu_top/6_final.v && sed -i -e 's/\\.core_clk(htree_branch_lane0)/.core_clk(fault_clock_3)/' -e '/^endmodule/i\\ HB4xp67_ASAP7_75t_R fault_delay_1 (.A(htree_branch_lane0), .Y(fault_clock_1));' -e '/^endmodule/i\\ HB4xp67_ASAP7_75t_R fault_delay_2 (.A(fault_clock_1), .Y(fault_clock_2));' -e '/^endmodule/i\\ HB4xp67_ASAP7_75t_R fault_delay_3 (.A(fault_clock_2), .Y(fault_clock_3));' build/tdu_top/6_final.v"
command = "make --no-print-directory top-flat"
says = "FAIL insertion SS"
needs = ["build/tdu_top/6_final.odb", "build/tdu_top/6_final.v", "build/tdu_top/6_final.spef", "build/tdu_lane/6_final.odb", "build/tdu_lane/views/tdu_lane.v", "build/tdu_lane/views/tdu_lane.spef", "build/tdu_merge/6_final.odb", "build/tdu_merge/views/tdu_merge.v", "build/tdu_merge/views/tdu_merge.spef"]
release = true

[[fault]]
name = "lane_clock_on_root"
build = "grep -q '\\.core_clk(htree_branch_lane0)' build/tdu_top/6_final.v && sed -i 's/\\.core_clk(htree_branch_lane0)/.core_clk(core_clk)/' build/tdu_top/6_final.v"
command = "make --no-print-directory top-flat"
says = "FAIL skew SS"
needs = ["build/tdu_top/6_final.odb", "build/tdu_top/6_final.v", "build/tdu_top/6_final.spef", "build/tdu_lane/6_final.odb", "build/tdu_lane/views/tdu_lane.v", "build/tdu_lane/views/tdu_lane.spef", "build/tdu_merge/6_final.odb", "build/tdu_merge/views/tdu_merge.v", "build/tdu_merge/views/tdu_merge.spef"]
release = true

[[fault]]
name = "lane_clock_open"
build = "grep -q '\\.core_clk(htree_branch_lane0)' build/tdu_top/6_final.v && sed -i 's/\\.core_clk(htree_branch_lane0)/.core_clk(fault_open_clock)/' build/tdu_top/6_final.v"
command = "make --no-print-directory top-flat"
says = "register clock pins reached by no clock"
needs = ["build/tdu_top/6_final.odb", "build/tdu_top/6_final.v", "build/tdu_top/6_final.spef", "build/tdu_lane/6_final.odb", "build/tdu_lane/views/tdu_lane.v", "build/tdu_lane/views/tdu_lane.spef", "build/tdu_merge/6_final.odb", "build/tdu_merge/views/tdu_merge.v", "build/tdu_merge/views/tdu_merge.spef"]
release = true

[[fault]]
name = "lane_drop_raised"
build = "grep -q '^Worstcase IR drop: ' build/drop/tdu_lane/ir/VDD.log && sed -i 's/^Worstcase IR drop: .*/Worstcase IR drop: 1.20e-02 V/' build/drop/tdu_lane/ir/VDD.log"
command = "make --no-print-directory top-drop"
says = "FAIL drop across levels"
needs = ["build/drop/tdu_top/ir/VDD.log", "build/drop/tdu_top/ir/VDD.voltage.csv", "build/drop/tdu_top/ir/VSS.voltage.csv", "build/drop/tdu_lane/ir/VDD.log", "build/drop/tdu_lane/ir/VSS.log", "build/drop/tdu_merge/ir/VDD.log", "build/drop/tdu_merge/ir/VSS.log"]
release = true

[[fault]]
name = "ready_reset_removed_in_rtl"
build = "grep -q \"hreadyout_q <= 1'b1;\" rtl/tdu_ahb_slave.sv && sed -i \"0,/hreadyout_q <= 1'b1;/{/hreadyout_q <= 1'b1;/d}\" rtl/tdu_ahb_slave.sv"
command = "make --no-print-directory recheck-reset-x"
says = "FAIL reset-x-top: failed on rtl"
needs = ["build/tdu_top/6_final.odb", "build/tdu_lane/6_final.odb", "build/tdu_merge/6_final.odb", "build/tdu_top/6_final.netlist.v", "build/tdu_lane/6_final.netlist.v", "build/tdu_merge/6_final.netlist.v", "build/sim/models/asap7_L.v", "build/sim/models/asap7_SL.v"]
release = true

[[fault]]
name = "ready_input_open_in_netlist"
build = "grep -q 'u_ahb_slave\\.hreadyout_q\\$_' build/tdu_top/6_final.netlist.v && sed -i '/u_ahb_slave\\.hreadyout_q\\$_/,/;/s/\\.D([^)]*)/.D()/' build/tdu_top/6_final.netlist.v"
command = "make --no-print-directory recheck-reset-x"
says = "FAIL reset-x-top: failed on 6_final"
needs = ["build/tdu_top/6_final.odb", "build/tdu_lane/6_final.odb", "build/tdu_merge/6_final.odb", "build/tdu_top/6_final.netlist.v", "build/tdu_lane/6_final.netlist.v", "build/tdu_merge/6_final.netlist.v", "build/sim/models/asap7_L.v", "build/sim/models/asap7_SL.v"]
release = true
