source flow/load.tcl
set stage $::env(STAGE)
load_design $stage.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# figures
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set file [open $reports/$stage.rpt w]
puts $file "stage            $stage"
puts $file [format "wns              %.3f ns" [sta::worst_slack -max]]
puts $file [format "tns              %.3f ns" [sta::total_negative_slack -max]]
puts $file [format "hold wns         %.3f ns" [sta::worst_slack -min]]
puts $file [format "cells            %d" $cells]
puts $file [format "cell area        %.0f um2" $cell_area]
puts $file [format "macro area       %.0f um2" $macro_area]
puts $file [format "core area        %.0f um2" $core_area]
puts $file [format "utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $file

# timing at the slow corner
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
sta::redirect_file_begin $reports/$stage.cells.rpt
report_cell_usage -verbose
sta::redirect_file_end

# congestion
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
sta::redirect_string_begin
global_route -allow_congestion -verbose
set congestion [sta::redirect_string_end]
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $congestion -> overflow
set file [open $reports/$stage.rpt a]
puts $file [format "overflow         %d" $overflow]
close $file

# static drop at the default activity, fed over the supply pins
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
sta::redirect_file_begin $reports/$stage.ir.rpt
report_power
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
sta::redirect_file_end

# layout picture
write_def $build/$stage.def
exec $::env(KLAYOUT) -zz -r flow/image.py -rd design=$build/$stage.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)]] \
  -rd image=$reports/$stage.png -rd width=900 -rd height=600
