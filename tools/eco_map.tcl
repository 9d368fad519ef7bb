set platform $::env(PLATFORM_DIR)
set work $::env(ECO_WORK)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}

# SPARE TYPES ONLY
set_dont_use *
unset_dont_use $::env(ECO_SPARE_TYPES)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# CONE
read_rtl -top eco_cone $work/cone.v
synthesize -goal area
write_netlist -flat -noattr $work/cone_mapped.v
report_cell_usage -flat > $work/cone_cells.rpt
