set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_2_stitch.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire value (51 ohm/um) is that of the thin layers, but the trunks run on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their pins leave the clock before the tree and get a buffer of their own after it,
# beside the nearest leaf buffer of their gate's subtree and driven from the same net. A pin of
# 25 fF put straight on a leaf net slowed its edge past the sign-off's 60 ps at TT.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]])} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
set tree_buffers [lmap size $::env(CTS_BUFFER_SIZES) {format BUFx%s_ASAP7_75t_%s $size $::env(CTS_FLAVOR)}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones

# SCAN ORDER BY LEAF CLUSTER
# The chains are stitched again on the built tree, before any repair, so that a link leaves its
# leaf cluster only where the chain must and the hold repair sees the final order.
set scan_outputs {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lappend scan_outputs "scan_out\[$index\]"
}
set scan_sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
set scan_column_flops $::env(SCAN_COLUMN_FLOPS)
set scan_start_north 1
set scan_order_report $build/4_cts_scan.rpt
source [file join [file dirname [info script]] ../../scripts/scan_order.tcl]

# A leaf net descends from the gate or port net that it is traced back to through tree buffers.
proc tree_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set driver ""
  set flops 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[string match SDF* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list [tree_source $net] $x $y $net]
}

set macro_buffer [[ord::get_db] findMaster [format BUFx%s_ASAP7_75t_%s $::env(CTS_MACRO_BUFFER_SIZE) $::env(CTS_FLAVOR)]]
set hung {}
foreach entry $macro_clocks {
  lassign $entry iterm source
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_source leaf_x leaf_y net
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $source for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_buffer [[lindex [lmap term [$best getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set label [regsub -all {\W+} [string map {\\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$label]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_macro_$label]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend hung [list [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [$parent getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

global_connect
detailed_placement

# CONSTRAINTS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/4_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -corner FF -from [all_inputs -no_clocks] -format end -group_path_count 5 >> $report
report_checks -path_delay min -corner FF -to [all_outputs] -format end -group_path_count 5 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_electrical.rpt
report_design_area > $build/4_cts_area.rpt
set hung_report [open $build/4_cts_macros.rpt w]
foreach entry $hung {
  puts $hung_report [format "%-48s %-28s %6.1f um" {*}$entry]
}
close $hung_report

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_sdc $build/4_cts.sdc
