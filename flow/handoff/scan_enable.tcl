# SCAN ENABLE AT ITS LOADS
# With the kit's Liberty, a clock gate whose SE pin is held at 1 passes no rising edge, so a plain
# session leaves every register behind a gate unconstrained in shift mode, and the budgets count
# from the mean of the other registers only. While this file is loaded, holding scan_en at 1 holds
# its loads past the buffer tree instead, and the gates' SE pins at 0. The gate's rising arc has
# no condition, so its registers are clocked as sign-off clocks them with SE at 1, and the enable
# keeps the clock gating check that it has there.
proc scan_enable_loads {net} {
  set loads {}
  set pending [list [list $net 1]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net value
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set next [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend pending [list [get_nets -of_objects $output] $next]
        }
      } else {
        lappend loads [list $pin $value [expr {[$master find_liberty_port GCLK] ne "NULL"}]]
      }
    }
  }
  return $loads
}

rename ::set_case_analysis {}
proc ::set_case_analysis {value objects} {
  set scan_enable [get_ports -quiet scan_en]
  if {$value ne "1" || [llength $objects] != 1 || $scan_enable eq ""
      || [get_full_name $objects] ne [get_full_name $scan_enable]} {
    return [::sta::set_case_analysis $value $objects]
  }
  foreach load [scan_enable_loads [get_nets scan_en]] {
    lassign $load pin level gate
    ::sta::set_case_analysis [expr {$gate ? 0 : $level}] $pin
  }
}
