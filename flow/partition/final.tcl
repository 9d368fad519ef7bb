set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
set fillers {}
foreach flavor $::env(VT_FLAVORS) {
  foreach base $::env(FILL_CELLS) {
    lappend fillers ${base}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTER CHECK
drt::check_drc -output_file $build/6_final_drc.rpt

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN_NAME).lef

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set report $build/6_final_timing.rpt
report_tns > $report
report_wns >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -corner FF -from [all_inputs -no_clocks] -format end -group_path_count 5 >> $report
report_checks -path_delay min -corner FF -to [all_outputs] -format end -group_path_count 5 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt
report_design_area > $build/6_final_area.rpt

# CI GATE
source scripts/flow_gate.tcl
write_gate_report $build/6_final_gate.rpt $build/6_final_drc.rpt
