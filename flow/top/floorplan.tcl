# die size
# Two partition rows with the linker band between them set the height, and
# the width follows from the aspect ratio. What the two partitions and the
# channel leave of the width is split into the end strips.
set db [ord::get_db]
set partition [$db findMaster sdl_detector]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set bank [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [expr {[$bank getWidth] / double($dbu)}]

set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set core_height [expr {$row_height * ceil((2 * $partition_height + $band_height) / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $margin_x}]
set end_strip [expr {($core_width - 2 * $partition_width - $channel_width) / 2}]
set bank_row [expr {4 * $bank_width + 2 * $bank_spacing + $gap_width}]

set file [open $build/reports/floorplan.txt w]
puts $file [format "partition                   %8.2f x %.2f um" $partition_width $partition_height]
puts $file [format "linker band                 %8.2f um" [expr {$core_height - 2 * $partition_height}]]
puts $file [format "die at %.1f:1               %8.2f x %.2f um" $aspect_ratio $die_width $die_height]
puts $file [format "end strips                  %8.2f um" $end_strip]
puts $file [format "linker SRAM row with gap    %8.2f of %.2f um" $bank_row $core_width]
close $file

if {$end_strip < $min_end_strip} {
  error "end strips of [format %.1f $end_strip] um leave no room for the port registers"
}
if {$bank_row > $core_width} {
  error "the linker SRAM row needs [format %.1f $bank_row] um of [format %.1f $core_width] um"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
