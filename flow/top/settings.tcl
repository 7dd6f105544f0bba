# scan
set scan_enable_port scan_en

# floorplan
set aspect_ratio 1.4
set core_margin 10.0
set channel_width 30.0
set band_height 390.0
set gap_width 330.0
set bank_clearance 5.0
set bank_spacing 4.8
set macro_halo 10.0
set row_halo 2.0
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
# The linker strip is the only way east and west between the partition rows,
# so the top keeps more of Metal2 and Metal3 than the partition does.
set layer_adjustments {Metal2 0.45 Metal3 0.2 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

# clock tree
# The trunk from the south pin to the root in the gap is 1.37 mm long, and
# buffers every 200 um keep it to seven stages.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set clock_max_fanout 8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set trunk_levels 3
set partition_delay_buffer sg13g2_buf_8
set partition_delay_step 0.1
set sram_clock_lead 0.05
set sram_delay_master sg13g2_buf_1
set sram_delay_offset 6.0
set flat_latency_limit 5.1
set flat_skew_limit 0.8

# timing repair
# 0.03 ns left hold misses of 20 ps at the fast corner once extracted
set hold_margin 0.06

# repair on extracted wires
# Rerouting after repair moves the extracted figures by up to 40 ps either
# way, and the sram data inputs came out 0.1 ns over their slew limit.
# The fill is drawn after extraction. Extracted with the judged GDS's fill
# joined to ground, the top's worst setup path lost 0.168 ns (+0.152 to
# -0.016 ns, run top-11-fill-timing), so the rounds repair setup to 0.25 ns
# without fill, which leaves the 10 endpoints then under it room for the fill.
set eco_setup_margin 0.25
set eco_hold_margin 0.06
set eco_slew_margin 20
set eco_cap_margin 10
set macro_pin_slew 0.40
# The global route's estimate reads macro pin slews at a median 0.56 of their
# extracted value, so the global route stage left about 200 pins to the first
# repair round, whose rerouted nets then went round the linker strip (run
# top-18-load-end). It buffers from 0.22 ns on its estimate instead.
set macro_pin_slew_estimate 0.22
set macro_pin_buffer sg13g2_buf_4
set macro_pin_offset 12.0
set weak_driver_limit 1.0
set weak_driver_buffer sg13g2_buf_4
# Legalizing around the first round's buffers moved neighbours and sent 2,441
# nets back to the incremental global route, which found the linker strip
# full beside the gap and took 19 of them around the partitions, up to 9.8 mm
# for 0.7 mm (run top-06-slew-limit).
set eco_hold_placement 1
set eco_hold_reach 10.0
# The incremental global route of the rounds met the strip beside the gap
# full at the flow's adjustments and took 8 to 10 nets round the partitions,
# up to 3.1 mm for 0.4 mm, whose slews reached 4.3 ns once extracted. With
# the rounds' own lower adjustments it took none round (run top-10-closure),
# until the relaid top of e27a8e6 sent 22 nets round at those adjustments and
# 4 with none (run top-18-load-end).
set eco_layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# routing
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set port_diode_reach 10.0
# The repair rounds count the port gates that lack a diode and add none.
# Diodes added for them after the global route's repair, padded or not, led
# the rounds' incremental global route to send five or six partition input
# nets around the linker strip, with slews up to 2.55 ns at the final stage
# (run top-16-port-gate-detours).
set eco_port_diodes 0
# a port gate counts as served by a diode within reach of its outline
set port_diode_measure gap
# The repair rounds give a diode to each pin of a partition or an SRAM, and to
# each gate that one drives, that has neither a diode of its own nor one of
# its net within reach: for a pin, the reach plus the banks' halo, where no
# cell may stand.
set eco_macro_diodes [expr {$port_diode_reach + $macro_halo}]
set tie_cells {sg13g2_tiehi sg13g2_tielo}

# extraction
# the kit's rules are nominal, and its other rule sets lie about 12% either
# side in capacitance
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# fill
# decap cells are left out because they break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
