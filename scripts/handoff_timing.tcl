# Writes side, group, endpoint and slack (ps) of the worst endpoints, or of those listed in
# CHECK_ENDPOINTS, so that two constraint files can be compared on one design.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  # The original constraints pick their reference register as the written ones were picked, on the
  # routed DEF, because two sessions can rank registers within 1 ps of the mean differently.
  if {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  } else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_DESIGN)
  }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps

  # PLAIN SESSION
  # A written file must leave no procedure of the budget helper behind.
  if {$::env(CHECK_PLAIN)} {
    foreach name {at_mean_arrival mean_clock_arrival} {
      if {[info commands $name] ne ""} {
        error "$::env(CHECK_SDC) defines $name"
      }
    }
    if {[namespace exists ::clock_arrival]} {
      error "$::env(CHECK_SDC) loads the budget helper"
    }
  }

  # ENDPOINTS
  set groups [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
  set ends {}
  if {[info exists ::env(CHECK_ENDPOINTS)]} {
    set list [open $::env(CHECK_ENDPOINTS)]
    foreach line [split [read -nonewline $list] \n] {
      lappend ends [lrange [split $line \t] 0 2]
    }
    close $list
  } else {
    foreach side {max min} {
      foreach {group filter} $groups {
        foreach path [find_timing_paths -path_delay $side -group_path_count 8 -endpoint_path_count 1 {*}$filter] {
          lappend ends [list $side $group [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }

  # SLACK
  set report [open $::env(CHECK_REPORT) w]
  foreach end $ends {
    lassign $end side group name
    set pin [get_ports -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins $name]
    }
    set path [find_timing_paths -path_delay $side {*}[dict get $groups $group] -to $pin]
    if {![llength $path]} {
      error "no $side path to $name"
    }
    puts $report [join [list $side $group $name [get_property [lindex $path 0] slack]] \t]
  }
  close $report
} message]} {
  puts "Error: $message"
  exit 1
}
