set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# ROUTED REPAIR
# Each round repairs on extracted wires, routes the touched nets again by incremental global and
# detailed route, extracts anew, and is taken back if it made timing or the route worse.
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $::env(DROUTE_TIME_LIMIT)]

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $build/5_3_eco_timing.rpt
report_tns > $report
report_wns >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_3_eco_electrical.rpt
drt::check_drc -output_file $build/5_3_eco_drc.rpt

write_db $build/5_3_eco.odb
