set corners {SS FF}
source [file dirname [info script]]/setup.tcl
load_stage 3_2_stitch
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7

# The platform's clock wire value is that of the thin layers, but the trunk runs on M5 and above.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set axis $::env(TOP_SPINE_AXIS)

proc place_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# TRUNK
# clk enters on the west edge north of the keep-out. Its first buffer stands on the spine axis just
# east of the keep-out, and the last at the spine's center feeds a tap for each partition column,
# one for the top's registers and one for the clock gates.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set trunk_buffer $::env(TOP_CLOCK_BUFFER)
set tap_net $clock_net
set index 0
foreach x $::env(TOP_CLOCK_TRUNK_X) {
  set tap_net [place_buffer clk_trunk_$index $trunk_buffer $x $axis $tap_net]
  incr index
}
set center_x [lindex $::env(TOP_CLOCK_TRUNK_X) end]

# PARTITION TAPS
# Each tap stands on the axis under the middle of its column's spine edge and drives both clock
# pins of the column, 55 um north and 55 um south.
set tap_nets {}
foreach entry $::env(TOP_CLOCK_TAPS) {
  lassign [split $entry :] instance x
  if {![dict exists $tap_nets $x]} {
    dict set tap_nets $x [place_buffer clk_tap_x$x $trunk_buffer $x $axis $tap_net]
  }
  set pin [[$block findInst $instance] findITerm clk]
  $pin disconnect
  $pin connect [dict get $tap_nets $x]
}

# REGISTER AND GATE TAPS
# The clock gates leave the register tree for a tap of their own, so that every gated tree can be
# delayed by itself to meet the others.
set register_net [place_buffer clk_tap_registers $trunk_buffer [expr {$center_x + 2}] $axis $tap_net]
set gate_net [place_buffer clk_tap_gates $trunk_buffer [expr {$center_x + 4}] $axis $tap_net]
set gates {}
foreach sink $sinks {
  set inst [$sink getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  $sink disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $sink connect $gate_net
    lappend gates [$inst getName]
  } else {
    $sink connect $register_net
  }
}

# REGISTER, GATE AND APB TREES
# The gates' clock pins get a tree of their own too, because the gates stand along the whole spine
# and one unbuffered net to all of them arrived about 150 ps late at SS. Nets behind the clock gates
# get trees of their own.
set tree_nets [list [$register_net getName] [$gate_net getName] pclk]
foreach gate $gates {
  lappend tree_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
}
set tree_buffers [lmap size $::env(TOP_CTS_BUFFER_SIZES) {format BUFx%s_ASAP7_75t_L $size}]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -max_skew $::env(TOP_CTS_MAX_SKEW) -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAY OF THE PARTITION
# The view gives the delay from the partition's clock pin to its registers as min_clock_tree_path
# and max_clock_tree_path tables of input slew. The rise tables are read at the tap's slew.
proc view_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $view"
  }
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} {
      error "no $kind in $view"
    }
    set table [string range $text $at [string first "\x7d" $text $at]]
    if {![regexp {cell_rise\((\w+)\)} $table -> template] || ![regexp {values\s*\(\s*"([^"]+)"} $table -> values]} {
      error "no rise table for $kind in $view"
    }
    set pattern [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\("([^"]+)"} $template]
    if {![regexp $pattern $text -> index]} {
      error "no template $template in $view"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at the registers of a group: the partitions' through their view, the others sampled.
proc group_arrival {group corner view {samples 200}} {
  if {$group eq "partitions"} {
    set arrivals {}
    foreach pin [get_pins u_partition*/clk] {
      lassign [view_insertion $view [get_property $pin slew_max]] early late
      lappend arrivals [expr {[rise_arrival $pin $corner] + ($early + $late) / 2.0}]
    }
    return [mean $arrivals]
  }
  set registers [dict get $::group_registers $group]
  set step [expr {max(1, [llength $registers] / $samples)}]
  set arrivals {}
  for {set i 0} {$i < [llength $registers]} {incr i $step} {
    lappend arrivals [rise_arrival [lindex $registers $i] $corner]
  }
  return [mean $arrivals]
}

# CLOCK GROUPS
# Each group has the pins ahead of which its delay buffers go, and the register clock pins that
# its tree reaches.
proc tree_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master]} {
      lappend found [get_pins [$inst getName]/CLK]
    }
  }
  return $found
}

set group_inputs [dict create partitions {clk_tap_x112/A clk_tap_x348/A} registers clk_tap_registers/A]
set group_registers [dict create registers [tree_sinks $register_net]]
foreach gate $gates {
  set inst [$block findInst $gate]
  dict set group_inputs $gate [list $gate/CLK]
  dict set group_registers $gate [tree_sinks [[$inst findITerm GCLK] getNet]]
}

# BALANCE
# Every group is delayed to the latest one at SS by buffers ahead of its tap, to within half a
# buffer delay. A buffer's delay is measured on the first one placed.
set delay_buffer $::env(TOP_CLOCK_DELAY_BUFFER)
set view $::env(TOP_PARTITION_VIEW)
set step_delay 0.0
set added [dict create]
set target ""
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [dict create]
  foreach group [dict keys $group_inputs] {
    dict set arrivals $group [group_arrival $group SS $view]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts "clock balance pass $pass: [join [lmap {group time} $arrivals {format "%s %.1f" $group $time}] {, }]"
  set changed 0
  dict for {group time} $arrivals {
    set gap [expr {$target - $time}]
    if {$step_delay == 0.0} {
      set count [expr {$gap > 8.0 ? 1 : 0}]
    } else {
      set count [expr {max(0, int(round($gap / $step_delay)))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      foreach pin [dict get $group_inputs $group] {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] -buffer_name clk_delay -net_name clk_delay
      }
      dict incr added $group
      set changed 1
    }
    if {$count > 0 && $step_delay == 0.0} {
      estimate_parasitics -placement
      set step_delay [expr {[group_arrival $group SS $view] - $time}]
      if {$step_delay <= 1.0} {
        error "a delay buffer moved $group by [format %.1f $step_delay] ps only"
      }
      puts [format "delay buffer step %.1f ps" $step_delay]
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# TRIM
# A whole delay buffer moves a group by about 24 ps, so the groups land up to half of that apart,
# and hold at FF pays for it. The delay buffers of each group then take another size or threshold
# voltage, one at a time, where that brings the group closer to the mean of all groups at both SS
# and FF. The cost is the larger of the two gaps, because setup is closed at SS and hold at FF.
set fast_view $::env(TOP_PARTITION_FAST_VIEW)
proc delay_chains {group} {
  set chains {}
  foreach pin [dict get $::group_inputs $group] {
    set chain {}
    set inst [$::block findInst [lindex [split $pin /] 0]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    while {1} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match clk_delay* [$driver getName]]} {
        break
      }
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

proc trim_cost {group targets} {
  set slow [expr {[group_arrival $group SS $::view 25] - [dict get $targets SS]}]
  set fast [expr {[group_arrival $group FF $::fast_view 25] - [dict get $targets FF]}]
  return [list [expr {max(abs($slow), abs($fast))}] $slow $fast]
}

set targets [dict create]
foreach {corner group_view} [list SS $view FF $fast_view] {
  dict set targets $corner [mean [lmap group [dict keys $group_inputs] {group_arrival $group $corner $group_view}]]
}
set trim_cells {}
foreach size {2 3 4 4f 5 6f} {
  foreach flavor {R L SL} {
    lappend trim_cells BUFx${size}_ASAP7_75t_$flavor
  }
}
set trimmed [dict create]
foreach group [dict keys $group_inputs] {
  set chains [delay_chains $group]
  lassign [trim_cost $group $targets] cost
  for {set position 0} {$position < [llength [lindex $chains 0]]} {incr position} {
    set instances [lmap chain $chains {lindex $chain $position}]
    set kept [[[$block findInst [lindex $instances 0]] getMaster] getName]
    set best $kept
    foreach cell $trim_cells {
      if {$cell eq $kept} {
        continue
      }
      foreach name $instances {
        replace_cell $name $cell
      }
      set trial [lindex [trim_cost $group $targets] 0]
      if {$trial < $cost - 0.5} {
        set cost $trial
        set best $cell
      }
    }
    foreach name $instances {
      replace_cell $name $best
    }
    if {$best ne $kept} {
      dict lappend trimmed $group $best
    }
    if {$cost < 2.0} {
      break
    }
  }
}
estimate_parasitics -placement

set balance [open $results/4_cts_balance.rpt w]
puts $balance [format "target %.1f ps at SS, %.1f ps at FF" [dict get $targets SS] [dict get $targets FF]]
puts $balance [format "%-50s %8s %10s %10s  %s" group buffers SS_ps FF_ps trimmed]
foreach group [dict keys $group_inputs] {
  set count [expr {[dict exists $added $group] ? [dict get $added $group] : 0}]
  set cells [expr {[dict exists $trimmed $group] ? [join [dict get $trimmed $group] ,] : "-"}]
  puts $balance [format "%-50s %8d %10.1f %10.1f  %s" $group $count [group_arrival $group SS $view] \
    [group_arrival $group FF $fast_view] $cells]
}
close $balance

# SCAN ORDER BY LEAF CLUSTER
# The chains are stitched again on the built tree, before any repair, so that a link leaves its
# leaf cluster only where the chain must and the hold repair sees the final order.
set scan_outputs {}
for {set index 0} {$index <= $::env(TOP_SCAN_CORE_CHAINS)} {incr index} {
  lappend scan_outputs "scan_out\[$index\]"
}
set scan_sync_pattern $::env(TOP_SCAN_SYNC_STAGES)
set scan_column_flops $::env(TOP_SCAN_COLUMN_FLOPS)
set scan_start_north 0
set scan_order_report $results/4_cts_scan.rpt
source [file dirname [info script]]/../../scripts/scan_order.tcl

# CONSTRAINTS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
# Paths of one hop between the levels get a larger hold margin, because the partition is timed by
# its view here and flat timing found hold inside a block a few ps worse than alone. The capture
# pins of those paths carry the extra margin as clock uncertainty during repair only.
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set extra [expr {$::env(TOP_ONE_HOP_HOLD_MARGIN) - $::env(TOP_HOLD_MARGIN)}]
set hold_uncertainty [expr {8 + $extra}]
set outputs [get_pins -filter "direction == output" u_partition*/*]
set endpoints [get_fanout -from $outputs -endpoints_only]
set capture [get_pins -of_objects [get_cells -of_objects $endpoints] -filter "name == CLK"]
set_clock_uncertainty -hold $hold_uncertainty [concat [get_pins u_partition*/clk] $capture]
# The kit's hold buffers are barred with the other weak cells, but serve here.
unset_dont_use $::env(TOP_HOLD_CELLS)
# Only ends that miss the margin are repaired. The routed repair mends those that extraction
# moves below it, so slack kept in hand here only adds hold cells.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) \
  {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(TOP_HOLD_CELLS)
set_clock_uncertainty -hold 8 [concat [get_pins u_partition*/clk] $capture]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $results/4_cts_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner FF -through [get_pins u_partition*/*] -group_path_count 10 -format end \
  -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_cts_electrical.rpt
report_design_area

save_stage 4_cts
