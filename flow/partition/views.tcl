# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
set corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# The hand-off's extraction, which sign-off reads too, rather than the router's own.
read_spef $::env(VIEW_SPEF)

file mkdir $build/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corners \
  $build/views/$::env(DESIGN_NAME)_$corners.lib
