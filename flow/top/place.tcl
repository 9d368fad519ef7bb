source [file dirname [info script]]/setup.tcl
load_stage 2_2_scan
set_dont_use $::env(TOP_DONT_USE)

# FAR INGRESS STATIONS
# Left alone, the placer keeps the ingress stations of the east pair beside the crossbar, which leaves up to
# 270 um from station to partition pins in one cycle. Inclusive regions hold them halfway between the
# crossbar and those pins, each in the half of the spine that faces its partition.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc hold_in_region {name box pattern} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach instance [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$instance getName]]]} {
      $group addInst $instance
      incr count
    }
  }
  puts "$name: $count cells"
}
hold_in_region station_southeast {150 142 200 197} {g_station\[2\].u_[ic][nr]*}
hold_in_region station_northeast {150 197 200 252} {g_station\[3\].u_[ic][nr]*}

# PORT BUFFERS
# Every switching port meets a buffer before any logic.
buffer_ports -inputs -outputs

# DENSITY BESIDE THE KEEP-OUT
# The ingress pins, port registers and crossbar crowd the bands beside the keep-out, where the
# router could not close, while the middle of the spine stays empty. A density cap there spreads
# them east over wires that the buses need anyway. The caps go again after global placement,
# because the taps under them would fail the placement check.
set caps {}
foreach region $::env(TOP_CROWDED_REGIONS) {
  lappend caps [create_blockage -region [split $region ,] -max_density $::env(TOP_CROWDED_DENSITY)]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}
source [file dirname [info script]]/revision.tcl

# SPARE CELLS
# The settings are read from TOP_SPARE_MIX, _FLAVOR, _PITCH, _CLOCK and _UNITS.
set spare_settings TOP_SPARE
set spare_report $results/3_place_spares.rpt
source [file join [file dirname [info script]] .. .. scripts spares.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement -spef_file $results/3_place.spef
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 \
  > $results/3_place.paths.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1

save_stage 3_place
write_verilog $results/3_place.v
