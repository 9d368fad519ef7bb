# Every port of the design must reach the view's clocks by an arc: setup and hold for an input,
# clock to output for an output. The clocks and the ports named in CHECK_UNTIMED are left out.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_DESIGN)
  set ports {}
  foreach port [get_ports *] {
    lappend ports [get_full_name $port]
  }
  set clocks $::env(CHECK_CLOCKS)

  read_liberty $::env(CHECK_VIEW)
  set cell [lindex [get_lib_cells $::env(CHECK_LIBRARY)/$::env(CHECK_DESIGN)] 0]
  set arcs {}
  foreach arcs_of [$cell timing_arc_sets] {
    # Period and pulse width checks have no far end.
    if {"NULL" in [list [$arcs_of from] [$arcs_of to]]} continue
    set from [[$arcs_of from] name]
    set to [[$arcs_of to] name]
    set role [$arcs_of role]
    if {$from in $clocks} {
      dict lappend arcs $to $role
    } elseif {$to in $clocks} {
      dict lappend arcs $from $role
    }
  }

  set report [open $::env(CHECK_REPORT) w]
  set missing 0
  set roles {}
  foreach port $ports {
    if {$port in $clocks || $port in $::env(CHECK_UNTIMED)} continue
    if {![dict exists $arcs $port]} {
      puts $report "no arc against [join $clocks { or }]: $port"
      incr missing
      continue
    }
    dict incr roles [lsort -unique [dict get $arcs $port]]
  }
  dict for {kinds count} $roles {
    puts $report "[format %5d $count] ports with [join $kinds {, }]"
  }
  puts $report "[llength $ports] ports, [llength $clocks] clocks, [llength $::env(CHECK_UNTIMED)] left out, $missing without an arc"
  close $report
  if {$missing} {
    error "$missing ports without an arc"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
