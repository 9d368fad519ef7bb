set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)
file mkdir $results

# LIBRARIES
# A stage that sets corners to {SS FF} before sourcing this file gets a scene for each, with setup
# repaired at SS and hold at FF. The SRAM views are typical only and serve every corner.
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set libraries [expr {$corner eq "FF" ? $::env(TOP_FAST_LIBS) : $::env(TOP_LIBS)}]
  foreach lib $libraries {
    read_liberty {*}$scope $lib
  }
}

# LOAD A STAGE
proc load_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
