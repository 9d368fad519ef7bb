source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_constraints

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_1_groute_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
set report $build/5_1_groute_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report

write_db $build/5_1_groute.odb
write_def $build/5_1_groute.def
write_guides $build/5_1_groute.guide
