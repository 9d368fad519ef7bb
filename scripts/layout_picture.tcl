# Draws the README's picture of a routed level from its DEF, with the supply straps left out
# by the caller so that the partitions, spine and keep-out stay readable.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SPARE GROUPS
# Instances cannot be highlighted outside the GUI, but regions are drawn in a colour of their own,
# so each group gets a region 6 um wide at its centre.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y]
  }
}
dict for {group points} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set half [expr {3 * $dbu}]
  set region [odb::dbRegion_create $block spare_group_$group]
  odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
