# Writes port, direction and the worst setup and hold slack (ps) of every port, timed either on the
# routed netlist with its parasitics or on a wrapper around the level's timing view.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  set design $::env(CHECK_DESIGN)

  # NETLIST OR VIEW
  # The wrapper takes its ports from the logic netlist's header, so both sessions name the same ports.
  if {$::env(CHECK_SIDE) eq "netlist"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_spef $::env(CHECK_SPEF)
  } else {
    read_liberty $::env(CHECK_VIEW)
    set netlist [open $::env(CHECK_NETLIST)]
    set names {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range$name;"
      } elseif {[regexp {^\s*(wire|assign)\s} $line] || [regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*$} $line]} {
        break
      }
    }
    close $netlist
    if {![llength $names]} {
      error "no port declarations in $::env(CHECK_NETLIST)"
    }
    set wrapper $::env(CHECK_REPORT).v
    set out [open $wrapper w]
    puts $out "module ${design}_view_check ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_view_check
  }

  # CONSTRAINTS
  # Without a built tree the budget helper counts every budget from the clock port's edge, which is
  # where the view's arcs start.
  set ::clock_tree_built 0
  read_sdc $::env(CHECK_SDC)
  set_cmd_units -time ps -capacitance fF

  # INPUT DRIVER
  # An integrator's driver goes on the data inputs only. On a clock pin it would move the clock
  # against the insertion that the view's own tables give.
  if {[info exists ::env(CHECK_INPUT_DRIVER)]} {
    set_driving_cell -lib_cell $::env(CHECK_INPUT_DRIVER) -pin Y [all_inputs -no_clocks]
  }
  if {[info commands at_mean_arrival] eq ""} {
    error "$::env(CHECK_SDC) did not load the budget helper"
  }
  set_propagated_clock [all_clocks]

  # SLACK AT EVERY PORT
  # The report is renamed into place once whole, so that a session that stops leaves none behind.
  set report [open $::env(CHECK_REPORT).new w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack eq "" || abs($slack) > 1e20} {
        set slack none
      } else {
        set slack [format %.3f $slack]
      }
      lappend slacks $slack
    }
    puts $report [join [list $name $direction {*}$slacks] \t]
  }
  close $report
  file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)
} message]} {
  puts "Error: $message"
  exit 1
}
