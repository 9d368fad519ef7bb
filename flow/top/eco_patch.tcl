source [file dirname [info script]]/setup.tcl
read_db $::env(TOP_ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# PATCH
set cells {}
set registers {}
set drives {}
set ties {}
set file [open $::env(TOP_ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name type output
      set inputs {}
      foreach pair [lrange $fields 4 end] {
        regexp {^([^=]+)=(.+)$} $pair -> pin source
        lappend inputs $pin $source
      }
      lappend cells [list $name $type $output $inputs]
    }
    register {
      lassign $fields - name reason data
      regexp {^D=(.+)$} $data -> source
      lappend registers [list $name $reason $source]
    }
    tie {
      lappend ties [lrange $fields 1 2]
    }
    drive {
      lassign $fields - pin source
      lappend drives [list $pin $source]
    }
    default {
      error "patch: unparsed line: $line"
    }
  }
}
close $file
puts "patch: [llength $cells] cells, [llength $registers] new registers, [llength $drives] pins driven anew"

# BASE SIGNALS
proc base_pin {source} {
  set block [ord::get_db_block]
  if {[string match port:* $source]} {
    set bterm [$block findBTerm [string range $source 5 end]]
    if {$bterm eq "NULL"} {
      error "patch: no port [string range $source 5 end]"
    }
    return $bterm
  }
  set split [string last / $source]
  set inst [$block findInst [string range $source 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "patch: no instance for $source in the base"
  }
  set iterm [$inst findITerm [string range $source [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "patch: no pin for $source in the base"
  }
  return $iterm
}

proc pin_location {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$pin getAvgXY] 1 2]
}

# SPARES
# A spare is free while its output drives nothing. A spare flop is free while its data input
# hangs on a tie cell, and only one on the ungated clock tree can take a new register.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(TOP_ECO_SPARE_PATTERN) [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict lappend spares $master $inst
}

# BLOCKED PINS
# The base was routed while spare outputs drove nothing, so its M2 wires may run over them. A spare
# with a signal pin under other nets' M2 wires on every track is passed over, since the router
# finds no access point there.
set spare_pins {}
foreach inst [concat {*}[dict values $spares]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend spare_pins [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set buckets [dict create]
set bucket_size [expr {2 * $micron}]
foreach pin $spare_pins {
  lassign $pin inst x0 y0 x1 y1
  dict lappend buckets "[expr {$x0 / $bucket_size}],[expr {$y0 / $bucket_size}]" $pin
}
set blocked [dict create]
set covers [dict create]
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set sx0 [$shape xMin]
    set sy0 [$shape yMin]
    set sx1 [$shape xMax]
    set sy1 [$shape yMax]
    for {set bx [expr {$sx0 / $bucket_size - 1}]} {$bx <= $sx1 / $bucket_size} {incr bx} {
      for {set by [expr {$sy0 / $bucket_size - 1}]} {$by <= $sy1 / $bucket_size} {incr by} {
        if {![dict exists $buckets "$bx,$by"]} {
          continue
        }
        foreach pin [dict get $buckets "$bx,$by"] {
          lassign $pin inst x0 y0 x1 y1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            dict lappend covers $pin [list [expr {max($sy0, $y0)}] [expr {min($sy1, $y1)}]]
          }
        }
      }
    }
  }
}
set pitch [[[$db getTech] findLayer M2] getPitch]
dict for {pin spans} $covers {
  lassign $pin inst x0 y0 x1 y1
  set tracks [expr {max(1, int(round(double($y1 - $y0) / $pitch)))}]
  set taken [llength [lsort -unique [lmap span $spans {lindex $span 0}]]]
  if {$taken >= $tracks} {
    dict set blocked $inst 1
  }
}
puts "spares with a signal pin under other nets' M2 wires on every track: [dict size $blocked]"

proc is_free {inst} {
  if {[dict exists $::blocked $inst]} {
    return 0
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      return 1
    }
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc on_free_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $::env(TOP_ECO_CLOCK_PORT)}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set used {}
proc nearest_spare {type x y} {
  global spares used
  if {![dict exists $spares $type]} {
    error "patch: no spare of type $type"
  }
  set best NULL
  set best_distance 0
  foreach inst [dict get $spares $type] {
    if {[lsearch -exact $used $inst] >= 0 || ![is_free $inst]} {
      continue
    }
    if {[string match SDF* $type] && ![on_free_clock $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "patch: no free spare of type $type"
  }
  lappend used $best
  return [list $best $best_distance]
}

# PLACES
set new_registers {}
set sinks [dict create]
foreach register $registers {
  lappend new_registers [lindex $register 0]
}
foreach drive $drives {
  lassign $drive pin source
  dict lappend sinks $source [pin_location [base_pin $pin]]
}
proc owner {source} {
  return [string range $source 0 [expr {[string last / $source] - 1}]]
}
set base_points [dict create]
set all_points {}
foreach cell $cells {
  lassign $cell name type output inputs
  set points {}
  foreach {pin source} $inputs {
    if {([string match */* $source] || [string match port:* $source]) && [owner $source] ni $new_registers} {
      lappend points [pin_location [base_pin $source]]
    }
  }
  if {[dict exists $sinks $name]} {
    lappend points {*}[dict get $sinks $name]
  }
  dict set base_points $name $points
  lappend all_points {*}$points
}
proc mean {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}
set middle [mean $all_points]

# STAND-INS
# A function can take a spare of another type whose extra inputs are tied in metal to its own
# group's tie cells. Each entry names the spare type, the spare pins for the function's inputs in
# order (a list joins pins) and the pins tied high or low.
set stand_ins {
  NAND2x1 {{NAND2x1 {A B} {}} {OAI22x1 {A1 B1} {A2 low B2 low}} {AOI22x1 {A1 A2} {B1 low B2 low}}}
  NOR2x1  {{NOR2x1 {A B} {}} {AOI22x1 {A1 B1} {A2 high B2 high}} {OAI22x1 {A1 A2} {B1 high B2 high}}}
  INVx1   {{INVx1 {A} {}} {XOR2x1 {A} {B high}} {NAND2x1 {{A B}} {}} {NOR2x1 {{A B}} {}}}
  OAI22x1 {{OAI22x1 {A1 A2 B1 B2} {}}}
  AOI22x1 {{AOI22x1 {A1 A2 B1 B2} {}}}
  BUFx2   {{BUFx2 {A} {}}}
}
# A stand-in counts 2 um farther than a native spare, so that ties are added only where they save wire.
set stand_in_penalty [expr {2 * $micron}]

proc short_type {master} {
  return [lindex [split $master _] 0]
}
proc function_of {type} {
  set function [short_type $type]
  if {![dict exists $::stand_ins $function]} {
    error "patch: no spare can stand in for $type"
  }
  return $function
}
proc masters_of {function} {
  return [lmap option [dict get $::stand_ins $function] {lindex $option 0}]
}

# Hall's condition on the counts: every set of functions must find at least as many spares
# among the types that can stand in for them.
proc feasible {demand supply} {
  set kinds [dict keys $demand]
  set count [llength $kinds]
  for {set mask 1} {$mask < (1 << $count)} {incr mask} {
    set need 0
    set masters {}
    for {set index 0} {$index < $count} {incr index} {
      if {$mask & (1 << $index)} {
        set kind [lindex $kinds $index]
        incr need [dict get $demand $kind]
        lappend masters {*}[masters_of $kind]
      }
    }
    set have 0
    foreach master [lsort -unique $masters] {
      if {[dict exists $supply $master]} {
        incr have [dict get $supply $master]
      }
    }
    if {$have < $need} {
      return 0
    }
  }
  return 1
}

# GROUPS
set group_members [dict create]
foreach inst [concat {*}[dict values $spares]] {
  if {[regexp {^(.*)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
    dict lappend group_members $group $inst
  }
}
proc group_of {inst} {
  regexp {^(.*)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group
  return $group
}
proc tie_net {inst level} {
  set prefix [expr {$level eq "high" ? "TIEHI" : "TIELO"}]
  foreach member [dict get $::group_members [group_of $inst]] {
    if {[string match $prefix* [[$member getMaster] getName]]} {
      foreach iterm [$member getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "patch: no tie $level net in group [group_of $inst]"
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ASSIGNMENT
set report [open $::env(TOP_ECO_RESULTS)/6_1_patch.rpt w]
set spare_of [dict create]
set option_of [dict create]
set lines {}
foreach name $new_registers {
  lassign [nearest_spare $::env(TOP_ECO_SPARE_FLOP) {*}$middle] inst distance
  dict set spare_of $name $inst
  lappend lines [format "%-40s %-10s %-22s %-10s %8.2f" $name SDFH [$inst getName] SDFH \
    [expr {double($distance) / $micron}]]
}

# The patch goes to the fewest groups nearest the middle of the cone that can hold all of it,
# so that its own wires stay inside one cluster.
set demand [dict create]
foreach cell $cells {
  dict incr demand [function_of [lindex $cell 1]]
}
set ranked {}
dict for {group members} $group_members {
  set points [lmap inst $members {$inst getLocation}]
  lappend ranked [list $group [distance [mean $points] $middle]]
}
set cluster {}
set supply [dict create]
foreach entry [lsort -integer -index 1 $ranked] {
  lassign $entry group
  lappend cluster $group
  foreach inst [dict get $group_members $group] {
    if {$inst ni $used && [is_free $inst]} {
      dict incr supply [short_type [[$inst getMaster] getName]]
    }
  }
  if {[feasible $demand $supply]} {
    break
  }
}
if {![feasible $demand $supply]} {
  error "patch: the spares cannot hold the patch"
}
puts $report "cluster: [llength $cluster] groups ([join $cluster {, }]), middle of the cone at\
  [format {%.2f %.2f} {*}[lmap value $middle {expr {double($value) / $micron}}]] um"
set free {}
foreach group $cluster {
  foreach inst [dict get $group_members $group] {
    if {$inst ni $used && [is_free $inst]} {
      lappend free $inst
    }
  }
}

# Cells are taken in order from the cone's inputs. Each goes to the free spare of the cluster
# nearest to the mean of the base pins it touches and the spares chosen for its inputs, as long
# as the cells still waiting can be held by the spares left.
set waiting $cells
while {[llength $waiting]} {
  set next {}
  set progress 0
  foreach cell $waiting {
    lassign $cell name type output inputs
    set points [dict get $base_points $name]
    set ready 1
    foreach {pin source} $inputs {
      if {[string match eco_* $source]} {
        if {![dict exists $spare_of $source]} {
          set ready 0
        } else {
          lappend points [[dict get $spare_of $source] getLocation]
        }
      }
    }
    if {!$ready} {
      lappend next $cell
      continue
    }
    if {[llength $points] == 0} {
      lappend points $middle
    }
    set target [mean $points]
    set function [function_of $type]
    set candidates {}
    foreach inst $free {
      set master [short_type [[$inst getMaster] getName]]
      foreach option [dict get $stand_ins $function] {
        if {[lindex $option 0] eq $master} {
          set cost [distance [$inst getLocation] $target]
          if {$master ne $function} {
            incr cost $stand_in_penalty
          }
          lappend candidates [list $cost $inst $option]
        }
      }
    }
    set chosen {}
    dict incr demand $function -1
    if {[dict get $demand $function] == 0} {
      dict unset demand $function
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost inst option
      set master [lindex $option 0]
      dict incr supply $master -1
      if {[feasible $demand $supply]} {
        set chosen $candidate
        break
      }
      dict incr supply $master
    }
    if {$chosen eq {}} {
      error "patch: no spare left for $name"
    }
    lassign $chosen cost inst option
    set free [lsearch -all -inline -exact -not $free $inst]
    lappend used $inst
    dict set spare_of $name $inst
    dict set option_of $name $option
    lappend lines [format "%-40s %-10s %-22s %-10s %8.2f" $name $function [$inst getName] [lindex $option 0] \
      [expr {double([distance [$inst getLocation] $target]) / $micron}]]
    set progress 1
  }
  if {!$progress} {
    error "patch: the cells form a loop"
  }
  set waiting $next
}
puts $report [format "\n%-40s %-10s %-22s %-10s %s" "patch cell" function spare "spare type" "distance from its target (um)"]
puts $report [join $lines "\n"]

# CONNECTIONS
# Every net whose pins change is listed for routing: new nets, nets that gain a load and keep
# their wires, and nets that lose a pin, whose wires are taken off.
set changed [dict create]
set added [dict create]
set removed [dict create]
proc note_net {net kind} {
  global changed
  set name [$net getName]
  if {![dict exists $changed $name] || $kind eq "lost"} {
    dict set changed $name $kind
  }
}

proc signal_net {source} {
  global spare_of block
  if {[dict exists $spare_of $source]} {
    set inst [dict get $spare_of $source]
    set iterm [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_$source]
      $inst setDoNotTouch 0
      $iterm connect $net
      note_net $net new
    }
    return $net
  }
  set split [string last / $source]
  set owner [string range $source 0 [expr {$split - 1}]]
  if {[dict exists $spare_of $owner]} {
    set inst [dict get $spare_of $owner]
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block eco_[$inst getName]]
      note_net [$iterm getNet] new
    }
    return [$iterm getNet]
  }
  set pin [base_pin $source]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "patch: $source drives no net"
  }
  return $net
}

# A used spare is ordinary logic from here on, so its dont_touch is cleared.
proc move_pin {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old lost
    set box [$iterm getBBox]
    dict lappend ::removed [$old getName] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net gained
  dict lappend ::added [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach cell $cells {
  lassign $cell name type output inputs
  signal_net $name
}
foreach cell $cells {
  lassign $cell name type output inputs
  set inst [dict get $spare_of $name]
  lassign [dict get $option_of $name] master pins tied
  set native [lindex [dict get $stand_ins [function_of $type]] 0 1]
  foreach {pin source} $inputs {
    set index [lsearch -exact $native $pin]
    if {$index < 0} {
      error "patch: $type has no input $pin"
    }
    foreach spare_pin [lindex $pins $index] {
      move_pin [$inst findITerm $spare_pin] [signal_net $source]
    }
  }
  foreach {spare_pin level} $tied {
    set net [tie_net $inst $level]
    if {[[$inst findITerm $spare_pin] getNet] ne $net} {
      move_pin [$inst findITerm $spare_pin] $net
    }
  }
}
# The spare flop takes the new register's name, because sign-off pairs registers by name.
foreach register $registers {
  lassign $register name reason source
  set inst [dict get $spare_of $name]
  move_pin [$inst findITerm D] [signal_net $source]
  puts $report "new register $name on [$inst getName]"
  $inst rename $name
}
foreach drive $drives {
  lassign $drive pin source
  move_pin [base_pin $pin] [signal_net $source]
}

# TIE MOVES
foreach tie $ties {
  lassign $tie old moved
  set old_inst [$block findInst $old]
  set moved_inst [$block findInst $moved]
  if {$old_inst eq "NULL" || $moved_inst eq "NULL"} {
    error "patch: no tie cell $old or $moved in the base"
  }
  set old_pin [lindex [lmap iterm [$old_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set moved_pin [lindex [lmap iterm [$moved_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$moved_pin getNet] eq "NULL"} {
    $moved_inst setDoNotTouch 0
    $moved_pin connect [odb::dbNet_create $block eco_$moved]
    $moved_inst setDoNotTouch 1
    note_net [$moved_pin getNet] new
  }
  set loads [lmap iterm [[$old_pin getNet] getITerms] {expr {$iterm eq $old_pin ? [continue] : $iterm}}]
  foreach iterm $loads {
    set dont_touch [[$iterm getInst] isDoNotTouch]
    move_pin $iterm [$moved_pin getNet]
    [$iterm getInst] setDoNotTouch $dont_touch
  }
  puts $report "tie move: [llength $loads] loads from $old to $moved"
}

# NET LIST
# A net whose wires lie on M1 to M4 alone loses them and is routed anew. The others keep theirs:
# where they lost a pin only the wiring at that pin goes, in the splice, and where they gained one
# a branch is added, so that no wire on the held layers is touched.
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
dict for {name kind} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set held 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $::env(TOP_ECO_HELD_LAYERS)} {
      set held 1
      break
    }
  }
  if {$held} {
    puts "patch: net $name keeps its wires, which reach the held layers"
  } else {
    odb::dbWire_destroy $wire
    dict set changed $name rerouted
  }
}

set listing [open $::env(TOP_ECO_RESULTS)/6_1_patch_nets.txt w]
dict for {name kind} $changed {
  set pins {}
  if {[dict exists $added $name]} {
    lappend pins {*}[lmap pin [dict get $added $name] {string cat + $pin}]
  }
  if {[dict exists $removed $name]} {
    lappend pins {*}[lmap pin [dict get $removed $name] {string cat - $pin}]
  }
  puts $listing [concat [list $name $kind] $pins]
}
close $listing
set counts [dict create new 0 gained 0 lost 0 rerouted 0]
dict for {name kind} $changed {
  dict incr counts $kind
}
puts $report "\nnets: [dict size $changed] ([dict get $counts new] new, [dict get $counts rerouted] routed anew,\
  [dict get $counts gained] gaining a pin on wires that reach the held layers, [dict get $counts lost] losing one)"
close $report

write_db $::env(TOP_ECO_RESULTS)/6_1_patch.odb
write_def $::env(TOP_ECO_RESULTS)/6_1_patch.def
