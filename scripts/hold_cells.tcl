set design $::env(HOLD_DB)
set report_file $::env(HOLD_REPORT)

foreach path [list $design] {
  if {![file exists $path]} {
    error "no such database: $path"
  }
}
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$design holds no block"
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Walks back from a pin through buffers to the cell or port that drives it.
proc source_kind {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]] > 0 && [net_driver $net] eq ""} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return block
    }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      return register
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return logic
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc load_kind {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return block
  }
  if {[string match SDF* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan" : "register"}]
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return logic
}

# HOLD CHAINS
# A chain starts at a hold cell that no hold cell drives and takes in every hold cell below it.
set cells 0
set classes [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr cells
  set input [[$inst findITerm A] getNet]
  set driver [net_driver $input]
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  set members {}
  set loads {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend members $current
    foreach term [$current getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      foreach load [$net getITerms] {
        if {$load eq $term} {
          continue
        }
        if {[is_hold [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend loads [load_kind $load]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend loads port
      }
    }
  }
  set from [source_kind $input]
  set loads [lsort -unique $loads]
  if {$from eq "none" || [llength $loads] == 0} {
    error "hold chain at [$inst getName] has no source or no load"
  }
  if {$loads eq "scan"} {
    set class "scan links"
  } elseif {$from eq "port" || "port" in $loads} {
    set class "ports"
  } elseif {$from eq "block" || "block" in $loads} {
    set class "macro and partition pins"
  } else {
    set class "registers, other"
  }
  set area 0
  foreach member $members {
    set area [expr {$area + [[$member getMaster] getWidth] * [[$member getMaster] getHeight]}]
  }
  dict update classes $class entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0}}] chains count total
    set entry [list [expr {$chains + 1}] [expr {$count + [llength $members]}] [expr {$total + $area}]]
  }
}

# REPORT
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set counted 0
set out [open $report_file w]
puts $out [format "%-26s %7s %7s %9s" class chains cells um2]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] chains count total
  incr counted $count
  puts $out [format "%-26s %7d %7d %9.1f" $class $chains $count [expr {$total / $scale}]]
}
puts $out [format "%-26s %7s %7d" total "" $cells]
close $out
if {$counted != $cells} {
  error "$cells hold cells, but $counted of them in chains: a loop of hold cells"
}
