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
foreach {layer adjustment} $layer_adjustments {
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
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# edits of the level
# a level's own eco.tcl changes the netlist first and names the nets that it
# changed, with any figures for the report
set rerouted {}
set figures {}
set edits $::env(LEVEL_DIR)/eco.tcl
if {[file exists $edits]} {
  source $edits
}

# slew, capacitance and timing on the extracted wires
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
global_connect
detailed_placement
check_placement -verbose

# wires of moved and new cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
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

detailed_route -output_drc $reports/$output_stage.drc.rpt -verbose 1
set round 0
while {[check_antennas] > 0 && $round < $antenna_iterations} {
  repair_antennas $antenna_diode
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
puts $file [format "%-16s %d" "drc markers" $markers]
puts $file [format "%-16s %d" "antenna nets" [ant::antenna_violation_count]]
close $file

write_db $build/$output_stage.odb
