set design $::env(MIX_DB)
set report_file $::env(MIX_REPORT)

if {![file exists $design]} {
  error "no such database: $design"
}
read_db $design
set block [ord::get_db_block]

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# THRESHOLD SHARES
# Tap and fill cells and the macros are left out, as in the sign-off count.
set shares [dict create RVT 0 LVT 0 SLVT 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    error "[$inst getName]: no threshold flavour in $master"
  }
  dict incr shares [dict get {R RVT L LVT SL SLVT} $flavor]
  incr cells
}

# CLOCK BUFFERS AND LEVELS
# Levels count the buffers, inverters and gates from a register's clock pin back to the port.
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV)} $master]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
set deepest 0
set total 0
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set levels 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "[$inst getName]: clock traced to an undriven net [$net getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "[$inst getName]: clock traced to $master"
    }
    incr levels
  }
  set deepest [expr {max($deepest, $levels)}]
  incr total $levels
  incr registers
}

set out [open $report_file w]
puts $out "cells $cells"
dict for {flavor count} $shares {
  puts $out [format "%-4s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts $out "clock buffers $clock_buffers"
puts $out [format "clock levels to a register: mean %.2f, most %d (%d registers)" \
  [expr {double($total) / max(1, $registers)}] $deepest $registers]
close $out
