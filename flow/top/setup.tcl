set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)
file mkdir $results

# LIBRARIES
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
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
