proc ports {block args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# linker strip
# West and east pins stay between the south partitions and the bank row.
set low [expr {$core_bottom + $partition_height + $macro_halo}]
set high [expr {$bank_y - $macro_halo}]

# west edge
set pixel_ports {}
foreach stream {pix0 pix1 pix2 pix3} {
  lappend pixel_ports {*}[ports $block ${stream}_tvalid ${stream}_tuser ${stream}_tlast ${stream}_tdata*]
}
set_io_pin_constraint -pin_names $pixel_ports -region left:$low-$high -group -order

# east edge
set dma_ports [ports $block dma_load_tvalid dma_load_tready dma_load_tlast dma_load_tdata* \
  dma_drain_tvalid dma_drain_tready dma_drain_tlast dma_drain_tdata*]
set_io_pin_constraint -pin_names $dma_ports -region right:$low-$high -group -order

# north edge
# Eighty APB pins on two layers need a little more than the channel, so the
# window overhangs the partitions' margin along the edge.
set apb_ports [ports $block apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready \
  apb_pslverr apb_irq apb_paddr* apb_pwdata* apb_prdata*]
set_io_pin_constraint -pin_names $apb_ports -group -order \
  -region top:[expr {$centre_x - $apb_pin_window / 2}]-[expr {$centre_x + $apb_pin_window / 2}]

# south edge
set test_ports [ports $block clk_core rst_core_n scan_en scan_mode scan_in* scan_out*]
set_io_pin_constraint -pin_names $test_ports -group -order \
  -region bottom:[expr {$centre_x - $test_pin_window / 2}]-[expr {$centre_x + $test_pin_window / 2}]

set placed [concat $pixel_ports $dma_ports $apb_ports $test_ports]
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "pins.tcl places [llength $placed] of [llength [$block getBTerms]] ports"
}

place_pins -hor_layers $pin_layers_along -ver_layers $pin_layers_across -corner_avoidance 0 \
  -min_distance 1 -min_distance_in_tracks
