# macro pins
# The four banks share their write data and masks, so each such bit is one
# net along the whole row, and after every reroute a few bank pins at the far
# end of its repair buffers came out over their 0.6 ns slew limit. The
# partitions were closed with every input driven as by a sg13g2_buf_4 and
# every output loaded with 30 fF, but long top nets reached their pins with
# slews up to 1.8 ns, which flat timing showed to cost 0.3 ns inside a
# partition. A macro pin whose slew is over the limit gets a buffer beside
# it, between the macro and the net.
proc pin_buffer_location {inst iterm} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set offset [expr {$::macro_pin_offset * $dbu}]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc buffer_macro_pins {block limit} {
  set isolated 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $limit} continue
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $::macro_pin_buffer -load_pins [list $pin] \
          -location [pin_buffer_location $inst $iterm] \
          -buffer_name macro_pin_buffer_$isolated -net_name macro_pin_$isolated
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
        insert_buffer -buffer_cell $::macro_pin_buffer -net [sta::find_net [$net getName]] \
          -location [pin_buffer_location $inst $iterm] \
          -buffer_name macro_pin_buffer_$isolated -net_name macro_pin_$isolated
      } else {
        continue
      }
      incr isolated
    }
  }
  return $isolated
}
