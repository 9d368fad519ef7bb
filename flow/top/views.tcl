# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
# TOP_LIBS holds the cells and the partition's view of that corner.
set view_corner $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1

read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The hand-off's extraction, which sign-off reads too. With the router's own, the view read hold at
# the ingress inputs up to 20 ps more optimistic than the netlist at SS.
read_spef $::env(VIEW_SPEF)

file mkdir $results/views
write_timing_model -library_name srb_top_$view_corner $results/views/srb_top_$view_corner.lib
