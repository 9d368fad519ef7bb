set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

proc vt_tag {flavor} {
  return [dict get {R RVT L LVT SL SLVT} $flavor]
}

# TIMING LIBRARIES (SS)
foreach flavor $::env(VT_FLAVORS) {
  set vt [vt_tag $flavor]
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
  }
}

proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# Flops without a scan twin and the scan flops themselves stay out of repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx*}
