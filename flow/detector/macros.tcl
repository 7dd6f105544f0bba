proc macro_named {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place_at {inst orient x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# sram rows
# even banks take the north edge, which faces the band at the top level, and
# the south row is mirrored so that the pins on the macro's bottom edge face
# the logic
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set raw_even [macro_named $block RM_IHPSG13_1P_512x64_c2_bm_bist *even*]
set raw_odd [macro_named $block RM_IHPSG13_1P_512x64_c2_bm_bist *odd*]
set filtered_even [macro_named $block RM_IHPSG13_1P_512x32_c2_bm_bist *even*]
set filtered_odd [macro_named $block RM_IHPSG13_1P_512x32_c2_bm_bist *odd*]
set rows [list R0 [list $raw_even $filtered_even] MX [list $raw_odd $filtered_odd]]
foreach {orient insts} $rows {
  set x $core_left
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$orient eq "MX"} {
      set y $core_bottom
    } else {
      set y [expr {$core_top - $height}]
    }
    place_at $inst $orient $x $y
    set x [expr {$x + $width + $macro_spacing}]
  }
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat $raw_even $filtered_even $raw_odd $filtered_odd] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($dbu) - $macro_halo)}] \
    [expr {max($core_bottom, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo)}] \
    [expr {min($core_top, [$box yMax] / double($dbu) + $macro_halo)}]]
}
