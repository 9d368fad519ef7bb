source [file dirname [info script]]/setup.tcl
read_def $::env(TOP_ECO_RESULTS)/6_1_patch.def
set block [ord::get_db_block]

# NETS OF THE PATCH
set changed [dict create]
set added [dict create]
set file [open $::env(TOP_ECO_RESULTS)/6_1_patch_nets.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] >= 2} {
    dict set changed [lindex $line 0] [lindex $line 1]
    dict set added [lindex $line 0] [lrange $line 2 end]
  }
}
close $file

# HELD WIRES
# The router moves neighbours and clock trunks, and stalls on FIXED wires, so every other net
# becomes special here with its shapes as special wires. This session only routes: its DEF
# gives the new wires, which are spliced into the patched DEF.
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
proc hold_wire {net {free {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[llength $free]} {
      lassign $free x0 y0 x1 y1
      if {[$::shape xMin] < $x1 && [$::shape xMax] > $x0 && [$::shape yMin] < $y1 && [$::shape yMax] > $y0} {
        continue
      }
    }
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      lassign [$::shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  hold_wire $net
  $net setSpecial
  incr held
}

# NETS THAT GAIN A PIN
# Their wires are held as well, and only a branch is routed: from the new pins to the old pin
# nearest to them. The other old pins leave the net in this session only. The net's own shapes
# over that pin are left out, or the router finds no access point on it.
proc pin_xy {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$pin getAvgXY]
}

dict for {name kind} $changed {
  if {$kind ne "gained"} {
    continue
  }
  set net [$block findNet $name]
  set new_pins [dict get $added $name]
  set points [lmap pin $new_pins {
    set split [string last / $pin]
    pin_xy [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set anchor NULL
  set best 0
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins} {
      continue
    }
    lappend old_pins $iterm
    lassign [pin_xy $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$anchor eq "NULL" || $distance < $best} {
      set anchor $iterm
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_xy $bterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$anchor eq "NULL" || $distance < $best} {
      set anchor $bterm
      set best $distance
    }
  }
  set box [$anchor getBBox]
  set margin [expr {[$block getDbUnitsPerMicron] / 20}]
  hold_wire $net [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {[string match *dbBTerm* $anchor]} {
    foreach iterm $old_pins {
      $iterm disconnect
    }
  } else {
    foreach iterm $old_pins {
      if {$iterm ne $anchor} {
        $iterm disconnect
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
    }
  }
}
puts "held nets: $held, nets to route: [dict size $changed]"

# ROUTE
set_routing_layers -signal $::env(TOP_ECO_ROUTE_BOTTOM)-$::env(TOP_ECO_ROUTE_TOP)
global_route -allow_congestion
detailed_route -bottom_routing_layer $::env(TOP_ECO_ROUTE_BOTTOM) -top_routing_layer $::env(TOP_ECO_DETAIL_TOP) \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER) -output_drc $::env(TOP_ECO_RESULTS)/6_2_route_drc.rpt
write_def $::env(TOP_ECO_RESULTS)/6_2_route.def
