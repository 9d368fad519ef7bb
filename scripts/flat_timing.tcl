set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF TOP_SDC} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# The partition's routed netlist stands in for its timing view, so paths run through all four copies.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design srb_top

# CONSTRAINTS
# Mission mode, as sign-off times it, against the built trees.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# The SRAM views are typical only, so their arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PARASITICS
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# REPORTS
set summary $out/summary.rpt
report_wns -digits 1 > $summary
report_tns -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out/hold.rpt

# ONE-HOP PATHS
# Into each copy from the top's stations, and out of it into them.
set summary_file [open $summary a]
set failures {}
foreach instance $partitions {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  foreach {kind pins} [list in $inputs out $outputs] {
    report_checks -path_delay max -through $pins -group_path_count 3 -format full_clock -digits 1 \
      > $out/$instance.$kind.setup.rpt
    report_checks -path_delay min -through $pins -group_path_count 3 -format full_clock -digits 1 \
      > $out/$instance.$kind.hold.rpt
    foreach check {max min} {
      set slack [get_property [lindex [find_timing_paths -path_delay $check -through $pins] 0] slack]
      puts $summary_file [format "%s %s %s %s slack %.1f" $instance $kind $corner \
        [dict get {max setup min hold} $check] $slack]
      if {$check eq "min" && $slack < $::env(FLAT_ONE_HOP_HOLD)} {
        lappend failures "$instance $kind hold $slack under $::env(FLAT_ONE_HOP_HOLD)"
      }
    }
  }
}
close $summary_file

# COMPLETENESS
# Every report must hold a path, or the run is taken as failed.
foreach report [glob $out/*.rpt] {
  set file [open $report]
  set text [read $file]
  close $file
  if {[string length $text] == 0 || ([string match *setup.rpt $report] || [string match *hold.rpt $report]) &&
      ![string match "*slack*" $text]} {
    error "[file tail $report] holds no path"
  }
}

# VERDICT
foreach check {max min} {
  set slack [get_property [lindex [find_timing_paths -path_delay $check] 0] slack]
  if {$slack < 0} {
    lappend failures "worst [dict get {max setup min hold} $check] slack $slack"
  }
}
if {[llength $failures]} {
  error "flat timing at $corner: [join $failures {, }]"
}
puts "flat timing at $corner: slack met, one-hop hold at least $::env(FLAT_ONE_HOP_HOLD) ps"
