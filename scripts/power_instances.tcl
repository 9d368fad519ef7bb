# Per-instance power of a routed level at TT from a gate-level activity dump.
# Environment: POWER_BUILD, POWER_LEVEL, POWER_VCD, POWER_SCOPE, POWER_OUT, and optionally
# POWER_SPEF, POWER_HELD (pins the dump holds still) and POWER_MAX_UNANNOTATED (per cent of
# pins, 5 by default). With POWER_CLOCKS_ONLY set, no dump is read and only the register
# clock-pin table is written.

proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

set clocks_only [info exists ::env(POWER_CLOCKS_ONLY)]
set required {POWER_BUILD POWER_LEVEL POWER_OUT}
if {!$clocks_only} { lappend required POWER_VCD POWER_SCOPE }
foreach name $required {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set build $::env(POWER_BUILD)
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set max_unannotated 5.0
if {[info exists ::env(POWER_MAX_UNANNOTATED)]} { set max_unannotated $::env(POWER_MAX_UNANNOTATED) }
file mkdir $out

# LIBRARIES
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach pattern {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                   SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz} {
    read_liberty $platform/asap7sc7p5t_[string map [list % $flavour] $pattern]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeregfile_128x64.lib
if {$level eq "srb_top"} {
  set view $build/srb_partition/views/srb_partition_TT.lib
  if {![file exists $view]} { fail "no partition view $view" }
  read_liberty $view
}

# NETLIST AND PARASITICS
set netlist $build/$level/6_final.v
if {![file exists $netlist]} { fail "no routed netlist $netlist" }
read_verilog $netlist
link_design $level

# The sign-off's own TT extraction is read where it exists, the hand-off's otherwise.
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
} elseif {[file exists $build/signoff/$level/parasitics/TT.spef]} {
  set spef $build/signoff/$level/parasitics/TT.spef
} else {
  set spef $build/handoff/$level/${level}_TT.spef
}
if {![file exists $spef]} { fail "no TT parasitics $spef" }
puts "POWER SPEF $spef"
read_spef $spef

# CLOCKS AND PORTS
# read_vcd needs the clocks. They are propagated, so the tree's own slews reach the registers.
create_clock -name clk -period 952 [get_ports clk]
if {[llength [get_ports -quiet pclk]]} { create_clock -name pclk -period 10000 [get_ports pclk] }
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# REGISTER CLOCK PINS
# The clock pin's share is estimated as the registers' internal power with every data,
# scan and output pin held still, so that only the clock pin's own tables remain.
proc write_clock_pins {path registers scene} {
  set still {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ne "CLK"} { lappend still $pin }
    }
  }
  set_power_activity -pins $still -density 0 -duty 0
  set table [open $path w]
  puts $table "instance\tcell\tclock_pin_internal_w"
  foreach inst $registers {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                       [lindex [sta::instance_power $inst $scene] 0]] \t]
  }
  close $table
}

# Without a dump every clock pin toggles at its clock's rate, so gated registers count as
# always enabled.
if {$clocks_only} {
  set registers {}
  foreach inst [sta::network_leaf_instances] {
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { lappend registers $inst }
  }
  set_power_activity -global -density 0 -duty 0.5
  write_clock_pins $out/clock_pins.tsv $registers [sta::cmd_scene]
  puts "POWER DONE $out"
  exit 0
}

# ACTIVITY
if {![file exists $::env(POWER_VCD)]} { fail "no activity dump $::env(POWER_VCD)" }
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# MACRO OUTPUTS
# The power engine carries dumped activity only from ports and register outputs, never from a
# macro's clocked outputs (SRAM read data, the partitions' outputs at the top), so the pins they
# feed would keep none. Outputs that the dump holds at one value are disconnected, which makes
# their loads start points that take the dump's values. A held output has no switching power to
# lose, and the cut pins leave the pin count.
if {[info exists ::env(POWER_HELD)]} {
  if {![file exists $::env(POWER_HELD)]} { fail "no list of held pins $::env(POWER_HELD)" }
  set held [dict create]
  set file [open $::env(POWER_HELD)]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\t[01]$} $line -> pin]} { fail "unparsed line in $::env(POWER_HELD): $line" }
    dict set held [string map {\\ {}} $pin] 1
  }
  close $file
  set outputs 0
  set cut 0
  foreach inst [sta::network_leaf_instances] {
    if {[string match *_ASAP7_75t_* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set net [$pin net]
      if {$net eq "NULL"} continue
      incr outputs
      if {[dict exists $held [string map {\\ {}} [get_full_name $pin]]]} {
        disconnect_pin $net $pin
        incr cut
      }
    }
  }
  puts "POWER HELD $cut of $outputs connected macro outputs disconnected"
}

set scene [sta::cmd_scene]
set registers {}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins [dict create]
set pins 0
set left [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  if {[regexp {^(SDF|DFF)} $cell]} { lappend registers $inst }
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd user constant}} { puts $left [get_full_name $pin] }
  }
}
close $table
close $left

# ANNOTATION
set annotated 0
dict for {origin count} $origins {
  puts "POWER PINS $origin $count"
  if {$origin in {vcd user constant}} { incr annotated $count }
}
if {$pins == 0} { fail "no pins counted" }
set share [expr {100.0 * ($pins - $annotated) / $pins}]
puts [format "POWER UNANNOTATED %.2f %% of %d pins (at most %.1f)" $share $pins $max_unannotated]
if {$share > $max_unannotated} { fail [format "%.2f %% of the pins have no activity from the dump" $share] }

write_clock_pins $out/clock_pins.tsv $registers $scene
puts "POWER DONE $out"
