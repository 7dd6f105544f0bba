# scan
set scan_chains 4
set scan_in_pattern {scan_in[{}]}
set scan_out_pattern {scan_out[{}]}
set scan_enable_pattern scan_en

# floorplan
set core_utilization 0.52
# the tree, repair and hold buffers added 10.4% to the scan netlist's cell
# area in the first routed partition
set growth_allowance 0.10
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

# scan port buffers
set port_buffer sg13g2_buf_2

# clock tree
# buffers every 200 um keep the tree to eight buffers from the pin, against
# twelve at 100 um, which takes a third of a nanosecond off the insertion delay
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# the cells' fanout limit of 8 holds on the tree as well
set clock_max_fanout 8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set sram_clock_lead 0.05

# timing repair
# extraction after routing reads up to 0.06 ns less hold at the sram inputs
# than the placement estimate did, so repair keeps 0.1 ns in hand
set hold_margin 0.1

# repair on extracted wires
# the first routed partitions missed hold by up to 20 ps at the sram inputs
# of the fast corner, and rerouting after repair moves slack by up to 40 ps
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 10
set eco_hold_placement 0

# routing
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set port_diode_reach 10.0
set eco_port_diodes 1

# extraction
# the kit's rules are nominal, and its other rule sets lie about 12% either
# side in capacitance, so the slow corner reads 1.12 times the extracted
# capacitance and the fast corner 0.88 times
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# fill
# decap cells are left out because they break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
