set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_FILE)

# Each session loads one corner, because with several loaded every view gets the slow clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(PARTITION_DB)

# The partition's constraints without driving cells, which the model would count into every arc.
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Netlist and estimated parasitics for flat timing
if {[info exists ::env(VIEW_NETLIST)]} {
  write_verilog $::env(VIEW_NETLIST)
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}

report_worst_slack -max -digits 1
write_timing_model -library_name srb_partition_[string tolower $corner] -cell_name srb_partition $view
