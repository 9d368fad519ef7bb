source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# DIE AND ROWS
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]

# The SRAMs stand on the die edge, below the first row, where place_macro refuses them.
proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# BANK SRAMS
# One row on the south edge, in facing pairs (MY, R0) so that the pins of SRAMs 0 and 1,
# and of 2 and 3, face the lane channel between them.
set end_gap $::env(SRAM_END_GAP)
set channel $::env(SRAM_LANE_CHANNEL)
set joint $::env(SRAM_JOINT_GAP)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {gen_bank\[(\d+)\]\S*u_sram(\d+)} [string map {\\ {}} [$inst getName]] -> bank index]} {
    error "SRAM [$inst getName] has no bank and index in its name"
  }
  lappend srams [list [expr {$bank * 4 + $index}] $inst]
}
if {[llength $srams] != 8} {
  error "expected 8 bank SRAMs, found [llength $srams]"
}

set sram_width [expr {[[[lindex $srams 0 1] getMaster] getWidth] / double($dbu)}]
set pair_pitch [expr {2 * $sram_width + $channel + $joint}]
foreach entry [lsort -integer -index 0 $srams] {
  lassign $entry slot inst
  set pair [expr {$slot / 2}]
  set member [expr {$slot % 2}]
  set x [expr {$end_gap + $pair * $pair_pitch + $member * ($sram_width + $channel)}]
  set orient [expr {$member == 0 ? "MY" : "R0"}]
  place_at $inst $x 0 $orient
}

# COUNT TABLE
# Flipped so that its pins face east, into the band.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend tables $inst
  }
}
if {[llength $tables] != 1} {
  error "expected one count table, found [llength $tables]"
}
place_at [lindex $tables 0] {*}$::env(TABLE_ORIGIN) MY

# TAPS AND ENDCAPS
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3

# The core straps inside the count table's halo are dropped, which left the rows east of it fed
# from a strap 4 um away, under the table's clock buffers. One more pair stands just outside the halo,
# 0.3 um clear of it, because pdngen cuts a strap that comes within spacing of a halo (at 0.1 um the
# VSS strap was lost beside the table).
set table_box [[lindex $tables 0] getBBox]
set table_strap [expr {0.048 * ceil(([$table_box xMax] / double($dbu) + $::env(MACRO_ROW_HALO) + 0.3) / 0.048)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset $table_strap \
  -number_of_straps 1

# The M6 straps of each net are placed symmetric about the horizontal center line, so that
# the mirrored (MX) copies meet the same M7 straps at the top. VSS sits half a pitch from VDD.
set m6_width 0.288
set m6_pitch $::env(M6_STRAP_PITCH)
set core_height [expr {[lindex $::env(CORE_AREA) 3] - [lindex $::env(CORE_AREA) 1]}]
set m6_count [expr {int(($core_height - $m6_width) / $m6_pitch)}]
set vdd_offset [expr {($core_height - $m6_count * $m6_pitch) / 2.0}]
set vss_offset [expr {$vdd_offset + $m6_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -nets VDD -width $m6_width -pitch $m6_pitch -offset $vdd_offset
add_pdn_stripe -grid core -layer M6 -nets VSS -width $m6_width -pitch $m6_pitch -offset $vss_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps across the M4 supply stripes of every SRAM
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $::env(MACRO_ROW_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The count table is only 8.36 um wide, so the SRAM pitch leaves two strap pairs on it and its
# current crosses up to 3 um of a thin M4 stripe (0.66% drop at sign-off). It gets dense straps.
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $::env(MACRO_ROW_HALO)]
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TABLE_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen

# PINS
# Every port sits on the north (spine) edge, on M5 tracks that the supply straps leave free.
set pin_layer $::env(PIN_LAYER)
set pin_depth $::env(PIN_DEPTH)
set tech_layer [[ord::get_db_tech] findLayer $pin_layer]
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tech_layer && [$box yMax] >= [$die yMax] - ($pin_depth + 1.0) * $dbu} {
        lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}

proc free_tracks {x0 x1} {
  global blocked
  set clearance 0.1
  set tracks {}
  for {set x [expr {0.012 + 0.048 * ceil(($x0 - 0.012) / 0.048)}]} {$x <= $x1} {set x [expr {$x + 0.048}]} {
    set free 1
    foreach span $blocked {
      if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [format %.3f $x]
    }
  }
  return $tracks
}

proc bits {base} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend names [list $index $name]
    }
  }
  if {$names eq {}} {
    error "no port $base"
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

proc place_pin_row {bases x0 x1} {
  global pin_layer pin_depth die_top
  set ports {}
  foreach base $bases {
    lappend ports {*}[bits $base]
  }
  set tracks [free_tracks $x0 $x1]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on [llength $tracks] free tracks between $x0 and $x1"
  }
  set step [expr {$count > 1 ? ([llength $tracks] - 1) / double($count - 1) : 0}]
  set y [expr {$die_top - $pin_depth / 2.0}]
  set i 0
  foreach port $ports {
    set x [lindex $tracks [expr {int(round($i * $step))}]]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_depth]
    incr i
  }
}

lassign $::env(INGRESS_SPAN) ingress_west ingress_east
lassign $::env(MIDDLE_SPAN) middle_west middle_east
lassign $::env(EGRESS_SPAN) egress_west egress_east
set middle [expr {($middle_west + $middle_east) / 2.0}]

place_pin_row {in_valid in_header credit_return in_data} $ingress_west $ingress_east
place_pin_row {rst_n test_mode scan_en scan_in} $middle_west [expr {$middle - 0.5}]
place_pin_row {clk} [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_pin_row {scan_out event_complete event_error} [expr {$middle + 0.5}] $middle_east
place_pin_row {select_valid select_port done_valid out_valid out_port out_cell out_data} $egress_west $egress_east

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# REPORTS
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $build/2_1_floorplan.rpt w]
puts $report [format "core area        %10.1f um2" $core_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "utilization      %10.1f %%" [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
puts $report [format "target           %10.1f %%" $::env(CORE_UTILIZATION)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN_NAME).lef
