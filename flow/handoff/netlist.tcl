set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# PHYSICAL NETLIST
write_verilog $out/$name.v

# LOGIC NETLIST
# Fill, taps and decap have supply pins only, so they are found by their pins. Tie cells drive a
# constant and stay.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $out/${name}_logic.v
