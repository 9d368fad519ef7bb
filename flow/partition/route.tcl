set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_groute.odb
read_guides $build/5_1_groute.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# A route that has not closed within the time limit stops with its violations left, so that a
# stuck run is seen in the report rather than waited for.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
  -output_drc $build/5_2_route_drc.rpt -verbose 1

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $build/5_2_route_timing.rpt
report_tns > $report
report_wns >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_2_route_electrical.rpt

write_db $build/5_2_route.odb
