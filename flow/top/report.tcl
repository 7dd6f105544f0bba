source flow/load.tcl
set stage $::env(STAGE)
load_design $stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set report $reports/$stage.rpt

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# timing at the slow corner
tee -quiet -file $report {report_worst_slack -max -digits 3}
tee -quiet -append -file $report {report_tns -digits 3}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report {report_design_area}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# cells
set counts [dict create macros 0 buffers 0 registers 0 logic 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
    dict incr counts buffers
  } elseif {[$master isSequential]} {
    dict incr counts registers
  } else {
    dict incr counts logic
  }
}

# congestion estimate
# A global route that may overflow shows where the gap and the channel
# mouths are short of tracks long before detailed routing.
file delete -force $reports/${stage}_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_congestion.rpt
set gap_box [lindex [[$block findRegion gap] getBoundaries] 0]
set overflow 0
set overflow_in_gap 0
if {[file exists $reports/${stage}_congestion.rpt]} {
  set file [open $reports/${stage}_congestion.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} continue
    incr overflow
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    if {$x >= [$gap_box xMin] && $x <= [$gap_box xMax] && $y >= [$gap_box yMin] && $y <= [$gap_box yMax]} {
      incr overflow_in_gap
    }
  }
  close $file
}

# static drop
# The drop of the top's own cells at the default activity, fed over the
# TopMetal2 supply pins. The partitions draw no current in their abstract.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
tee -quiet -append -file $report {report_power}
tee -quiet -append -file $report {analyze_power_grid -net VDD -source_type STRAPS}
tee -quiet -append -file $report {analyze_power_grid -net VSS -source_type STRAPS}

# figures
set file [open $reports/${stage}_figures.txt w]
puts $file [format "wns_ns %.3f" $wns]
puts $file [format "tns_ns %.3f" $tns]
puts $file [format "hold_wns_ns %.3f" $hold]
puts $file [format "cells %d" [expr {[llength [$block getInsts]] - [dict get $counts macros]}]]
dict for {kind count} $counts {
  puts $file "$kind $count"
}
puts $file [format "cell_area_um2 %.0f" $cell_area]
puts $file [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $file "overflow_gcells $overflow"
puts $file "overflow_gcells_in_gap $overflow_in_gap"
close $file
