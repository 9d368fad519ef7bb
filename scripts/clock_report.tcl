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
# Port registers must lie within 5% of the period, or 30 ps, of the mean arrival at all registers,
# as the port budgets count from that mean. CLOCK_WINDOW_PS narrows it for a stricter look.
set period [get_property [lindex [all_clocks] 0] period]
set limit [expr {max(0.05 * $period, 30.0)}]
if {[info exists ::env(CLOCK_WINDOW_PS)]} {
  set limit [expr {min($limit, $::env(CLOCK_WINDOW_PS))}]
}
set failures 0
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-8s %7s %9s %9s %9s %9s %9s %9s" group corner pins min_ps mean_ps max_ps skew_ps \
  worst_ps limit_ps]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  set means {}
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
    dict set means $group [list $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [llength $arrivals]]
  }
  set center [lindex [dict get $means all] 2]
  dict for {group figures} $means {
    lassign $figures low high mean count
    set worst [expr {max($high - $center, $center - $low)}]
    set shown [expr {$group eq "all" ? "-" : [format %.1f $worst]}]
    puts $report [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9s %9.1f" $group $corner $count \
      $low $mean $high [expr {$high - $low}] $shown $limit]
    if {$group ne "all" && $worst > $limit} {
      incr failures
    }
  }
}
close $report
if {$failures > 0} {
  error "$failures port register groups lie outside their window, see $::env(CLOCK_REPORT)"
}
