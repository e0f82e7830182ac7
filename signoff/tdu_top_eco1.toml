include = "signoff/tdu_top.limits.toml"
design = "build/eco1/src/design.json"

# the partitions' views of the release, as their own runs write them
[vars]
lane_views = "build/tdu_lane/views"
merge_views = "build/tdu_merge/views"

[files]
synth = "build/eco1/1_2_yosys.v"
def = "build/tdu_top_eco1/6_final.def"
gds = "build/tdu_top_eco1/6_final.gds"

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

# the release's routed top; the ECO adds the new register bits, which join leaves of the existing
# core_clk tree, and removes the gates of the read and address decode that the new cones replace,
# as the ECO's report lists them; fillers are physical only and not compared
[frozen]
start = "build/tdu_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core_regs.stall_limit*", "u_core_regs.run_count*", "u_core_regs.run_fired*",
  "u_core_regs.event_q[10]*", "u_core_regs.irq_status[10]*", "u_core_regs.irq_enable[10]*",
  "u_core_regs.reg_select[10]*",
  "load_slew7177", "load_slew7178", "load_slew7179", "load_slew7180", "load_slew7181",
  "load_slew7182", "load_slew7195", "load_slew7210", "load_slew7212", "load_slew7216",
  "load_slew7223", "load_slew7233", "load_slew7235", "load_slew7240", "load_slew7241",
  "load_slew7242", "load_slew7243", "load_slew7245", "load_slew7246", "load_slew7247",
  "load_slew7248", "load_slew7551", "load_slew7690", "load_slew7871", "load_slew7978", "_09952_",
  "_09955_", "_09956_", "_09957_", "_09958_", "_09967_", "_09968_", "_09969_", "_09973_",
  "_09974_", "_09977_", "_09980_", "_09981_", "_09985_", "_09986_", "_09988_", "_09989_",
  "_09990_", "_09992_", "_09993_", "_09994_", "_09995_", "_09996_", "_09997_", "_09998_",
  "_09999_", "_10000_", "_10001_", "_10002_", "_10003_", "_10004_", "_10005_", "_10006_",
  "_10007_", "_10008_", "_10009_", "_10010_", "_10011_", "_10012_", "_10013_", "_10014_",
  "_10015_", "_10016_", "_10017_", "_10018_", "_10019_", "_10020_", "_10021_", "_10022_",
  "_10023_", "_10024_", "_10025_", "_10026_", "_10027_", "_10028_", "_10029_", "_10030_",
  "_10031_", "_10032_", "_10033_", "_10034_", "_10035_", "_10036_", "_10037_", "_10038_",
  "_10039_", "_10040_", "_10041_", "_10042_", "_10043_", "_10044_", "_10045_", "_10046_",
  "_10047_", "_10048_", "_10049_", "_10050_", "_10051_", "_10060_", "_10061_", "_10062_",
  "_10063_", "_10064_", "_10065_", "_10066_", "_10067_", "_10068_", "_10069_", "_10070_",
  "_10071_", "_10072_", "_10073_", "_10074_", "_10075_", "_10076_", "_10077_", "_10078_",
  "_10079_", "_11433_", "_11434_", "_11435_", "_11436_", "_11438_", "_11464_", "_11465_",
  "_11466_", "_11467_", "_11468_", "_11469_", "_11470_"
]
reason = "ECO 1 adds 37 register bits as scan flip-flops on existing core_clk leaves and removes the 135 gates and buffers that its new cones leave without a load"

# goals set in the ECO's plan before its first run
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
