# The abstract must carry one pin for each port of the netlist and one for each supply, signal pins
# on the die's edges, the supplies on the top supply layer, and obstructions on every routing layer.
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_DESIGN)
  set ports [llength [[ord::get_db_block] getBTerms]]

  read_lef $::env(CHECK_ABSTRACT)
  set master [[ord::get_db] findMaster $::env(CHECK_DESIGN)]
  if {$master eq "NULL"} {
    error "$::env(CHECK_ABSTRACT) has no macro $::env(CHECK_DESIGN)"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # PINS BY SIDE AND LAYER
  set table {}
  set signals 0
  set supplies {}
  set failures {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set supplies $name [[$box getTechLayer] getName] 1
        }
      }
      continue
    }
    incr signals
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0} {
          set side left
        } elseif {[$box xMax] >= $width} {
          set side right
        } elseif {[$box yMin] <= 0} {
          set side bottom
        } elseif {[$box yMax] >= $height} {
          set side top
        } else {
          set side inside
          lappend failures "$name has a shape off the edges on $layer"
        }
        dict incr table "$side $layer"
      }
    }
  }

  set report [open $::env(CHECK_REPORT) w]
  dict for {place count} [lsort -stride 2 -index 0 $table] {
    puts $report [format "%-8s %-4s %5d" {*}$place $count]
  }
  dict for {name layers} $supplies {
    puts $report "supply $name on [lsort [dict keys $layers]]"
  }
  puts $report "[expr {$signals + [dict size $supplies]}] pins: $signals signals and [dict size $supplies] supplies, $ports ports in the netlist"

  if {$signals != $ports} {
    lappend failures "$signals signal pins for $ports ports"
  }
  foreach name $::env(CHECK_SUPPLIES) {
    if {![dict exists $supplies $name $::env(CHECK_SUPPLY_LAYER)]} {
      lappend failures "no $name pin on $::env(CHECK_SUPPLY_LAYER)"
    }
  }
  if {[dict size $supplies] != [llength $::env(CHECK_SUPPLIES)]} {
    lappend failures "supplies [dict keys $supplies], wanted $::env(CHECK_SUPPLIES)"
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  puts $report "obstructions on [lsort [dict keys $obstructed]]"
  foreach layer $::env(CHECK_LAYERS) {
    if {![dict exists $obstructed $layer]} {
      lappend failures "no obstruction on $layer"
    }
  }
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  close $report
  if {[llength $failures]} {
    error "[llength $failures] failures, see $::env(CHECK_REPORT)"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
