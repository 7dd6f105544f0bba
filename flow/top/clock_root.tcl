proc place_on_row {inst x y} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row under [$inst getName] at $x $y"
}

# gap between banks 1 and 2
set west_bank [lindex $bank_boxes 1]
set east_bank [lindex $bank_boxes 2]
set gap_left [expr {round([lindex $west_bank 2] * $dbu)}]
set gap_right [expr {round([lindex $east_bank 0] * $dbu)}]
set gap_bottom [expr {round([lindex $west_bank 1] * $dbu)}]
set gap_top [expr {round([lindex $west_bank 3] * $dbu)}]

# root clock gates
# The root lies at the foot of the gap, just above the die centre. Each
# detector's gate sits on the side of the root that faces its partition, and
# the linker's gate on the root itself.
lassign $root_offset offset_x offset_y
set root_x $centre_x
set root_y [expr {$gap_bottom / double($dbu) + 2 * $offset_y}]
set gates {}
foreach inst [$block getInsts] {
  if {![string match *u_gate_detector* [$inst getName]] && ![string match *u_gate_linker* [$inst getName]]} continue
  set x $root_x
  set y $root_y
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$sink getInst] getMaster] ne $partition} continue
    set box [[$sink getInst] getBBox]
    set x [expr {$root_x + ([$box xMax] < $centre_x * $dbu ? -$offset_x : $offset_x)}]
    set y [expr {$root_y + ([$box yMin] > $gap_bottom ? $offset_y : -$offset_y)}]
  }
  place_on_row $inst $x $y
  lappend gates $inst
}
if {[llength $gates] != 5} {
  error "expected five root clock gates, found [llength $gates]"
}

# root buffer
# The clock port's net ends on one buffer just above the gates, so that the
# tree branches in the gap. Left to branch at the south pin, the tree put its
# balancing delay cells in the channel, which has too few sites for them.
set port_net [[$block findBTerm clk_core] getNet]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root_buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] u_clock_root]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net
place_on_row $root_buffer $root_x [expr {$root_y + 2 * $offset_y}]
lappend gates $root_buffer

# gap region
# The registers at the north partitions' ports must lie in the gap, where the
# north port segments meet the linker strip. The APB block is left out, so
# that it lies beside the shadow registers that take its words. Held in the
# gap, it spilled into the strip and overflowed the global route there.
set members {}
foreach inst $partitions {
  if {![regexp {u_detector[01]$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[[$iterm getMTerm] getName] in {clk_core scan_en scan_mode}} continue
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isCore] && [$master isSequential]} {
        lappend members [$other getInst]
      }
    }
  }
}
if {![llength $members]} {
  error "no registers at the north partitions' ports for the gap region"
}
set members [lsort -unique $members]

set region [odb::dbRegion_create $block gap]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $gap_left $gap_bottom $gap_right $gap_top
set area 0.0
foreach inst $members {
  $region addInst $inst
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}

set file [open $build/reports/floorplan.txt a]
foreach inst $gates {
  set box [$inst getBBox]
  puts $file [format "%-36s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $file [format "gap region: %d cells on %.1f%% of its area" [llength $members] \
  [expr {100.0 * $area / (double($gap_right - $gap_left) * ($gap_top - $gap_bottom))}]]
close $file
