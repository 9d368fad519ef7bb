# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
set corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

file mkdir $build/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corners \
  $build/views/$::env(DESIGN_NAME)_$corners.lib
