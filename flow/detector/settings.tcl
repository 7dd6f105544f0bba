# scan
set scan_chains 4
set scan_in_pattern {scan_in[{}]}
set scan_out_pattern {scan_out[{}]}
set scan_enable_pattern scan_en

# floorplan
set core_utilization 0.52
set growth_allowance 0.15
set aspect_ratio 1.5
set core_margin 7.5
set macro_halo 12.0
set macro_spacing 24.0
set port_corner 150.0
set pin_layers {Metal2 Metal4}
set pin_pitch 1.44

# power grid
set rail_width 0.44
set metal4_width 1.0
set metal4_pitch 30.0
set metal5_width 2.4
set metal5_pitch 60.0
set topmetal1_width 4.0
set topmetal1_pitch 60.0
set sram_strap_pitch 12.0

# placement and routing
set place_density 0.62
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
