source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period [dict get {func 1176 shift 10000} $mode]
set ahb_period [dict get {func 5000 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# mode
# scan_en and test_mode are static within a mode: 0 in func, 1 in shift.
# the flow leaves scan_en free (SCAN_ENABLE_FREE) so that repair also sees the shift paths.
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports test_mode]
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  set_case_analysis $test_level [get_ports scan_en]
}

# resets while shifting
# the tester holds both resets released while it shifts. With test_mode high the reset
# synchronizers are bypassed, so the pins would otherwise be timed as data into both clock domains.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {core_rst_n hresetn}]
}

# constant outputs of the partitions
# the merge ties m_axis_tlast high, since every beat is a last beat, and its timing view has no arc
# for a constant; the capture registers that hold it would otherwise be unconstrained endpoints
set_case_analysis 1 [get_pins u_merge/m_axis_tlast]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories inside the partitions have a typical view only
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# clock domain crossings
# the AHB side and the core meet only through the request and acknowledge handshake. The
# request goes through a synchronizer, and the address and data it carries are held until the
# acknowledge returns, so each path is bounded by one functional core period from its launching register.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# the held words are sampled two synchronizer stages after they settle, so no hold check applies
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# back to the AHB side: the acknowledge, ready and interrupt levels through synchronizers, the answer held until taken
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# as above, the answer is sampled only after the acknowledge has passed its synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# port environment
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets against the registers' mean clock arrival
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival hclk]
proc budget {func_ps} {
  global mode
  expr {$mode eq "shift" ? 2000 : $func_ps}
}

# trace input, west
set_input_delay {*}$core -max [budget 530] [get_ports {trc_valid trc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {trc_valid trc_data[*]}]
set_output_delay {*}$core -max [budget 530] [get_ports trc_ready]
set_output_delay {*}$core -min 0 [get_ports trc_ready]

# capture output, east
set_output_delay {*}$core -max [budget 590] [get_ports {cap_tvalid cap_tdata[*] cap_tkeep[*] cap_tlast}]
set_output_delay {*}$core -min 0 [get_ports {cap_tvalid cap_tdata[*] cap_tkeep[*] cap_tlast}]
set_input_delay {*}$core -max [budget 590] [get_ports cap_tready]
set_input_delay {*}$core -min 0 [get_ports cap_tready]

# AHB-Lite, south
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$ahb -max [budget 2000] $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max [budget 2000] $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# resets and test, south; chain 8 runs on hclk
set core_controls [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max [budget 530] $core_controls
set_input_delay {*}$core -min 0 $core_controls
set_input_delay {*}$ahb -max [budget 530] [get_ports {hresetn scan_in[8]}]
set_input_delay {*}$ahb -min 0 [get_ports {hresetn scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max [budget 530] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ahb -max [budget 530] [get_ports {scan_out[8]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[8]}]
