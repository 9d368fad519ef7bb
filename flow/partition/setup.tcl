set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

proc vt_tag {flavor} {
  return [dict get {R RVT L LVT SL SLVT} $flavor]
}

# TIMING LIBRARIES
# A stage that sets corners before sourcing this file gets one scene per corner (SS for setup,
# FF for hold). The SRAM views are typical only and serve every corner.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor $::env(VT_FLAVORS) {
    set vt [vt_tag $flavor]
    foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz
                   SEQ_%_C_nldm_220123.lib SIMPLE_%_C_nldm_211120.lib.gz} {
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt _C_ _${corner}_] $group]
    }
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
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
