source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_2_scan.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# The settings are read from SPARE_MIX, _FLAVOR, _PITCH, _CLOCK and _UNITS.
set spare_settings SPARE
set spare_report $build/3_place_spares.rpt
source [file join [file dirname [info script]] .. .. scripts spares.tcl]

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt
report_design_area > $build/3_place_area.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
