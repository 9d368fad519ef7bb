set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)

# GLOBAL ROUTE
# M8 and M9 hold only the power grid.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $results/5_1_groute.congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off's extraction read up to 6% more slew than these estimates on long nets (a reset
# inverter driving two buffers 136 um apart), so slew and capacitance keep a 10% margin here.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
# Hold is left to the routed repair. These estimates read capture clocks 15 to 20 ps later against
# their launch clocks than extraction does, and a hold repair here added 5,304 buffers that the
# routed layout mostly did not need.
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $results/5_1_groute.congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report $results/5_1_groute_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_1_groute_electrical.rpt
report_design_area

save_stage 5_1_groute
write_guides $results/5_1_groute.guide
