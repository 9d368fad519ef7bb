set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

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
# The partition's own netlist stands in for its timing view, so paths run through all four copies.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design srb_top

# CONSTRAINTS
read_sdc $::env(TOP_SDC)
# The SRAM views are typical only, so their arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PARASITICS
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# REPORTS
report_wns -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_wns -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out/hold.rpt

# Paths across the boundary, for each copy
foreach instance $partitions {
  set pins [get_pins $instance/*]
  report_checks -path_delay max -through $pins -group_path_count 3 -format full_clock -digits 1 \
    > $out/$instance.setup.rpt
  report_checks -path_delay min -through $pins -group_path_count 3 -format full_clock -digits 1 \
    > $out/$instance.hold.rpt
}
