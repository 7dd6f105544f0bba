proc place_at {inst orient x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_left + $core_right) / 2}]

# partitions
# Each copy is turned so that its port segment, found from its pins, faces
# the die centre. With the segment at the east end of the partition's south
# edge that gives R0 north-west, MY north-east, MX south-west and R180
# south-east, and the SRAM rows stay on the partitions' north and south edges.
set pin_x 0.0
set pin_y 0.0
set pin_count 0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pin_count
  }
}
set ports_east [expr {$pin_x / $pin_count > [$partition getWidth] / 2.0}]
set ports_south [expr {$pin_y / $pin_count < [$partition getHeight] / 2.0}]

set channel [expr {$site_width * floor($channel_width / $site_width)}]
set west_x [expr {$core_left + $site_width * round($end_strip / $site_width)}]
set east_x [expr {$west_x + $partition_width + $channel}]
set north_y [expr {$core_top - $partition_height}]
set quadrants {0 {west north} 1 {east north} 2 {west south} 3 {east south}}
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  if {![regexp {^u_detector([0-3])$} [$inst getName] -> index]} {
    error "no quadrant for partition [$inst getName]"
  }
  lassign [dict get $quadrants $index] side row
  set flip_x [expr {$ports_east != ($side eq "west")}]
  set flip_y [expr {$ports_south != ($row eq "north")}]
  set orient [lindex {R0 MX MY R180} [expr {2 * $flip_x + $flip_y}]]
  place_at $inst $orient [expr {$side eq "west" ? $west_x : $east_x}] \
    [expr {$row eq "north" ? $north_y : $core_bottom}]
  lappend partitions $inst
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}

# linker banks
# One row under the north partitions, pins facing the linker strip, banks 0
# and 1 west of the centre gap and banks 2 and 3 east of it.
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4} {
  error "expected four linker banks, found [llength $banks]"
}
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set bank_y [expr {$north_y - $bank_clearance - $bank_height}]
# A bank is 784.48 um wide, which is no whole number of sites, so each bank
# away from the gap is rounded outwards. The banks' n-buried layer and n-well
# reach their edges, and two abutted banks break the kit's NBL.c, NBL.d and
# NW.b1 rules, so each pair keeps bank_spacing between its banks.
set gap_west [expr {$site_width * round(($centre_x - $gap_width / 2) / $site_width)}]
set gap_east [expr {$site_width * round(($centre_x + $gap_width / 2) / $site_width)}]
set bank_1 [expr {$site_width * floor(($gap_west - $bank_width) / $site_width)}]
set bank_0 [expr {$site_width * floor(($bank_1 - $bank_spacing - $bank_width) / $site_width)}]
set bank_3 [expr {$site_width * ceil(($gap_east + $bank_width + $bank_spacing) / $site_width)}]
set bank_boxes {}
foreach x [list $bank_0 $bank_1 $gap_east $bank_3] {
  lappend bank_boxes [list $x $bank_y [expr {$x + $bank_width}] [expr {$bank_y + $bank_height}]]
}
foreach inst $banks box $bank_boxes {
  place_at $inst R0 {*}[lrange $box 0 1]
}

set file [open $build/reports/floorplan.txt a]
foreach inst [concat $partitions $banks] {
  set box [$inst getBBox]
  puts $file [format "%-36s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $file

# keep-outs
# Rows are cut under every macro with a narrow halo, and placement is
# blocked in the banks' full halo to leave room for their pin escapes. The
# narrow halo leaves 26 um of rows in the channels, where the clock trunk's
# largest buffer is 12 um wide.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
foreach box $bank_boxes {
  lassign $box left bottom right top
  create_blockage -region [list [expr {max($core_left, $left - $macro_halo)}] \
    [expr {max($core_bottom, $bottom - $macro_halo)}] [expr {min($core_right, $right + $macro_halo)}] \
    [expr {min($core_top, $top + $macro_halo)}]]
}

# channels
# Global placement keeps logic out of the channels between partitions, which
# carry wires, and only repeaters may be legalized into them.
set channel_x [expr {$west_x + $partition_width}]
foreach y [list $core_bottom $north_y] {
  create_blockage -soft -region [list $channel_x $y [expr {$channel_x + $channel}] [expr {$y + $partition_height}]]
}

source $::env(LEVEL_DIR)/clock_root.tcl
source $::env(LEVEL_DIR)/capture.tcl
