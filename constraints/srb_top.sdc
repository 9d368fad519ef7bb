# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS (ps)
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 952
}
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CASE ANALYSIS
if {$mode eq "shift"} {
  # Every chain shifts, and the resets come straight from their pins.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan and the reset bypass are off in mission mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Implementation runs keep scan_en free, so that its fan-out gets a buffer tree and shift paths get hold
  # repair. The reset bypass stays off.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS (fF)
# The timing views are written without driving cells (SDC_NO_DRIVERS), because the model
# would count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [get_ports {ingress*_ready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 8 [get_ports {egress*_request egress*_valid egress*_cell* egress*_data*}]

source /opt/signoff/sdc.tcl

# INGRESS PORTS
set core_clock [at_mean_arrival clk]
set ingress_inputs [get_ports {ingress*_valid ingress*_header* ingress*_data*}]
set_input_delay {*}$core_clock -max 330 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 330 [get_ports ingress*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ingress*_ready]

# EGRESS PORTS
set egress_outputs [get_ports {egress*_request egress*_valid egress*_cell* egress*_data*}]
set_input_delay {*}$core_clock -max 430 [get_ports egress*_grant]
set_input_delay {*}$core_clock -min 0 [get_ports egress*_grant]
set_output_delay {*}$core_clock -max 430 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# APB PORTS
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk and chain 8 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {0.3 * $pclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max [expr {0.3 * $pclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  # scan_en settles within one shift period (10 ns), so implementation runs give it ten core cycles and keep
  # its hold check on the first edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # The crossing bound below would hold scan_en to one core period at the pclk flops, so those
  # paths get the same ten core cycles.
  set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks pclk]
}

# CLOCK CROSSINGS
# The APB command and response FIFOs pass Gray-coded pointers through three-stage synchronizers, and their words
# are read only after the pointer has arrived. Every path between the clocks is held to one core period, so the
# bits of a pointer reach the first stage within one capture edge of each other and a word settles before its
# pointer does.
set crossing_bound [expr {min($clk_period, $pclk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so hold is not checked across them. The bounds above stay.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n and presetn are asserted asynchronously. Through the clear of their synchronizers (or the test-mode
# bypass) they reach every register's synchronous reset, and that whole tree is held to one core period, so
# the outputs fall at the edge after next at the latest. The pins have no clock, so they get no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# presetn clears the APB outputs at once, through the clear of its synchronizer and the output gating. The
# wires outside have the APB port budget, so this path gets one APB period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] -to $apb_outputs
