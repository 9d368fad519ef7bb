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
  # The original constraints are read as sign-off times them, with the clock gates passing the
  # clock in shift mode. The written ones must need no such help.
  if {!$::env(CHECK_PLAIN)} {
    source [file join [file dirname [info script]] .. flow handoff scan_enable.tcl]
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps

  # UNCLOCKED AND UNCONSTRAINED
  sta::redirect_string_begin
  check_setup -verbose -no_clock -unconstrained_endpoints
  set findings [sta::redirect_string_end]
  set flagged {}
  set kind ""
  foreach line [split $findings \n] {
    if {[regexp {There (?:are|is) (\d+) unclocked} $line -> count]} {
      set kind unclocked
    } elseif {[regexp {There (?:are|is) (\d+) unconstrained} $line -> count]} {
      set kind unconstrained
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      dict lappend flagged $kind $pin
      continue
    } elseif {[string trim $line] eq ""} {
      continue
    } else {
      error "unparsed line of check_setup: $line"
    }
    dict set expected $kind $count
  }
  foreach kind [dict keys $flagged] {
    if {[llength [dict get $flagged $kind]] != [dict get $expected $kind]} {
      error "check_setup counts [dict get $expected $kind] $kind pins and lists [llength [dict get $flagged $kind]]"
    }
  }

  # ENDPOINTS
  set groups [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
  set ends {}
  if {[info exists ::env(CHECK_ENDPOINTS)]} {
    set list [open $::env(CHECK_ENDPOINTS)]
    foreach line [split [read -nonewline $list] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] ni {unclocked unconstrained}} {
        lappend ends [lrange $fields 0 2]
      }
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
  dict for {kind pins} $flagged {
    foreach pin $pins {
      puts $report [join [list $kind - $pin 0] \t]
    }
  }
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
