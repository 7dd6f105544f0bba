set ::clock_tree_built 1
source flow/load.tcl
source flow/figures.tcl
source $::env(LEVEL_DIR)/clock.tcl
source $::env(LEVEL_DIR)/macro_pins.tcl
load_design cts.odb
set block [ord::get_db_block]
set reports $build/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# diodes at the hardened blocks' pins
# The abstracts of the partitions and SRAMs state no metal inside them, so a
# net across a block's edge can break the antenna rule in the GDS while
# check_antennas passes. A diode goes beside each input of a partition or an
# SRAM and beside each gate that one drives (flow/port_diodes.tcl).
set diode [[ord::get_db] findMaster $antenna_diode]
source flow/port_diodes.tcl
set dbu [$block getDbUnitsPerMicron]
set diode_reach [expr {round($port_diode_reach * $dbu)}]
set pin_diode_reach [expr {round(($port_diode_reach + $macro_halo) * $dbu)}]
lassign [macro_diodes $block $diode $diode_reach $pin_diode_reach macro_diode_grt 1 $tie_cells] diodes
puts "diodes at the hardened blocks' pins: $diodes"

# diodes at the top's own input ports
# They go in here, so that the first global route takes them. Placed during
# the repair rounds, 160 of them stopped the incremental route with GRT-0183
# (run top-08-port-diodes).
lassign [port_diodes $block $diode $diode_reach port_diode_grt 1] port_diode_count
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

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
set buffered [buffer_macro_pins $block $macro_pin_slew_estimate]
puts "macro pins with a buffer of their own: $buffered"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# the macro pin buffers and repair put new gates on the blocks' nets
lassign [macro_diodes $block $diode $diode_reach $pin_diode_reach macro_diode_grt_repair 1 $tie_cells] \
  repair_diodes
puts "diodes at the hardened blocks' pins after repair: $repair_diodes"
global_connect
detailed_placement
lassign [macro_diodes $block $diode $diode_reach $pin_diode_reach "" 0 $tie_cells] found bare_places
write_bare_places $reports/grt.macro_pins.txt $bare_places $dbu
puts "block pins and gates without a diode after legalization: [llength $bare_places]"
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
write_timing_figures $file
write_clock_figures $file
write_flat_clock_figures $file $block
set late [write_top_sram_clock_figures $file $block]
write_area_figures $file $block
puts $file [format "%-16s %d" overflow $overflow]
puts $file [format "%-16s %d" "block diodes" [expr {$diodes + $repair_diodes}]]
puts $file [format "%-16s %d" "bare block pins" [llength $bare_places]]
puts $file [format "%-16s %d" "port diodes" $port_diode_count]
puts $file [format "%-16s %d" "macro pin buffers" $buffered]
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
