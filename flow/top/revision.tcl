# REVISION PAIRS
# Each bit's TIEHI and TIELO go side by side, the eight pairs in one row at the middle of the
# register file, so that a revision only moves a short wire between neighbours. They are FIRM, so
# the legalizer moves the other cells off them and no later stage shifts them.
set regs_x {}
set regs_y {}
set revision_cells {}
foreach instance [$block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  if {[string match u_regs.u_revision.* $name]} {
    lappend revision_cells $name $instance
  } elseif {[string match u_regs.* $name]} {
    lassign [$instance getLocation] x y
    lappend regs_x $x
    lappend regs_y $y
  }
}
if {[llength $revision_cells] != 32} {
  error "expected 16 revision cells, found [expr {[llength $revision_cells] / 2}]"
}
set center_x [expr {round([tcl::mathop::+ {*}$regs_x] / double([llength $regs_x]))}]
set center_y [expr {round([tcl::mathop::+ {*}$regs_y] / double([llength $regs_y]))}]

# The row nearest to the centre, and a start on its site grid west of it
set revision_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$center_x < [$box xMin] || $center_x > [$box xMax]} {
    continue
  }
  set distance [expr {abs([$box yMin] - $center_y)}]
  if {$revision_row eq "" || $distance < $best_distance} {
    set revision_row $row
    set best_distance $distance
  }
}
set row_box [$revision_row getBBox]
set site_width [[$revision_row getSite] getWidth]
set pair_width 0
foreach half {u_high u_low} {
  incr pair_width [[[dict get $revision_cells u_regs.u_revision.g_bit\[0\].$half] getMaster] getWidth]
}
set start_x [expr {$center_x - 4 * $pair_width}]
set start_x [expr {max([$row_box xMin], [$row_box xMin] + ($start_x - [$row_box xMin]) / $site_width * $site_width)}]

# Taps are fixed, so the span moves east past any that it would cover.
set span [expr {8 * $pair_width}]
set moved 1
while {$moved} {
  set moved 0
  foreach instance [$block getInsts] {
    if {![$instance isFixed]} {
      continue
    }
    set box [$instance getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
        [$box xMin] < $start_x + $span && [$box xMax] > $start_x} {
      set start_x [expr {[$row_box xMin] + ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
      set moved 1
    }
  }
}
if {$start_x + $span > [$row_box xMax]} {
  error "no room for the revision pairs in [$revision_row getName]"
}

set x $start_x
for {set index 0} {$index < 8} {incr index} {
  foreach half {u_high u_low} {
    set instance [dict get $revision_cells u_regs.u_revision.g_bit\[$index\].$half]
    $instance setOrient [$revision_row getOrient]
    $instance setLocation $x [$row_box yMin]
    $instance setPlacementStatus FIRM
    set x [expr {$x + [[$instance getMaster] getWidth]}]
  }
}
puts [format "revision pairs: row %s at y %.3f um, from x %.3f um" [$revision_row getName] \
  [expr {[$row_box yMin] / double($dbu)}] [expr {$start_x / double($dbu)}]]
