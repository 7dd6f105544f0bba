set ::clock_tree_built 1
source flow/load.tcl
load_design grt.odb
set block [ord::get_db_block]
set reports $build/reports

# detailed route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $reports/drt.drc.rpt -verbose 1

# antennas left by the router
# each round of diodes is routed again, which touches only their nets
set round 0
while {[check_antennas] > 0 && $round < $antenna_iterations} {
  repair_antennas $antenna_diode
  detailed_route -output_drc $reports/drt.drc.rpt -verbose 1
  incr round
}

# markers and antennas
set file [open $reports/drt.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
check_antennas -report_file $reports/drt.antenna.rpt
set file [open $reports/drt.rpt w]
puts $file "stage            drt"
puts $file [format "%-16s %d" "drc markers" $markers]
puts $file [format "%-16s %d" "antenna nets" [ant::antenna_violation_count]]
close $file

write_db $build/drt.odb
