source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each plain flop becomes its scan twin of the same drive and threshold. SI stays open
# until the chains are stitched by location after global placement.
set twins [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base flavor] || ![dict exists $twins $base]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) [string map {\\ {}} $name]]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CHECK
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[string match DFF* $name] && [$inst getName] ni $kept} {
    incr plain
  }
}
set report [open $build/2_2_scan.rpt w]
puts $report "swapped flops   $swapped"
puts $report "scan flops      $scan"
puts $report "plain flops     $plain"
puts $report "excluded flops  [llength $kept]"
close $report
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build/2_2_scan.odb
write_def $build/2_2_scan.def
