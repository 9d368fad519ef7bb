source [file dirname [info script]]/setup.tcl
read_def $::env(TOP_ECO_RESULTS)/6_1_patch.def
set block [ord::get_db_block]

# NETS OF THE PATCH
# Added pins are marked +INSTANCE/PIN, removed ones -INSTANCE/PIN:BOX.
set margin [expr {[$block getDbUnitsPerMicron] / 20}]
set changed [dict create]
set added [dict create]
set free [dict create]
set file [open $::env(TOP_ECO_RESULTS)/6_1_patch_nets.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] < 2} {
    continue
  }
  set name [lindex $line 0]
  dict set changed $name [lindex $line 1]
  dict set added $name {}
  dict set free $name {}
  foreach pin [lrange $line 2 end] {
    if {[string index $pin 0] eq "+"} {
      dict lappend added $name [string range $pin 1 end]
    } else {
      lassign [split [lindex [split $pin :] end] ,] x0 y0 x1 y1
      dict lappend free $name [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
}
close $file

# HELD WIRES
# The router moves neighbours and clock trunks, and stalls on FIXED wires, so every other net
# becomes special here with its shapes as special wires. This session only routes: its DEF
# gives the new wires, which are spliced into the patched DEF.
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
# Shapes in a free box are left out: all of them around the pin a branch starts from, and only
# M1 and the first vias around a pin that the net lost, as the splice does.
proc hold_wire {net {free {}} {lowest {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    set skip 0
    foreach box $free {
      lassign $box x0 y0 x1 y1
      if {[$::shape xMin] < $x1 && [$::shape xMax] > $x0 && [$::shape yMin] < $y1 && [$::shape yMax] > $y0} {
        set skip 1
      }
    }
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
    } else {
      set bottom [[$::shape getTechLayer] getName]
    }
    if {$bottom eq "M1"} {
      foreach box $lowest {
        lassign $box x0 y0 x1 y1
        if {[$::shape xMin] < $x1 && [$::shape xMax] > $x0 && [$::shape yMin] < $y1 && [$::shape yMax] > $y0} {
          set skip 1
        }
      }
    }
    if {$skip} {
      continue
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

# NETS THAT LOSE A PIN
# Their wiring at that pin goes, in the splice too, and the rest is held.
dict for {name kind} $changed {
  if {[llength [dict get $added $name]] || $kind in {new rerouted}} {
    continue
  }
  set net [$block findNet $name]
  hold_wire $net {} [dict get $free $name]
  $net setSpecial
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
  set new_pins [dict get $added $name]
  set net [$block findNet $name]
  if {![llength $new_pins] || [$net getWire] eq "NULL"} {
    continue
  }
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
  if {$anchor eq "NULL"} {
    hold_wire $net {} [dict get $free $name]
    continue
  }
  set box [$anchor getBBox]
  hold_wire $net [list [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]] [dict get $free $name]
  foreach iterm $old_pins {
    if {$iterm ne $anchor} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $anchor} {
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
