source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1176 shift 10000} $mode]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# scan_en and test_mode are static within a mode: 0 in func, 1 in shift.
# the flow leaves scan_en free (SCAN_ENABLE_FREE) so that repair also sees the shift paths.
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports test_mode]
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  set_case_analysis $test_level [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the lane FIFOs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port environment
# the views are written without driving cells, which their timing model would count into every arc
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# a partition output drives a top wire of up to about 60 um across a channel, some 15 fF with the
# far pin, so its port buffer is sized for that load and the top needs no repeater right at the pin
set_load 15 [all_outputs]

# port budgets
# Rebudgeted once from flat timing of the routed hierarchy: each group's -max leaves the outside its
# measured SS delay and part of the path's slack, and each -min is the measured FF outside delay
# less 20 ps for the tap spread. Shift keeps half its period for -max, and the same -min.
set outside [at_mean_arrival core_clk]
proc port_budget {func shift} {
  global mode
  expr {$mode eq "shift" ? $shift : $func}
}

# record buses of the four lanes, as max and min for the records in and the credits out
set record_budgets {
  0 {755 65 690 70}
  1 {720 60 620 55}
  2 {770 60 710 105}
  3 {720 65 670 70}
}
dict for {lane budgets} $record_budgets {
  lassign $budgets input_max input_min output_max output_min
  set inputs [get_ports [list rec${lane}_valid[*] rec${lane}_data[*] rec${lane}_hold]]
  set outputs [get_ports [list rec${lane}_credit rec${lane}_flush]]
  set_input_delay {*}$outside -max [port_budget $input_max 5000] $inputs
  set_input_delay {*}$outside -min $input_min $inputs
  set_output_delay {*}$outside -max [port_budget $output_max 5000] $outputs
  set_output_delay {*}$outside -min $output_min $outputs
}

# capture stream
set_output_delay {*}$outside -max [port_budget 630 5000] [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_input_delay {*}$outside -max [port_budget 560 5000] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 115 [get_ports m_axis_tready]

# configuration and events
# the event outputs reach the top's registers 2 ps ahead of the merge's mean clock at FF, so their
# -min of 0 relies on the 44 ps of flat hold slack on those paths
set_input_delay {*}$outside -max [port_budget 755 5000] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 65 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max [port_budget 550 5000] [get_ports {cfg_ack cfg_rdata[*] evt_error[*] evt_spec[*] evt_release evt_flush}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*] evt_error[*] evt_spec[*] evt_release evt_flush}]

# reset and test
set_input_delay {*}$outside -max [port_budget 615 5000] [get_ports rst_n]
set_input_delay {*}$outside -min 95 [get_ports rst_n]
set_input_delay {*}$outside -max [port_budget 825 5000] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 150 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [port_budget 580 5000] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 60 [get_ports {scan_out[*]}]

# scan_en and test_mode are held in each mode, so flat timing gives them no split; they keep half
# the period, since the flow times scan_en to every scan flop and clock gate
set_input_delay {*}$outside -max [port_budget 588 5000] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
