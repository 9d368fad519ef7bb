foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_DEF)
source scripts/flow_gate.tcl

set out [open $::env(FAULT_NAMES) w]
puts $out [join [unread_input_names] ,]
close $out
