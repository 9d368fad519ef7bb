set corners {SS FF}
source flow/partition/setup.tcl

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc clock_arrival {pin corner} {
  set clock [lindex [all_clocks] 0]
  set head "([get_name $clock] ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

# PORT REGISTERS
set register_clocks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match *DF* [get_property [$pin instance] ref_name]]} {
    dict set register_clocks [get_full_name [$pin instance]] $pin
  }
}

proc register_clock_pins {pins} {
  global register_clocks
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $register_clocks $name]} {
      dict set found $name [dict get $register_clocks $name]
    }
  }
  return [dict values $found]
}

# The scan ports reach every flop through SE and the chains, and are left out.
proc functional {ports} {
  lmap port $ports {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}
}
set functional_inputs [functional [all_inputs -no_clocks]]
set functional_outputs [functional [all_outputs]]
set groups [dict create \
  inputs [register_clock_pins [get_fanout -from $functional_inputs -endpoints_only]] \
  outputs [register_clock_pins [get_fanin -to $functional_outputs -startpoints_only]] \
  all [dict values $register_clocks]]

# ARRIVALS BY CORNER
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-8s %7s %9s %9s %9s %9s" group corner pins min_ps mean_ps max_ps skew_ps]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  dict for {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
      lassign [clock_arrival $pin $corner] early late
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
      error "no register in group $group"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $group $corner [llength $arrivals] \
      $low $mean $high [expr {$high - $low}]]
  }
}
close $report
