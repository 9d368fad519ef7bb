# The mode comes from SIGNOFF_MODE, as in sign-off. The budgets are resolved on the routed design
# with the clocks propagated, one corner a session with that corner's Liberty and parasitics, so
# that each file names the reference register that sign-off takes at that corner.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scan_enable.tcl]
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
