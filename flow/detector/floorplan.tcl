# core size
# the core holds the scan netlist's cells, an allowance for the clock tree and
# repair, and the SRAMs at the partition's utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1.0 + $growth_allowance) + $macro_area) / $core_utilization}]
set site_width 0.48
set row_height 3.78
set core_height [expr {$row_height * ceil(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]

set file [open $build/reports/floorplan.txt w]
puts $file [format "cell area with scan flops   %10.0f um2" $cell_area]
puts $file [format "allowance for tree, repair  %10.0f um2" [expr {$cell_area * $growth_allowance}]]
puts $file [format "macro area                  %10.0f um2" $macro_area]
puts $file [format "core at %.0f%% utilization    %10.0f um2" [expr {100 * $core_utilization}] $core_area]
puts $file [format "core                        %8.2f x %.2f um" $core_width $core_height]
close $file

set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
