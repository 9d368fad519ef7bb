proc scan_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc scan_plain {name} {
  return [string map {\\ {}} $name]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Follows a clock pin back through tree buffers and gates to its port. An inverted clock counts as
# a clock of its own.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]$edge
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
      set edge [expr {$edge eq "" ? "/inverted" : ""}]
    } else {
      return "[scan_plain [$source getName]]/[[$driver getMTerm] getName]$edge"
    }
  }
  error "no clock root behind [scan_plain [$inst getName]]/CLK"
}

# Walks back from a scan_out port through its buffers and gate to the chain's last flop, then
# along the SI pins to the chain's head net.
proc scan_chain_trace {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set output ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      error "$port: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match scan_out_gate* [$inst getName]]} {
      error "$port: unexpected [scan_plain [$inst getName]] ($master) before the chain's end"
    }
    set output [$inst findITerm A]
    set net [$output getNet]
  }
  if {$output eq "" || ![is_scan_flop $inst]} {
    error "$port: no scan flop found behind the port"
  }
  set members [list $inst]
  set seen [dict create [$inst getName] 1]
  while 1 {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "$port: [scan_plain [$inst getName]]/SI is open"
    }
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![is_scan_flop [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "$port: the chain loops at [scan_plain [$inst getName]]"
    }
    dict set seen [$inst getName] 1
    set members [linsert $members 0 $inst]
  }
  set source [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$source eq "" || !([[$source getMaster] isBlock] || [string match scan_input_buffer* [$source getName]])} {
    error "$port: the chain starts at [$net getName], which no scan input buffer or partition drives"
  }
  return [list $net $members $output]
}

proc scan_flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_crossings {members} {
  set count 0
  set last ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last ne "" && $leaf ne $last} {
      incr count
    }
    set last $leaf
  }
  return $count
}

# Orders a cluster's flops by nearest neighbour from the given point.
proc scan_walk_cluster {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign $flop inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst x y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  return [list $order $x $y]
}

# CHAINS AS STITCHED
# Each chain keeps its clock, head, scan-out pin and length, so the stitch stage's chain list
# stays valid.
set scan_chains {}
foreach port $scan_outputs {
  lassign [scan_chain_trace $port] head members output
  lappend scan_chains [list $port [scan_clock_root [lindex $members 0]] $head $members $output]
}

# CLUSTER ORDER
# The chains of one clock share its flops. Clusters are sorted into vertical strips, one a chain,
# by their centers, and each strip is walked in columns, south and north in turn. The joined order
# is cut again at the old chain lengths, so a chain boundary splits at most one cluster.
set new_orders [dict create]
foreach root [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set indices [lsearch -all -index 1 $scan_chains $root]
  set lengths [lmap index $indices {llength [lindex $scan_chains $index 3]}]
  set clusters [dict create]
  foreach index $indices {
    foreach inst [lindex $scan_chains $index 3] {
      if {[scan_clock_root $inst] ne $root} {
        error "[scan_plain [$inst getName]] is on a $root chain but clocked from [scan_clock_root $inst]"
      }
      dict lappend clusters [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[scan_flop_point $inst]]
    }
  }
  set centers {}
  dict for {leaf flops} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / double([llength $flops])}]
    lappend centers [list $leaf $x $y [llength $flops]]
  }
  set centers [lsort -real -index 1 $centers]

  set bounds {}
  set sum 0
  foreach length $lengths {
    incr sum $length
    lappend bounds $sum
  }
  set strips [lrepeat [llength $lengths] {}]
  set done 0
  foreach center $centers {
    set middle [expr {$done + [lindex $center 3] / 2.0}]
    set strip 0
    while {$strip < [llength $bounds] - 1 && $middle >= [lindex $bounds $strip]} {
      incr strip
    }
    lset strips $strip [concat [lindex $strips $strip] [list $center]]
    incr done [lindex $center 3]
  }

  set joined {}
  set x 0
  set y 0
  foreach strip $strips {
    set count [tcl::mathop::+ 0 {*}[lmap center $strip {lindex $center 3}]]
    set columns [expr {max(2, 2 * int(round($count / (2.0 * $scan_column_flops))))}]
    set column_members [lrepeat $columns {}]
    set done 0
    foreach center $strip {
      set column [expr {min($columns - 1, int(($done + [lindex $center 3] / 2.0) * $columns / max(1, $count)))}]
      lset column_members $column [concat [lindex $column_members $column] [list $center]]
      incr done [lindex $center 3]
    }
    set column 0
    foreach part $column_members {
      set south_first [expr {($column % 2 == 0) != $scan_start_north}]
      set part [lsort -real -index 2 {*}[expr {$south_first ? {} : {-decreasing}}] $part]
      foreach center $part {
        lassign [scan_walk_cluster [dict get $clusters [lindex $center 0]] $x $y] order x y
        lappend joined {*}$order
      }
      incr column
    }
  }

  set first 0
  foreach index $indices length $lengths {
    dict set new_orders $index [lrange $joined $first [expr {$first + $length - 1}]]
    incr first $length
  }
}

# SYNCHRONIZER STAGES
# A chain must not end on a synchronizer stage. Such a flop changes places with the nearest
# earlier flop that is no such stage.
dict for {index members} $new_orders {
  set tail [expr {[llength $members] - 1}]
  while {$tail > 0 && [string match $scan_sync_pattern [scan_plain [[lindex $members $tail] getName]]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "chain $index holds only synchronizer stages"
  }
  if {$tail != [llength $members] - 1} {
    set keeper [lindex $members $tail]
    set members [lreplace $members $tail $tail]
    lappend members $keeper
    dict set new_orders $index $members
  }
}

# STITCH
set report [open $scan_order_report w]
puts $report [format "%-6s %-12s %7s %8s %10s %9s %s" chain clock flops clusters crossings was last]
set index 0
foreach chain $scan_chains {
  lassign $chain port root head old output
  set members [dict get $new_orders $index]
  set previous $head
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $output disconnect
  $output connect $previous
  set leaves [lsort -unique [lmap inst $members {[[$inst findITerm CLK] getNet] getName}]]
  puts $report [format "%-6d %-12s %7d %8d %10d %9d %s" $index $root [llength $members] [llength $leaves] \
    [scan_crossings $members] [scan_crossings $old] [scan_plain [[lindex $members end] getName]]]
  incr index
}
close $report
