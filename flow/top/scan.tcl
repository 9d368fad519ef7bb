source [file dirname [info script]]/setup.tcl
read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# The reset synchronizers keep their clear flops, which have no scan twin. SI stays open until
# the chains are stitched after placement.
set twins [dict create {*}[string map {: " "} $::env(TOP_SCAN_FLOP_MAP)]]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    continue
  }
  if {![dict exists $twins $base]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(TOP_SCAN_EXCLUDE) [string map {\\ {}} $name]]} {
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
# Every flop left plain must be a reset synchronizer stage.
set scan 0
set strays {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
  } elseif {[string match $::env(TOP_SCAN_EXCLUDE) [string map {\\ {}} [$inst getName]]]} {
    lappend kept [$inst getName]
  } else {
    lappend strays [$inst getName]
  }
}
set report [open $results/2_2_scan.rpt w]
puts $report "swapped flops   $swapped"
puts $report "scan flops      $scan"
puts $report "kept flops      [llength $kept]"
puts $report "stray flops     [llength $strays]"
close $report
if {[llength $strays] > 0} {
  error "[llength $strays] flops left without scan: [lrange $strays 0 9]"
}

save_stage 2_2_scan
