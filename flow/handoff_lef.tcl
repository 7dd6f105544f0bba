read_lef $::env(TECH_LEF)
read_lef $::env(VIEW)

# pins and obstructions
set master [[ord::get_db] findMaster $::env(CELL)]
if {$master eq "NULL"} {
  error "$::env(VIEW) holds no macro $::env(CELL)"
}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set obstructions [llength [$master getObstructions]]
puts "$::env(CELL): [llength $signal_pins] signal pins, supplies $supply_pins, $obstructions obstructions"
if {![llength $signal_pins] || ![llength $supply_pins] || !$obstructions} {
  error "the abstract of $::env(CELL) lacks signal pins, supply pins or obstructions"
}

# pins against the ports of the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
if {[llength $missing] || [llength $extra]} {
  error "pins and ports differ: ports without a pin: $missing, pins without a port: $extra"
}
puts "every one of [llength $ports] signal ports of $::env(NETLIST) is a pin of the abstract"
