set platform $::env(PLATFORM_DIR)

foreach name {CLOCK_DB CLOCK_SPEF TOP_SDC} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}

# DESIGN AT BOTH CORNERS
define_corners SS FF
foreach lib $::env(TOP_LIBS_SS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner FF $lib
}
read_db $::env(CLOCK_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

proc rise_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock gates are left out: a gate's enable from a port is timed as a gating check at the gate's own
# early clock pin, and the gate launches and captures no port data.
proc clock_pins {cells} {
  set found [dict create]
  foreach cell $cells {
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

# PORT REGISTERS
# The data ports only: scan, test and the asynchronous resets have no budget of this kind.
set inputs [get_ports -regexp {(ingress[0-3]_(valid|header.*|data.*)|egress[0-3]_grant|apb_(paddr.*|psel|penable|pwrite|pwdata.*))}]
set outputs [get_ports -regexp {(ingress[0-3]_ready|egress[0-3]_(request|valid|cell.*|data.*)|apb_(prdata.*|pready|pslverr))}]
set input_registers [clock_pins [get_cells -of_objects [get_fanout -from $inputs -endpoints_only]]]
set output_registers [clock_pins [get_cells -of_objects [get_fanin -to $outputs -startpoints_only]]]

# SKEW AGAINST THE MEAN
# The specification's window for ASAP7 is 5% of the period or 30 ps about the mean arrival of the
# clock's registers, whichever is wider. CLOCK_WINDOW_PS narrows it for a stricter look.
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-6s %-8s %-8s %7s %9s %9s %9s %9s %9s" clock corner group pins min_ps mean_ps max_ps \
  worst_ps limit_ps]
set failures 0
foreach clock {clk pclk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  if {[info exists ::env(CLOCK_WINDOW_PS)]} {
    set limit [expr {min($limit, $::env(CLOCK_WINDOW_PS))}]
  }
  set registers [clock_pins [get_cells -of_objects [all_registers -clock $clock -edge_triggered -clock_pins]]]
  foreach corner {SS FF} {
    set all {}
    foreach pin $registers {
      lappend all [rise_arrival $pin $corner $clock]
    }
    set center [mean $all]
    foreach {group pins} [list inputs $input_registers outputs $output_registers] {
      set arrivals {}
      foreach pin $pins {
        if {![catch {rise_arrival $pin $corner $clock} time]} {
          lappend arrivals $time
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set worst [expr {max($high - $center, $center - $low)}]
      puts $report [format "%-6s %-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner $group \
        [llength $arrivals] $low $center $high $worst $limit]
      if {$worst > $limit} {
        incr failures
      }
    }
    puts $report [format "%-6s %-8s %-8s %7d %9.1f %9.1f %9.1f" $clock $corner all [llength $all] \
      [tcl::mathfunc::min {*}$all] $center [tcl::mathfunc::max {*}$all]]
  }
}

# PARTITION CLOCK PINS
foreach corner {SS FF} {
  foreach pin [get_pins u_partition*/clk] {
    puts $report [format "%-6s %-8s %-24s %9.1f" clk $corner [get_full_name $pin] [rise_arrival $pin $corner clk]]
  }
}
close $report
if {$failures > 0} {
  error "$failures port register groups lie outside their window, see $::env(CLOCK_REPORT)"
}
