set platform $::env(PLATFORM_DIR)
set report_path $::env(BUS_REPORT)

foreach name {BUS_DB BUS_SPEF TOP_SDC} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}

# DESIGN
foreach lib $::env(TOP_LIBS_SS) {
  read_liberty $lib
}
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUS_SPEF)

set block [ord::get_db_block]

# SEGMENTS
# Each segment runs from its launch registers or pins to its capture registers or pins. The budget
# is what the plan gives the segment: one core cycle less the setup uncertainty between registers
# of the top, and the partition's port budget on a wire to or from its pins.
set period 952
set uncertainty 30
set cycle [expr {$period - $uncertainty}]
set partition_input 520
set partition_output 500

set segments {}
proc segment {name from to budget} {
  lappend ::segments [list $name $from $to $budget]
}

# An end is {ports REGEXP}, {registers REGEXP} on cell names, or {pins PATTERN}.
proc objects {end} {
  lassign $end kind pattern
  switch $kind {
    ports {set found [get_ports -quiet -regexp $pattern]}
    registers {set found [get_cells -quiet -regexp $pattern]}
    pins {set found [get_pins -quiet $pattern]}
  }
  if {[llength $found] == 0} {
    error "no $kind match $pattern"
  }
  return $found
}

proc start_points {end} {
  set found [objects $end]
  if {[lindex $end 0] eq "registers"} {
    return [get_pins -of_objects $found -filter "is_clock == 1"]
  }
  return $found
}

proc end_points {end} {
  set found [objects $end]
  if {[lindex $end 0] eq "registers"} {
    return [get_pins -of_objects $found -filter "direction == input && is_clock == 0"]
  }
  return $found
}

segment "ingress pins to port registers" {ports {ingress[0-3]_(valid|header.*|data.*)}} \
  {registers {g_ingress.*u_ingress_port.*}} [expr {$cycle - 330}]
segment "port registers to crossbar" {registers {g_ingress.*u_ingress_port.*}} \
  {registers {u_ingress_xbar\.out_.*}} $cycle
for {set p 0} {$p < 4} {incr p} {
  set station "g_station\\W+$p\\W+u_"
  segment "crossbar to station $p" {registers {u_ingress_xbar\.out_.*}} [list registers ${station}in_.*] $cycle
  segment "station $p to partition $p" [list registers ${station}in_.*] [list pins u_partition$p/in_*] \
    $partition_input
  segment "partition $p to station $p" [list pins u_partition$p/out_*] [list registers ${station}out_.*] \
    $partition_output
  segment "station $p to egress FIFOs" [list registers ${station}out_.*] \
    {registers {g_egress.*u_egress_port\.entry_.*}} $cycle
  segment "select to station $p" {registers {u_egress_xbar\.select_.*}} [list registers ${station}select_.*] \
    $cycle
  segment "station $p select to partition $p" [list registers ${station}select_.*] \
    [list pins u_partition$p/select_*] $partition_input
  segment "partition $p credit to station $p" [list pins u_partition$p/credit_return*] \
    [list registers ${station}credit.*] $partition_output
  segment "station $p credit to crossbar" [list registers ${station}credit.*] {registers {u_ingress_xbar\..*}} \
    $cycle
  segment "partition $p done to station $p" [list pins u_partition$p/done_valid*] \
    [list registers ${station}done.*] $partition_output
  segment "station $p done to egress crossbar" [list registers ${station}done.*] \
    {registers {u_egress_xbar\..*}} $cycle
}
segment "egress registers to pins" {registers {g_egress.*u_egress_port\.(egress|request).*}} \
  {ports {egress[0-3]_(valid|cell.*|data.*|request)}} [expr {$cycle - 430}]
segment "APB pins to bridge" {ports {apb_(paddr.*|psel|penable|pwrite|pwdata.*)}} \
  {registers {u_apb_bridge\..*}} [expr {10000 - $uncertainty - 4000}]
segment "core reset to partitions" {registers {u_reset_core\..*}} {pins u_partition*/rst_n} $cycle
segment "scan hops between partitions" {pins u_partition*/scan_out*} {pins u_partition*/scan_in*} $cycle

# WORST PATHS OF A SEGMENT
# A path's delay counts from the launch clock's arrival at a register, or from the data's arrival
# at a port or partition pin, to the data's arrival at the endpoint. The segment gives the longest
# delay and the least slack among its worst paths, one an endpoint.
proc worst_path {from to} {
  with_output_to_variable text {
    report_checks -path_delay max -from [start_points $from] -to [end_points $to] -format full -digits 1 \
      -group_path_count 64 -endpoint_path_count 1
  }
  lassign $from kind pattern
  set longest ""
  set least ""
  foreach path [lrange [split [string map {Startpoint: "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {([-\d.]+)\s+data arrival time} $path -> arrival] || ![regexp {([-\d.]+)\s+slack} $path -> slack]} {
      continue
    }
    set launch ""
    foreach line [split $path \n] {
      if {![regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+(.*)$} $line -> delay time what]} {
        continue
      }
      if {($kind eq "registers" && [regexp {clock network delay} $what]) ||
          ($kind eq "ports" && [regexp {input external delay} $what]) ||
          ($kind eq "pins" && [regexp {u_partition\d/(?!clk)\S+ \(srb_partition\)} $what])} {
        set launch $time
        break
      }
    }
    if {$launch eq ""} {
      error "no launch found on a path from $from"
    }
    set delay [expr {$arrival - $launch}]
    if {$longest eq "" || $delay > $longest} {
      set longest $delay
    }
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$longest eq ""} {
    error "no path found from $from to $to"
  }
  return [list $longest $least]
}

# REPEATERS
# Buffers and inverters on the wires that lead from the segment's startpoints straight to its
# endpoints, each counted once.
proc net_of {kind name} {
  global block
  if {$kind eq "ports"} {
    return [list [[$block findBTerm $name] getNet]]
  }
  if {$kind eq "pins"} {
    set split [string last / $name]
    set instance [$block findInst [string range $name 0 [expr {$split - 1}]]]
    return [list [[$instance findITerm [string range $name [expr {$split + 1}] end]] getNet]]
  }
  set nets {}
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isOutputSignal]} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc repeaters {from to} {
  set targets [dict create]
  foreach object [objects $to] {
    dict set targets [string map {\\ {}} [get_full_name $object]] 1
  }
  set to_kind [lindex $to 0]
  set work {}
  foreach object [objects $from] {
    foreach net [net_of [lindex $from 0] [get_full_name $object]] {
      lappend work [list $net {}]
    }
  }
  set seen [dict create]
  set visited [dict create]
  while {[llength $work]} {
    lassign [lindex $work end] net chain
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {$to_kind eq "ports"} {
      foreach bterm [$net getBTerms] {
        if {[dict exists $targets [string map {\\ {}} [$bterm getName]]]} {
          foreach name $chain {
            dict set seen $name 1
          }
        }
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set instance [$term getInst]
      set name [string map {\\ {}} [$instance getName]]
      if {[regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]} {
        lappend work [list [[$instance findITerm Y] getNet] [concat $chain [list $name]]]
      } elseif {($to_kind eq "registers" && [dict exists $targets $name]) ||
                ($to_kind eq "pins" && [dict exists $targets $name/[[$term getMTerm] getName]])} {
        foreach repeater $chain {
          dict set seen $repeater 1
        }
      }
    }
  }
  return [dict size $seen]
}

# REPORT
# A segment fails when its delay passes its budget or its slack is negative. BUS_BUDGET_SCALE
# shrinks every budget for a stricter look.
set scale [expr {[info exists ::env(BUS_BUDGET_SCALE)] ? $::env(BUS_BUDGET_SCALE) : 1.0}]
set report [open $report_path w]
puts $report [format "%-40s %9s %9s %9s %9s" segment budget_ps delay_ps slack_ps repeaters]
set failures {}
foreach entry $segments {
  lassign $entry name from to budget
  set budget [expr {$budget * $scale}]
  lassign [worst_path $from $to] delay slack
  puts $report [format "%-40s %9.0f %9.1f %9.1f %9d" $name $budget $delay $slack [repeaters $from $to]]
  if {$delay > $budget || $slack < 0} {
    lappend failures $name
  }
}
close $report
if {[llength $failures]} {
  error "[llength $failures] segments over budget: [join $failures {, }]"
}
