set ::clock_tree_built 1
source flow/load.tcl
source flow/figures.tcl
load_design cts.odb
set block [ord::get_db_block]
set reports $build/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# diodes at the input ports, routed with the rest
source flow/port_diodes.tcl
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_reach [expr {round($port_diode_reach * [$block getDbUnitsPerMicron])}]
lassign [port_diodes $block $diode_master $diode_reach port_diode_grt 1] port_diode_count
puts "diodes at the input ports: $port_diode_count"
global_connect
detailed_placement
check_placement -verbose

# global route
sta::redirect_string_begin
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
set congestion [sta::redirect_string_end]
puts $congestion
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $congestion -> overflow

# timing repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# the margin leaves room for the detailed router's longer wires
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/grt.antenna.rpt
check_placement -verbose

# figures
estimate_parasitics -global_routing
set file [open $reports/grt.rpt w]
puts $file "stage            grt"
puts $file [format "%-16s %d" "port diodes" $port_diode_count]
write_timing_figures $file
write_clock_figures $file
set late [write_sram_clock_figures $file $block]
write_area_figures $file $block
puts $file [format "%-16s %d" overflow $overflow]
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/grt.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt.drv.rpt
if {$overflow > 0} {
  error "global route leaves $overflow overflow"
}
if {$late} {
  error "an sram is clocked after its capture registers"
}

write_db $build/grt.odb
