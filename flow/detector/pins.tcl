# port segment
# metal3 runs along the north edge, so pins alternate between metal2 and metal4
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set groups {
  clk_core det_rst_n scan_en scan_mode scan_in* scan_out*
  cfg_we cfg_addr* cfg_wdata*
  pix_tvalid pix_tuser pix_tlast pix_tdata*
  cand_valid cand_ready cand_data*
  det_busy det_error*
}
set ordered {}
foreach pattern $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $ordered} {
      lappend names $name
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "pins.tcl places [llength $ordered] of [llength [$block getBTerms]] ports"
}

set x [expr {$die_right - $pin_pitch}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.2 0.8} \
    -force_to_die_boundary -placed_status
  set x [expr {$x - $pin_pitch}]
  incr index
}
if {$die_right - $x > $port_corner} {
  error "the port segment needs [expr {$die_right - $x}] um, more than $port_corner um"
}
