set ::clock_tree_built 1
source flow/load.tcl
source flow/figures.tcl
set input_stage $::env(SOURCE)
set output_stage $::env(TARGET)
load_design $input_stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers
if {![info exists eco_layer_adjustments]} {
  set eco_layer_adjustments $layer_adjustments
}
foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics
foreach corner $::env(CORNERS) {
  set copy $build/${input_stage}_$corner.spef
  write_corner_parasitics $build/$input_stage.spef $copy [dict get $capacitance_scale $corner]
  read_spef -corner $corner $copy
}
sta::redirect_file_begin $reports/$output_stage.before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set locations {}
set masters {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# edits of the level
# a level's own eco.tcl changes the netlist first and names the nets that it
# changed, with any figures for the report
set rerouted {}
set figures {}
# ECO_EDITS names other edits for a stage of its own
set edits $::env(LEVEL_DIR)/eco.tcl
if {[info exists ::env(ECO_EDITS)]} {
  set edits $::env(ECO_EDITS)
}
if {[file exists $edits]} {
  source $edits
}

# slew, capacitance and timing on the extracted wires, unless ECO_REPAIR is 0
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

# diodes at the input ports
# repair can put new gates on a port's net after the routed diodes
source flow/port_diodes.tcl
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_reach [expr {round($port_diode_reach * $dbu)}]
if {![info exists port_diode_measure]} {
  set port_diode_measure origin
}
# with eco_port_diode_mark, a gate gets a diode in one round only, since the
# next would land no nearer than legalization put the first
set mark ""
if {[info exists eco_port_diode_mark]} {
  set mark $eco_port_diode_mark
}
lassign [port_diodes $block $diode_master $diode_reach port_diode_$output_stage $eco_port_diodes \
  $port_diode_measure $mark] port_diode_count uncovered_gates
puts "diodes at the input ports: $port_diode_count, gates without one: $uncovered_gates"
dict set figures "port diodes" $port_diode_count
dict set figures "bare port gates" $uncovered_gates

# diodes at the hardened blocks' pins
# the macro pin buffers and repair put new gates on the blocks' nets
set macro_diode_check [info exists eco_macro_diodes]
if {$macro_diode_check} {
  set pin_diode_reach [expr {round($eco_macro_diodes * $dbu)}]
  lassign [macro_diodes $block $diode_master $diode_reach $pin_diode_reach macro_diode_$output_stage 1 $tie_cells] \
    macro_diode_count
  puts "diodes at the hardened blocks' pins: $macro_diode_count"
  dict set figures "block diodes" $macro_diode_count
}
global_connect

# legalization
# with eco_hold_placement, cells that kept their place and master are locked,
# so that only new and resized cells move and fewer nets lose their wires
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::locations $name] && [dict get $::locations $name] eq [$inst getLocation]
    && [dict get $::masters $name] eq [[$inst getMaster] getName]}
}
set held {}
if {$eco_hold_placement} {
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![unchanged $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
  }

  # a resized cell that is itself held in place grows into its neighbours, so
  # cells in a changed cell's row within eco_hold_reach of it stay free
  set reach [expr {round($eco_hold_reach * $dbu)}]
  set free {}
  foreach inst $changed {
    set box [$inst getBBox]
    set row [$box yMin]
    if {![dict exists $rows $row]} continue
    foreach other [dict get $rows $row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach} {
        dict set free [$other getName] 1
      }
    }
  }
  dict for {row insts} $rows {
    foreach inst $insts {
      if {[dict exists $free [$inst getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "cells held in place: [llength $held] of [expr {[llength $held] + [dict size $free]}], changed [llength $changed]"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [port_diodes $block $diode_master $diode_reach port_diode_$output_stage 0 $port_diode_measure] \
  found uncovered_gates bare_gates
puts "port gates without a diode after legalization: $uncovered_gates"
dict set figures "bare port gates, legalized" $uncovered_gates
set file [open $reports/$output_stage.port_gates.txt w]
puts $file "gate net nearest_diode_um"
foreach gate $bare_gates {
  lassign $gate name net nearest
  puts $file [format "%s %s %s" $name $net [expr {$nearest eq "" ? "none" : [format %.2f [expr {$nearest / double($dbu)}]]}]]
}
close $file
if {$macro_diode_check} {
  lassign [macro_diodes $block $diode_master $diode_reach $pin_diode_reach "" 0 $tie_cells] found bare_places
  write_bare_places $reports/$output_stage.macro_pins.txt $bare_places $dbu
  puts "block pins and gates without a diode after legalization: [llength $bare_places]"
  dict set figures "bare block pins" [llength $bare_places]
}

# wires of moved, resized and new cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$eco_hold_placement} {
    if {[unchanged $inst]} continue
  } elseif {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $rerouted]"
global_route -end_incremental

# detours
# a net whose guides span much more than its pins, which repair cannot see
# until the next extraction
proc box_span {boxes} {
  set first [lindex $boxes 0]
  set x_min [$first xMin]
  set y_min [$first yMin]
  set x_max [$first xMax]
  set y_max [$first yMax]
  foreach box $boxes {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}
set detours {}
dict for {name net} $rerouted {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [$guide getBox]
  }
  if {[llength $pins] < 2 || [llength $guides] == 0} continue
  set pin_span [box_span $pins]
  set guide_span [box_span $guides]
  if {$guide_span > 2 * $pin_span + 100 * $dbu} {
    lappend detours [format "%s %.1f %.1f" $name [expr {$guide_span / double($dbu)}] [expr {$pin_span / double($dbu)}]]
  }
}
set file [open $reports/$output_stage.detours.txt w]
puts $file "net guide_span_um pin_span_um"
puts $file [join $detours \n]
close $file
puts "detoured nets: [llength $detours]"

detailed_route -output_drc $reports/$output_stage.drc.rpt -verbose 1
set round 0
while {[check_antennas] > 0 && $round < $antenna_iterations} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/$output_stage.drc.rpt -verbose 1
  incr round
}

set file [open $reports/$output_stage.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
check_antennas -report_file $reports/$output_stage.antenna.rpt
set file [open $reports/$output_stage.rpt w]
puts $file [format "%-16s %s" stage $output_stage]
dict for {name value} $figures {
  puts $file [format "%-16s %s" $name $value]
}
puts $file [format "%-16s %d" "nets rerouted" [dict size $rerouted]]
puts $file [format "%-16s %d" "detoured nets" [llength $detours]]
puts $file [format "%-16s %d" "drc markers" $markers]
puts $file [format "%-16s %d" "antenna nets" [ant::antenna_violation_count]]
close $file

write_db $build/$output_stage.odb
