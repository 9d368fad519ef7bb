set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first, since the first file sets the time unit (ps); the SRAM views are in ns.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  foreach view $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $view
  }
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Flops without a scan twin are barred, so that every register can be swapped for an SDFH cell.
set_dont_use [list {*}$::env(SYNTH_DONT_USE)]

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Hardened blocks below this level stay instances, timed by their views.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $::env(DESIGN_NAME) {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Tie cells written in the RTL are revision bits. Each pair keeps both cells, the one with the
# open output too, so that a later revision can move the bit's wire in metal alone.
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

synthesize
write_netlist -flat $::env(SYNTH_NETLIST)

# REPORTS
report_results > $build/1_synth.rpt
report_cell_usage -flat > $build/1_synth_cells.rpt
report_checks -path_count 20 -format end > $build/1_synth_paths.rpt
report_checks -path_count 3 >> $build/1_synth_paths.rpt
