# drivers over the slew target on the extracted wires
# The edits of the last stage on the routed top (flow/eco.tcl with
# ECO_EDITS naming this file and ECO_REPAIR=0). Repair in the rounds sizes
# and buffers from the wire-load model (EST-0027), so a repeater that it adds
# in the last round can drive a long routed wire that it did not see. On the
# extracted wires of the last round, every driver whose
# worst pin on its net is over the repair target gets the next larger size of
# its kind until it is under it, the wire being the same. A driver that is
# already the largest gets a buffer beside it, as the rounds do (eco.tcl),
# unless it is a buffer itself.
source $::env(LEVEL_DIR)/drivers_common.tcl

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set slew_target [expr {$weak_driver_limit * (1.0 - $eco_slew_margin / 100.0)}]
set resized 0
set buffered 0
foreach net [$block getNets] {
  set driver [cell_driver $net]
  if {$driver eq ""} continue
  set before [net_slew $net]
  if {$before <= $slew_target} continue
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  set after $before
  foreach size [larger_sizes [$inst getMaster]] {
    replace_cell [sta::find_instance [$inst getName]] $size
    set after [net_slew $net]
    if {$after <= $slew_target} break
  }
  if {[[$inst getMaster] getName] ne $from} {
    puts [format "driver %s (%s) at %.3f ns on %s: %s at %.3f ns" [$inst getName] $from $before \
      [$net getName] [[$inst getMaster] getName] $after]
    incr resized
  }
  # a buffer beside a buffer of the largest size would only add a stage
  if {$after > $slew_target && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $weak_driver_buffer -net [sta::find_net [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name weak_driver_buffer_${output_stage}_$buffered -net_name weak_driver_${output_stage}_$buffered
    puts [format "driver %s (%s) still at %.3f ns on %s: buffered" [$inst getName] \
      [[$inst getMaster] getName] $after [$net getName]]
    incr buffered
  }
}
puts "drivers resized: $resized, buffered: $buffered"
dict set figures "drivers resized" $resized
dict set figures "drivers buffered" $buffered
