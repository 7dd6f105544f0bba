# scan
set scan_enable_port scan_en

# floorplan
set aspect_ratio 1.4
set core_margin 10.0
set channel_width 30.0
set band_height 390.0
set gap_width 330.0
set bank_clearance 5.0
set macro_halo 10.0
set min_end_strip 100.0
set pin_layers_across {Metal2 Metal4}
set pin_layers_along {Metal3 Metal5}
set apb_pin_window 60.0
set test_pin_window 24.0
set root_offset {12.0 8.0}

# power grid
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal2_width 6.0
set topmetal2_pitch 60.0
set metal5_width 2.0
set sram_strap_pitch 10.0

# placement and routing
set place_density 0.60
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
