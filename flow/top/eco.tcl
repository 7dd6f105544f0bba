source $::env(LEVEL_DIR)/clock.tcl
source $::env(LEVEL_DIR)/macro_pins.tcl

# clock fanout
# The builder can leave a branch buffer driving more than the fanout limit.
# Its loads are split by position over new buffers of the same kind, one
# level for all of them, so that the branch stays balanced.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_max_fanout || [[$driver getMaster] findMTerm A] eq "NULL"} continue
  set loads [lsort -integer -index 0 [lmap load $loads {
    lassign $load found iterm
    list [lindex [$iterm getAvgXY] 1] $iterm
  }]]
  set groups [expr {int(ceil([llength $loads] / double($clock_max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$net getName]_split_$group
    set buffer [odb::dbInst_create $block [$driver getMaster] [string map {[ _ ] _ \\ {}} $name]_buffer]
    set out [odb::dbNet_create $block [string map {[ _ ] _ \\ {}} $name]]
    $out setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px / [llength $members]}]
      set y [expr {$y + $py / [llength $members]}]
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
  }
  incr split
}
puts "clock nets split at the fanout limit: $split"
dict set figures "clock splits" $split

# partition branches on the extracted wires
# The clock tree stage centred each partition's registers on the mean of the
# top's registers with placement wires. Where the routed partition branch now
# lies more than half a delay buffer late, its last delay buffer is removed.
lassign [partition_insertion slow] inner_min inner_max
foreach inst [$block getInsts] {
  if {![regexp {^u_gate_detector(\d)\.} [$inst getName] -> index]} continue
  set clock_pin [$inst findITerm CLK]
  while 1 {
    lassign [::clock_arrival::measure clk_core] name pins means
    set target [expr {1e9 * [dict get $means slow]}]
    set middle [expr {[clock_arrival u_detector$index/clk_core slow] + ($inner_min + $inner_max) / 2}]
    set driver {}
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$middle <= $target + $partition_delay_step / 2 || ![string match partition_delay_buffer_* [$driver getName]]} break
    set in [[$driver findITerm A] getNet]
    set out [[$driver findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    dict set rerouted [$in getName] $in
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $out
    puts [format "u_detector%d: delay buffer removed, middle of its registers %.3f ns against a mean of %.3f ns" $index $middle $target]
  }
}

# macro pins
set buffered [buffer_macro_pins $block $macro_pin_slew]
puts "macro pins with a buffer of their own: $buffered"
dict set figures "macro pins" $buffered

# weak drivers
# Repair sizes and buffers a net from its own wire estimate, which in these
# rounds is the wire-load model (EST-0027), while the slews come from
# extraction. A driver that is already the largest cell of its kind therefore
# keeps the slew of a long wire, as a sg13g2_nor2_2 did at 1.0 ns on 300 um of
# APB logic. Such a driver over the repair target gets a buffer beside it that
# drives the net.
source $::env(LEVEL_DIR)/drivers_common.tcl
set slew_target [expr {$weak_driver_limit * (1.0 - $eco_slew_margin / 100.0)}]
set weak_drivers 0
foreach net [$block getNets] {
  set driver [cell_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
  if {[get_property $pin slew_max] <= $slew_target || [llength [larger_sizes [$inst getMaster]]] > 0} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $weak_driver_buffer -net [sta::find_net [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name weak_driver_buffer_${output_stage}_$weak_drivers -net_name weak_driver_${output_stage}_$weak_drivers
  puts [format "weak driver %s (%s) at %.3f ns on %s" [$inst getName] [[$inst getMaster] getName] \
    [get_property $pin slew_max] [$net getName]]
  incr weak_drivers
}
puts "weak drivers buffered: $weak_drivers"
dict set figures "weak drivers" $weak_drivers
