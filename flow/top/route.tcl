set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $results/5_1_groute.odb
read_guides $results/5_1_groute.guide
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Signals stay on M2 to M7, as in the partition: the followpin rails keep M1, and a signal there broke the
# kit's V0 and M1 rules at sign-off. A route that has not closed within the time limit stops with its
# violations, so that a stuck run shows in the report.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER) -droute_time_limit $::env(TOP_DROUTE_TIME_LIMIT) \
  -output_drc $results/5_2_route_drc.rpt -verbose 1

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $results/5_2_route_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_2_route_electrical.rpt

write_db $results/5_2_route.odb

# MARKERS
# Markers left here are mended by the routed repair stage, which fails if any remain.
set markers [open $results/5_2_route_drc.rpt]
set violations [regexp -all {violation type:} [read $markers]]
close $markers
puts "route: $violations router violations left"
