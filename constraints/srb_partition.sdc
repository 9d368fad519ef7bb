# MODE
# Without SIGNOFF_MODE the layout flow reads the functional clock with scan_en left free,
# so that the shift paths get hold repair too. Times are in ps, loads in fF.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [dict get {flow 952 func 952 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so their arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# TEST CONTROLS
if {$mode eq "func"} {
  # No scan shift in mission mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset bypass off in mission mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Every chain shifts in shift mode
  set_case_analysis 1 [get_ports scan_en]
  # Reset taken from its pin during shift
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow times the reset as in mission mode, because the bypass exists only for test.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en settles within one shift period (10 ns), so the flow gives it ten functional
  # cycles for setup and keeps its hold check on the first edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written without driving cells (SDC_NO_DRIVERS), because the model
# would count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 320 [current_design]

# PORT BUDGETS
# One set for all four placements, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 520 $inputs
set_input_delay {*}$outside -min 60 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
