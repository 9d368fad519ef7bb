set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE)
unset_dont_use $::env(TOP_HOLD_CELLS)
set_extraction_rules_file $platform/rcx_patterns.rules

# LAST ROUTER VIOLATIONS
# The nets named by the router's checker lose their wires and are routed again from fresh guides.
proc marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  return $nets
}

drt::check_drc -output_file $results/5_3_eco_markers.rpt
set block [ord::get_db_block]
set nets {}
foreach name [marker_nets $results/5_3_eco_markers.rpt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend nets $net
  }
}
if {[llength $nets]} {
  puts "rerouting [llength $nets] nets with router violations: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER) -droute_time_limit $::env(TOP_DROUTE_TIME_LIMIT)
}

# ROUTED REPAIR
# Each round repairs on extracted wires, reroutes the touched nets and is taken back if it made
# timing or the route worse. The one-hop paths keep the clock stage's larger hold margin here too,
# carried as clock uncertainty on their capture pins. Hold repair mends only the ends that miss
# the margin, because padding every end that met it narrowly added about 4,000 hold cells for a
# few hundred misses.
set extra [expr {$::env(TOP_ONE_HOP_HOLD_MARGIN) - $::env(TOP_ECO_HOLD_MARGIN)}]
set outputs [get_pins -filter "direction == output" u_partition*/*]
set endpoints [get_fanout -from $outputs -endpoints_only]
set capture [concat [get_pins u_partition*/clk] \
  [get_pins -of_objects [get_cells -of_objects $endpoints] -filter "name == CLK"]]
set_clock_uncertainty -hold [expr {8 + $extra}] $capture
repair_routed_timing -rounds $::env(TOP_ECO_ROUNDS) \
  -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -hold_args [list -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_OPTIONS)] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(TOP_DROUTE_TIME_LIMIT)]

set_clock_uncertainty -hold 8 $capture

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $results/5_3_eco_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_3_eco_electrical.rpt
drt::check_drc -output_file $results/5_3_eco_drc.rpt

write_db $results/5_3_eco.odb

# CHECK
# Router violations or negative slack fail the stage, so that CI stops on them.
set violations [llength [marker_nets $results/5_3_eco_drc.rpt]]
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
regexp {([-\d.]+)\s*$} [string trim $setup] -> setup_slack
regexp {([-\d.]+)\s*$} [string trim $hold] -> hold_slack
puts "routed check: nets with router violations $violations, setup slack $setup_slack, hold slack $hold_slack"
if {$violations > 0 || $setup_slack < 0 || $hold_slack < 0} {
  error "routed check failed: nets with router violations $violations, setup slack $setup_slack, hold slack $hold_slack"
}
