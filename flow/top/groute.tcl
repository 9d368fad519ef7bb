source [file dirname [info script]]/setup.tcl
load_stage 3_place
set_dont_use $::env(TOP_DONT_USE)

# GLOBAL ROUTE
# M8 and M9 hold only the power grid.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $results/4_groute.congestion.rpt -allow_congestion -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 \
  > $results/4_groute.paths.rpt

save_stage 4_groute
