source [file dirname [info script]]/setup.tcl
read_db $results/6_final.odb

# The supply pins are the M9 straps and the rail ends at the edges, as the power grid made them.
write_abstract_lef -bloat_occupied_layers $results/srb_top.lef
