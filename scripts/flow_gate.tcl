# Sourced at the end of each level's final stage, with the routed database, its constraints and
# extracted parasitics loaded. Writes the figures that CI holds against signoff/pending.
proc read_report_lines {path} {
  set file [open $path r]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  file delete $path
  return $lines
}

# Input ports without a load, sorted.
proc unread_input_names {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

proc write_gate_report {path drc_report} {
  set out [open $path w]

  # SLACK OVER ALL CORNERS
  report_worst_slack -max -digits 1 > $path.setup
  report_worst_slack -min -digits 1 > $path.hold
  puts $out "setup_slack [lindex [lindex [read_report_lines $path.setup] 0] end]"
  puts $out "hold_slack [lindex [lindex [read_report_lines $path.hold] 0] end]"

  # UNCONSTRAINED ENDPOINTS
  # An input port that drives nothing is a leaf of the timing graph, so check_setup lists it as an
  # endpoint without a check, although no path ends there. Such ports are counted apart and named,
  # because the gate holds them to the list that the structure check allows.
  set unloaded [unread_input_names]
  check_setup -verbose -unconstrained_endpoints > $path.unconstrained
  set unconstrained 0
  foreach line [read_report_lines $path.unconstrained] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $line] || $name in $unloaded} {
      continue
    }
    incr unconstrained
  }
  puts $out "unconstrained_endpoints $unconstrained"
  puts $out "unread_inputs [llength $unloaded]"
  puts $out "unread_input_names [expr {[llength $unloaded] ? [join $unloaded ,] : {none}}]"

  # UNROUTED NETS
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $out "unrouted_nets $unrouted"

  # PLACEMENT AND SUPPLIES
  puts $out "illegal_placement [catch {check_placement}]"
  foreach supply {VDD VSS} {
    puts $out "broken_supply_$supply [catch {check_power_grid -net $supply}]"
  }

  # ROUTER CHECK
  # A missing report counts as a failure, never as zero markers.
  set markers -1
  if {[file exists $drc_report]} {
    set markers 0
    set report [open $drc_report r]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $report
  }
  puts $out "router_violations $markers"
  close $out
}
