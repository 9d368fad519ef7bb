set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_groute_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_groute_congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report $build/5_1_groute_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_groute_electrical.rpt
report_design_area > $build/5_1_groute_area.rpt

write_db $build/5_1_groute.odb
write_def $build/5_1_groute.def
write_guides $build/5_1_groute.guide
