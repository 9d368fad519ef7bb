set corners {SS FF}
source [file dirname [info script]]/setup.tcl

# The spliced DEF keeps the base's fill, so no filler is placed here.
read_def $::env(TOP_FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
global_connect
check_placement -verbose

# ROUTER CHECK
drt::check_drc -output_file $results/6_final_drc.rpt

# OUTPUTS
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef

# REPORTS
set report $results/6_final_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_electrical.rpt
report_design_area > $results/6_final_area.rpt

# CI GATE
source scripts/flow_gate.tcl
write_gate_report $results/6_final_gate.rpt $results/6_final_drc.rpt
