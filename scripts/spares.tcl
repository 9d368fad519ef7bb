set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach setting {mix flavor pitch clock units} {
  set spare_$setting $::env(${spare_settings}_[string toupper $setting])
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# GROUP CELLS
# Each entry of spare_mix is MASTER:COUNT, without the threshold suffix.
set members {}
set row_height [microns [[$db findMaster INVx1_ASAP7_75t_$spare_flavor] getHeight]]
set group_width 0.0
foreach entry $spare_mix {
  lassign [split $entry :] base count
  set master [$db findMaster ${base}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "spare mix: no master ${base}_ASAP7_75t_$spare_flavor"
  }
  if {![regexp {^([A-Z]+[0-9]*)x} $base -> family]} {
    error "spare mix: cannot name the type of $base"
  }
  lappend members [list [string tolower $family] $master $count]
  set group_width [expr {$group_width + $count * [microns [$master getWidth]]}]
}
foreach type {sdfh tiehi tielo} {
  if {[lsearch -index 0 $members $type] < 0} {
    error "spare mix has no $type"
  }
}
# A group stands in two rows, with a site's margin around it.
set half_width [expr {$group_width / 4.0 + 1.0}]
set half_height [expr {$row_height + 0.5}]

# PLACEMENT AREA
# Rows are kept by their index above the lowest row, with the spans that each holds.
set area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {$area eq ""} {
    set area $corners
  } else {
    lassign $area x1 y1 x2 y2
    lassign $corners a1 b1 a2 b2
    set area [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {round(([microns [$box yMin]] - [lindex $area 1]) / $row_height)}]
  dict lappend rows $line [list [microns [$box xMin]] [microns [$box xMax]]]
}
lassign $area area_left area_bottom area_right area_top

# KEEP-OUTS
# Placement blockages (the top's PLL keep-out among them) and every macro or partition with its halo.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margins {0 0 0 0}
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend keepouts [list [microns [expr {[$box xMin] - $left}]] [microns [expr {[$box yMin] - $bottom}]] \
    [microns [expr {[$box xMax] + $right}]] [microns [expr {[$box yMax] + $top}]]]
}
puts "spares: placement area $area, [llength $keepouts] keep-outs"

# A centre is free when both rows of the group hold its width and no keep-out touches it.
proc row_holds {line x1 x2} {
  if {![dict exists $::rows $line]} {
    return 0
  }
  foreach span [dict get $::rows $line] {
    lassign $span left right
    if {$left <= $x1 && $right >= $x2} {
      return 1
    }
  }
  return 0
}

proc is_free {x y} {
  set x1 [expr {$x - $::half_width}]
  set x2 [expr {$x + $::half_width}]
  set y1 [expr {$y - $::half_height}]
  set y2 [expr {$y + $::half_height}]
  set line [expr {round(($y - $::area_bottom) / $::row_height)}]
  if {![row_holds [expr {$line - 1}] $x1 $x2] || ![row_holds $line $x1 $x2]} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout k1 l1 k2 l2
    if {$x1 < $k2 && $x2 > $k1 && $y1 < $l2 && $y2 > $l1} {
      return 0
    }
  }
  return 1
}

# Nearest free centre on a row boundary within reach of the target, or nothing.
proc free_centre {x y reach} {
  set step_x 0.54
  set base_y [expr {$::area_bottom + round(($y - $::area_bottom) / $::row_height) * $::row_height}]
  set candidates {}
  set rows_out [expr {int(ceil($reach / $::row_height))}]
  set steps_out [expr {int(ceil($reach / $step_x))}]
  for {set j -$rows_out} {$j <= $rows_out} {incr j} {
    for {set i -$steps_out} {$i <= $steps_out} {incr i} {
      set cx [expr {$x + $i * $step_x}]
      set cy [expr {$base_y + $j * $::row_height}]
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $cx $cy]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    if {[is_free $cx $cy]} {
      return [list $cx $cy]
    }
  }
  return {}
}

# CLOCK AND SCAN ENABLE
# Spare flops hang on the functional clock net ahead of the tree and share the scan flops' enable.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict incr enable_nets [$net getName]
    }
  }
}
if {[dict size $enable_nets] == 0} {
  error "spares: no scan flop with a scan enable"
}
set scan_enable [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $enable_nets] 0]]

# GROUP CENTRES
# A grid of the fewest columns and rows that keeps both pitches within spare_pitch, each point
# moved to the nearest free centre within half a pitch.
set groups {}
proc add_group {x y clock} {
  lappend ::groups [list $x $y $clock]
}
set columns [expr {int(ceil(($area_right - $area_left) / $spare_pitch))}]
set lines [expr {int(ceil(($area_top - $area_bottom) / $spare_pitch))}]
set pitch_x [expr {($area_right - $area_left) / $columns}]
set pitch_y [expr {($area_top - $area_bottom) / $lines}]
set grid_reach [expr {max($pitch_x, $pitch_y) / 2.0}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre [free_centre [expr {$area_left + ($column + 0.5) * $pitch_x}] \
      [expr {$area_bottom + ($line + 0.5) * $pitch_y}] $grid_reach]
    if {$centre ne ""} {
      add_group {*}$centre $spare_clock
    }
  }
}
puts [format "spares: grid of %d by %d at %.2f by %.2f um" $columns $lines $pitch_x $pitch_y]
set grid_groups [llength $groups]

# UNIT GROUPS
# Each entry of spare_units is PATTERN:COUNT. The unit's placed cells are cut into COUNT slices
# along their longer side, and a group goes to the median of each slice, on the clock that most
# of the unit's flops use.
foreach entry $spare_units {
  set count [lindex [split $entry :] end]
  set pattern [join [lrange [split $entry :] 0 end-1] :]
  set points {}
  set clocks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [plain_name [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict incr clocks [clock_root [$inst findITerm CLK]]
    }
  }
  if {[llength $points] < $count} {
    error "spares: unit $pattern has [llength $points] cells for $count groups"
  }
  set clock $spare_clock
  if {[dict size $clocks] > 0} {
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocks] 0]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set total [llength $points]
  set placed 0
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $points [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    set middle [expr {[llength $part] / 2}]
    set x [lindex [lsort -real [lmap point $part {lindex $point 0}]] $middle]
    set y [lindex [lsort -real [lmap point $part {lindex $point 1}]] $middle]
    set centre [free_centre $x $y $spare_pitch]
    if {$centre ne ""} {
      add_group {*}$centre $clock
      incr placed
    }
  }
  puts "spares: unit $pattern, [llength $points] cells, $placed groups on $clock"
}

# REGIONS
# The legalizer keeps other cells out of a placement region, so a group inside one joins its group.
set fences {}
foreach fence [$block getGroups] {
  set region [$fence getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list $fence [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# CELLS
# Inputs of NOR and OAI cells go to the group's TIEHI, all others to its TIELO, so that both ties
# keep loads. Outputs stay open, and only the flop is left free of dont_touch for the tree builder.
set created [dict create]
set index 0
foreach group $groups {
  lassign $group x y clock
  set clock_net [[$block findBTerm $clock] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: clock port $clock has no net"
  }
  set high [odb::dbNet_create $block spare_${index}_high]
  set low [odb::dbNet_create $block spare_${index}_low]
  set fence ""
  foreach entry $fences {
    lassign $entry candidate x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set fence $candidate
    }
  }
  set slot 0
  foreach member $members {
    lassign $member type master count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${index}_${type}_$n]
      # Cells fill the lower row from the left, then the upper one.
      set width [microns [$master getWidth]]
      if {$slot + $width <= 2.0 * $half_width - 2.0} {
        set cell_x [expr {$x - $half_width + 1.0 + $slot}]
        set cell_y [expr {$y - $row_height}]
      } else {
        set cell_x [expr {$x - $half_width + 1.0 + $slot - (2.0 * $half_width - 2.0)}]
        set cell_y $y
      }
      set slot [expr {$slot + $width}]
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set pin [[$term getMTerm] getName]
        switch -- $type/$pin {
          sdfh/CLK {$term connect $clock_net}
          sdfh/SE {$term connect $scan_enable}
          sdfh/SI {}
          default {
            $term connect [expr {[regexp {^(nor|oai)} $type] ? $high : $low}]
          }
        }
      }
      switch -- $type {
        tiehi {[$inst findITerm H] connect $high}
        tielo {[$inst findITerm L] connect $low}
      }
      if {$fence ne ""} {
        $fence addInst $inst
      }
      if {$type ne "sdfh"} {
        $inst setDoNotTouch 1
      }
      dict incr created $type
    }
  }
  incr index
}

# REPORT
set listing [open $spare_report w]
puts $listing [format "%-6s %9s %9s %s" group x y clock]
set index 0
foreach group $groups {
  lassign $group x y clock
  puts $listing [format "%-6d %9.3f %9.3f %s" $index $x $y $clock]
  incr index
}
close $listing
set cells 0
dict for {type count} $created {
  incr cells $count
}
puts "spares: [llength $groups] groups ($grid_groups on the grid), $cells cells: $created"
