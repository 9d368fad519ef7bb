source [file dirname [info script]]/setup.tcl
load_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Follows a clock pin back through gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} {
    error "[plain_name [$inst getName]] is clocked from '$root', neither clk nor pclk"
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  dict lappend flops $root [list $inst $x $y]
}

# ORDER BY LOCATION
# The clk flops are cut into as many vertical strips of equal count as the partitions have chains.
# Each strip is walked in columns, south and north in turn.
proc serpentine {members columns} {
  set count [llength $members]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    }
  }
  return [lmap flop $order {lindex $flop 0}]
}

set column_size $::env(TOP_SCAN_COLUMN_FLOPS)
set core_chains $::env(TOP_SCAN_CORE_CHAINS)
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
  set columns [expr {max(2, 2 * int(round([llength $strip] / (2.0 * $column_size))))}]
  lappend chains [list clk [serpentine $strip $columns]]
}
set apb_flops [lsort -integer -index 1 [dict get $flops pclk]]
set columns [expr {max(2, 2 * int(round([llength $apb_flops] / (2.0 * $column_size))))}]
lappend chains [list pclk [serpentine $apb_flops $columns]]

# A chain must not end on a synchronizer stage other than the last: the first would hand the
# tester an asynchronous sample, and any inner stage would then feed more than the next stage.
# Such a flop changes places with the nearest earlier flop that is no such stage.
set sync_pattern $::env(TOP_SCAN_SYNC_STAGES)
set checked {}
foreach chain $chains {
  lassign $chain root members
  set tail [expr {[llength $members] - 1}]
  while {$tail > 0 && [string match $sync_pattern [plain_name [[lindex $members $tail] getName]]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "a $root chain holds only synchronizer first stages"
  }
  if {$tail != [llength $members] - 1} {
    set keeper [lindex $members $tail]
    set members [lreplace $members $tail $tail]
    lappend members $keeper
  }
  lappend checked [list $root $members]
}
set chains $checked

# CHAIN HEADS
# Chains 0 to 7 go on from the last partition's scan outputs. scan_in[8] has no load in the
# netlist, so it gets a buffer in the spine below its pin.
set heads {}
set last_partition [$block findInst $::env(TOP_SCAN_LAST_PARTITION)]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [[$last_partition findITerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "[$last_partition getName]/scan_out\[$chain\] has no net"
  }
  lappend heads $net
}
set port [$block findBTerm "scan_in\[$core_chains\]"]
set port_net [$port getNet]
if {$port_net eq "NULL"} {
  set port_net [new_net "scan_in\[$core_chains\]"]
  $port connect $port_net
}
set buffer_master [$db findMaster $::env(TOP_SCAN_PORT_BUFFER)]
set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$core_chains]
set box [[lindex [$port getBPins] 0] getBBox]
set dbu [$block getDefUnits]
$buffer setLocation [$box xMin] [expr {round(($::env(TOP_SPINE_TOP) - 2.0) * $dbu)}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $port_net
set head [new_net scan_input_$core_chains]
[$buffer findITerm Y] connect $head
lappend heads $head

# SCAN OUTPUT BUFFERS
# Every scan_out is driven through port buffers from one tie cell. The input of the buffer next
# to the tie leaves it for the chain's last flop.
proc port_buffer_input {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "$port is driven by [[$inst getMaster] getName], not by a port buffer"
    }
    set input [$inst findITerm A]
    set source [net_driver [$input getNet]]
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
  error "no tie cell found behind $port"
}

# STITCH
# scan_out is low in the RTL, so in mission mode each chain's end is held low by scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $::env(TOP_SCAN_OUT_GATE)]
set report [open $results/3_2_stitch.rpt w]
puts $report [format "%-6s %-6s %7s %-52s %s" chain clock flops first last]
set listing [open $results/scan_chains.txt w]
set index 0
foreach chain $chains previous $heads {
  lassign $chain root members
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [new_net "scan_link_[regsub -all {\W} [plain_name [$inst getName]] _]"]
    }
    set previous [$qn getNet]
  }
  set output [port_buffer_input "scan_out\[$index\]"]
  $output disconnect
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  lassign [[$output getInst] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [new_net "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  $output connect $gated
  puts $report [format "%-6d %-6s %7d %-52s %s" $index $root [llength $members] \
    [plain_name [[lindex $members 0] getName]] [plain_name [[lindex $members end] getName]]]
  puts $listing "$index $root [llength $members]"
  incr index
}
close $report
close $listing

# UNLOADED TIE CELLS
# The revision's pairs are dont_touch and stay, open outputs included.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set output_net ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output_net [$term getNet]
    }
  }
  if {$output_net ne "" && $output_net ne "NULL" &&
      [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
    continue
  }
  if {$output_net ne "" && $output_net ne "NULL"} {
    [lindex [$output_net getITerms] 0] disconnect
    odb::dbNet_destroy $output_net
  }
  odb::dbInst_destroy $inst
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

save_stage 3_2_stitch
write_verilog -remove_cells {TAPCELL*} $results/3_2_stitch.v
