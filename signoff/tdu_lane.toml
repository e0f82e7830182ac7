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

# port budgets, rebudgeted once from flat timing of the routed hierarchy, as the constraints set them
[[timing.port]]
name = ["slot_valid", "slot_data*"]
modes = ["func"]
input_ns = [0.025, 0.730]

[[timing.port]]
name = ["slot_credit"]
modes = ["func"]
output_ns = [0.060, 0.675]

[[timing.port]]
name = ["rec_valid*", "rec_data*", "rec_hold"]
modes = ["func"]
output_ns = [0.035, 0.700]

[[timing.port]]
name = ["rec_credit", "rec_flush"]
modes = ["func"]
input_ns = [0.075, 0.785]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.045, 0.800]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.000, 0.610]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.085, 0.735]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.005, 0.910]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.000, 0.588]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.000, 0.675]

# in shift, half the period for the maximum and the same minimum
[[timing.port]]
name = ["slot_valid", "slot_data*"]
modes = ["shift"]
input_ns = [0.025, 5.000]

[[timing.port]]
name = ["slot_credit"]
modes = ["shift"]
output_ns = [0.060, 5.000]

[[timing.port]]
name = ["rec_valid*", "rec_data*", "rec_hold"]
modes = ["shift"]
output_ns = [0.035, 5.000]

[[timing.port]]
name = ["rec_credit", "rec_flush"]
modes = ["shift"]
input_ns = [0.075, 5.000]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.045, 5.000]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.085, 5.000]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.005, 5.000]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.000, 5.000]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.000, 5.000]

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

# configuration port of the lane alone, driven as the top drives it
# The top's bench can't observe a partition port, and the top's reset synchronizer never gives a
# one-cycle reset, so both are tested here.
[[extra_bench]]
top = "tdu_lane_cfg_tb"
files = ["tb/tdu_tb_cfg_port.sv", "tb/tdu_tb_cfg_master.sv", "tb/tdu_lane_cfg_tb.sv"]
plusargs = ["+test=config"]

[power]
workload = "test=workload"

# planted faults, at a release only: each build damages the copy's constraints or a built database
# or netlist of the lane, and the project's own placement, routed or scan checks must then fail on it
[[fault]]
name = "port_misspelt_in_sdc"
build = "grep -q '{rec_credit rec_flush}' constraints/tdu_lane.sdc && sed -i 's/{rec_credit rec_flush}/{rec_credt rec_flush}/' constraints/tdu_lane.sdc"
command = "make --no-print-directory recheck-lane"
says = "port 'rec_credt' not found"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "output_delay_removed"
build = "grep -q 'rec_data\\[\\*\\] rec_hold}\\]$' constraints/tdu_lane.sdc && sed -i '/^set_output_delay/s/ rec_hold}\\]$/}]/' constraints/tdu_lane.sdc"
command = "make --no-print-directory recheck-lane"
says = "1 output port missing set_output_delay"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "stack_on_vector_table"
build = "make --no-print-directory plant-fault FAULT=macro_overlap FAULT_ODB=build/tdu_lane/3_3_place_gp.odb"
command = "make --no-print-directory recheck-lane"
says = "u_record.u_stack.u_sram.u_macro and u_vector_table.u_sram.u_macro overlap"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "vector_table_turned"
build = "make --no-print-directory plant-fault FAULT=macro_facing_edge FAULT_ODB=build/tdu_lane/3_3_place_gp.odb"
command = "make --no-print-directory recheck-lane"
says = "faces its pins to the left edge of the core"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "flop_supply_open"
build = "make --no-print-directory plant-fault FAULT=cell_supply FAULT_ODB=build/tdu_lane/3_3_place_gp.odb"
command = "make --no-print-directory recheck-lane"
says = "/VDD is not on a POWER net"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "scan_input_open"
build = "make --no-print-directory plant-fault FAULT=broken_chain FAULT_ODB=build/tdu_lane/3_3_place_gp.odb"
command = "make --no-print-directory recheck-lane"
says = "ends at '', not scan_out"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "record_pin_on_west_edge"
build = "make --no-print-directory plant-fault FAULT=port_west FAULT_PORT='rec_data[5]' FAULT_ODB=build/tdu_lane/3_3_place_gp.odb"
command = "make --no-print-directory recheck-lane"
says = "port rec_data[5] on the left edge, not right"
needs = ["build/tdu_lane/3_3_place_gp.odb"]
release = true

[[fault]]
name = "cells_added_to_routed_lane"
build = "make --no-print-directory plant-fault FAULT=more_cells FAULT_ODB=build/tdu_lane/6_final.odb"
command = "make --no-print-directory owncheck-one-lane OWN_CHECK=utilization"
says = "CHECK FAIL utilization"
needs = ["build/tdu_lane/6_final.odb"]
release = true

[[fault]]
name = "scan_chain_cut_in_netlist"
build = "grep -q '\\.SI(' build/tdu_lane/6_final.netlist.v && sed -i '0,/\\.SI(/s/\\.SI([^)]*)/.SI()/' build/tdu_lane/6_final.netlist.v"
command = "make --no-print-directory recheck-scan-lane"
says = "of 64 bits wrong through"
needs = ["build/tdu_lane/6_final.def", "build/tdu_lane/6_final.netlist.v", "build/sim/models/asap7_L.v", "build/sim/models/asap7_SL.v"]
release = true
