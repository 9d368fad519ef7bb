source [file dirname [info script]]/setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design srb_top
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# REVISION CELLS
# The revision's tie pairs are kept as synthesized, open outputs included, so that a later
# revision moves only a wire. No repair or clean-up may remove, resize or buffer them.
set_dont_touch [get_cells {u_regs.u_revision.*}]

# DIE AND ROWS
set die_width 460.0
set die_height 394.0
set spine_bottom 142.0
set spine_top 252.0
set keepout {0.0 177.0 40.0 217.0}
set site asap7sc7p5t

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# PARTITIONS
# Origins snap to the M5 pitch so that the copies' pins stay on the top's tracks. The north pair is mirrored
# about x so that every copy faces the spine.
set m5_pitch 0.048
proc on_m5_grid {microns} {
  return [expr {floor($microns / $::m5_pitch + 1e-6) * $::m5_pitch}]
}

set partition_master [[ord::get_db] findMaster srb_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set east_x [on_m5_grid [expr {$die_width - $partition_width}]]
set north_y [on_m5_grid [expr {$die_height - $partition_height}]]

set partition_places [dict create \
  u_partition0 [list 0 0 R0] \
  u_partition1 [list 0 $north_y MX] \
  u_partition2 [list $east_x 0 R0] \
  u_partition3 [list $east_x $north_y MX]]

# The die's height is no multiple of the row height, so the core stops 0.07 um short of the north edge and
# the north pair is placed through the database rather than by the macro placer, which keeps to the core.
dict for {name place} $partition_places {
  lassign $place x y orientation
  set instance [$block findInst $name]
  $instance setOrient $orientation
  $instance setLocation [to_dbu $x] [to_dbu $y]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "%s %s at (%.3f, %.3f) (%.3f, %.3f)" $name $orientation [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ROWS
# Only the spine holds rows. The channels between the columns are too narrow for taps and carry only
# slow nets, and the PLL keep-out has no rows at all, so no rails either.
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom < $spine_bottom || $top > $spine_top} {
    odb::dbRow_destroy $row
    continue
  }
  if {$top > $keepout_bottom && $bottom < $keepout_top} {
    set name [$row getName]
    set site_master [$row getSite]
    set orientation [$row getOrient]
    set site_width [$site_master getWidth]
    set start [expr {int(ceil([to_dbu $keepout_right] / double($site_width))) * $site_width}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $start [$box yMin] $orientation HORIZONTAL $sites $site_width
  }
}

# PLL KEEP-OUT
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [to_dbu $keepout_left] [to_dbu $keepout_bottom] [to_dbu $keepout_right] [to_dbu $keepout_top]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
# The spine's rails reach M8 through M3 straps, so the horizontal buses on M4 and M6 meet a via stack only
# where an M3 strap crosses an M8 strap. Over the partitions an M7 and M8 mesh at 5.4 um joins every M6
# strap of theirs to the M9 straps. M8 and M9 carry nothing else.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 5.31 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
# The stock via arrays put V6 cuts 34 nm apart, under the deck's 45 nm, so the stacks through V6 get a wider pitch.
# The stacks are kept to four rows of cuts, because a full-width stack leaves M4 and M6 pads taller
# than those layers' maximum width (M4.W.2, M6.W.2).
add_pdn_connect -grid top -layers {M3 M8} -cut_pitch {0.08 0.08} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# A partition's current enters its M6 straps at their centers in the drop analysis, so a stack straight
# from M6 to M9 left up to 25 um of thin M6 between the current and the grid (6.2% of drop). The mesh
# puts an M7 strap within 2.7 um of every point of the M6 straps. The M7 straps stay under M7's 0.64 um
# maximum width.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells srb_partition -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# SUPPLY PINS
# The block is fed from the switch's bumps on M9, so only M8 and M9 carry supply pins. pdngen also
# makes pins where the rails and the partitions' M7 straps meet the die edge, which would put supply
# pins on the south edge and below M8 in the abstract.
set supply_pin_layers {M8 M9}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in $supply_pin_layers} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
      }
    }
  }
}

# PINS
# Ingress ports 0 and 1, the clock and the core reset enter in the band north of the keep-out, ports 2 and 3
# in the band south of it. Egress leaves on the east edge within the spine. APB and test enter over the
# channel between the north partitions.
set channel_left [expr {$partition_width}]
set channel_right $east_x
set pin_bands [list \
  {clk rst_n ingress0_* ingress1_*} left $keepout_top $spine_top \
  {ingress2_* ingress3_*} left $spine_bottom $keepout_bottom \
  {egress*} right $spine_bottom $spine_top \
  {pclk presetn apb_* scan_* test_mode} top $channel_left $channel_right]
foreach {patterns side low high} $pin_bands {
  set_io_pin_constraint -region "$side:$low-$high" -pin_names $patterns
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude "left:0-${spine_bottom}" -exclude "left:${keepout_bottom}-${keepout_top}" \
  -exclude "left:${spine_top}-${die_height}" -exclude "right:0-${spine_bottom}" \
  -exclude "right:${spine_top}-${die_height}" -exclude bottom:*

# PIN SIDE CHECK
set die_right [to_dbu $die_width]
set die_north [to_dbu $die_height]
set checked 0
set misplaced 0
foreach {patterns side low high} $pin_bands {
  foreach port [get_ports $patterns] {
    set box [[$block findBTerm [get_name $port]] getBBox]
    if {[$box xMin] == 0} {
      set found left
    } elseif {[$box xMax] == $die_right} {
      set found right
    } elseif {[$box yMax] == $die_north} {
      set found top
    } else {
      set found bottom
    }
    if {$side eq "top"} {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {$found ne $side || $along < $low || $along > $high} {
      puts "misplaced pin [get_name $port]: $found edge at $along um, wanted $side $low to $high"
      incr misplaced
    }
    incr checked
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$misplaced > 0 || $checked != $ports} {
  error "pin sides: $misplaced of $checked pins misplaced, [expr {$ports - $checked}] pins without a rule"
}
puts "pin sides: all $checked pins on their edges"

set_routing_layers -signal M2-M7 -clock M2-M7

save_stage 2_floorplan
report_design_area
