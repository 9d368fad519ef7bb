# Hold at the worst pin of each port group, timed on the routed netlist under the level's own
# budgets (reference register at the mean arrival), with the path reports and the mean arrival.
if {[catch {
  foreach lib $::env(TERMS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TERMS_NETLIST)
  link_design $::env(TERMS_DESIGN)
  read_spef $::env(TERMS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TERMS_SDC)
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps -capacitance fF

  set table [open $::env(TERMS_REPORT) w]
  puts $table "mean_arrival\tclk\t[format %.2f [mean_clock_arrival clk]]"
  sta::redirect_file_begin $::env(TERMS_PATHS)
  foreach {group patterns} $::env(TERMS_GROUPS) {
    set worst {}
    foreach port [get_ports [split $patterns ,]] {
      set slack [get_property $port slack_min]
      if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < [lindex $worst 1])} {
        set worst [list $port $slack]
      }
    }
    if {$worst eq ""} {
      error "no hold path from $group"
    }
    lassign $worst port slack
    set name [get_full_name $port]
    puts $table "$group\t$name\t[format %.2f $slack]"
    sta::report_line "PORT GROUP $group"
    report_checks -path_delay min -through $port -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  }
  sta::redirect_file_end
  close $table
} message]} {
  puts "Error: $message"
  exit 1
}
