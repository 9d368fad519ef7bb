source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Walks from a clock pin back through clock gates, buffers and inverters to the port that
# drives it. An inverted clock counts as a clock of its own.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set edge ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]$edge
    }
    set source ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source $term
        break
      }
    }
    if {$source eq ""} {
      return ""
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
      set edge [expr {$edge eq "" ? "/inverted" : ""}]
    } else {
      return "[$driver getName]/[[$source getMTerm] getName]$edge"
    }
  }
  return ""
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops [list $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set roots [lsort -unique [lmap flop $flops {lindex $flop 0}]]
if {[llength $roots] > $chain_count} {
  error "[llength $roots] clock roots ([join $roots]) for $chain_count chains"
}

# CHAIN SHARES
# Each clock gets chains in proportion to its flops, at least one, so that no chain mixes clocks.
set shares {}
set left $chain_count
set pending [llength $flops]
foreach root $roots {
  set members [lsearch -all -inline -index 0 $flops $root]
  set others [expr {[llength $roots] - [llength [dict keys $shares]] - 1}]
  set share [expr {max(1, min($left - $others, round(double($left) * [llength $members] / $pending)))}]
  dict set shares $root $share
  incr left -$share
  incr pending -[llength $members]
}

# ORDER BY LOCATION
# A clock's flops are cut into vertical strips of equal count, one a chain. Each strip is cut
# again into an even number of columns, walked south and north in turn, so that every chain
# starts and ends near the pins on the north edge.
set column_size $::env(SCAN_COLUMN_FLOPS)
set chains {}
foreach root $roots {
  set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $flops $root]]
  set share [dict get $shares $root]
  set total [llength $members]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $total / $share}]
    set last [expr {($strip + 1) * $total / $share - 1}]
    set strip_flops [lrange $members $first $last]
    set count [llength $strip_flops]
    set columns [expr {max(2, 2 * int(round($count / (2.0 * $column_size))))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set column_flops [lrange $strip_flops [expr {$column * $count / $columns}] \
        [expr {($column + 1) * $count / $columns - 1}]]
      if {$column % 2 == 0} {
        lappend order {*}[lsort -integer -decreasing -index 2 $column_flops]
      } else {
        lappend order {*}[lsort -integer -index 2 $column_flops]
      }
    }
    lappend chains [list $root [lmap flop $order {lindex $flop 3}]]
  }
}

# A chain must not end on the first stage of a synchronizer, whose output would then be
# sampled asynchronously by the tester. Such a flop swaps places with its predecessor.
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
set checked {}
foreach chain $chains {
  lassign $chain root members
  set tail [expr {[llength $members] - 1}]
  while {$tail > 0 && [string match $sync_pattern [plain_name [[lindex $members $tail] getName]]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "chain on $root holds only synchronizer first stages"
  }
  if {$tail != [llength $members] - 1} {
    set keeper [lindex $members $tail]
    set members [lreplace $members $tail $tail]
    lappend members $keeper
  }
  lappend checked [list $root $members]
}
set chains $checked

# SCAN PORT BUFFERS
# scan_out is tied low in the RTL behind a port buffer. The buffer's input leaves the tie and
# takes the chain's last flop. scan_in has no load yet, so it gets a buffer of its own.
proc port_buffer_input {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      error "$port is driven by $master, not by a port buffer"
    }
    set input [$inst findITerm A]
    set source ""
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source ne "" && [string match TIE* [[$source getMaster] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
  error "no tie found behind $port"
}

set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
proc scan_in_buffer {port} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block $buffer_master "scan_input_buffer_[regsub -all {\W} $port _]"]
  $inst setLocation [expr {[$box xMin] - [$buffer_master getWidth] / 2}] [expr {[$box yMin] - 2 * [$buffer_master getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  set net [new_net "scan_input_[regsub -all {\W} $port _]"]
  [$inst findITerm Y] connect $net
  return $net
}

# STITCH
set report [open $build/3_2_stitch.rpt w]
puts $report [format "%-6s %-10s %7s %-48s %s" chain clock flops first last]
set index 0
foreach chain $chains {
  lassign $chain root members
  set previous [scan_in_buffer scan_in\[$index\]]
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
  set output [port_buffer_input scan_out\[$index\]]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  puts $report [format "%-6d %-10s %7d %-48s %s" $index $root [llength $members] \
    [plain_name [[lindex $members 0] getName]] [plain_name [[lindex $members end] getName]]]
  incr index
}
close $report

# TIES LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set loads [expr {[llength [[$term getNet] getITerms]] - 1 + [llength [[$term getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $term disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# CHAIN LIST FOR THE SHIFT TEST
set listing [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain root members
  puts $listing "$index $root [llength $members]"
  incr index
}
close $listing

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

write_db $build/3_2_stitch.odb
write_def $build/3_2_stitch.def
