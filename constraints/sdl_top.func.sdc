# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
# scan_mode and scan_en are held low in functional operation, which leaves
# the reset synchronizers and the clock gates' enables in the path
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival apb_pclk]

# pixel streams
set pixel_inputs [get_ports {pix0_* pix1_* pix2_* pix3_*}]
set_input_delay {*}$core_clock -max 3.5 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs

# dma streams
set dma_inputs [get_ports {dma_load_tvalid dma_load_tdata* dma_load_tlast dma_drain_tready}]
set dma_outputs [get_ports {dma_load_tready dma_drain_tvalid dma_drain_tdata* dma_drain_tlast}]
set_input_delay {*}$core_clock -max 4.3 $dma_inputs
set_input_delay {*}$core_clock -min 0.0 $dma_inputs
set_output_delay {*}$core_clock -max 4.3 $dma_outputs
set_output_delay {*}$core_clock -min 0.0 $dma_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chains
set core_scan_budget [expr {0.30 * 8.695}]
set apb_scan_budget [expr {0.30 * 20.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[4]}]

# resets
# both resets are asserted asynchronously and reach only reset synchronizers
# here, so their paths get a bound of one core period and no hold check
set reset_inputs [get_ports {rst_core_n apb_presetn}]
set_max_delay 8.695 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clock crossings
# the start and acknowledge toggles and the busy flag pass two-stage
# synchronizers, and the configuration and status words are stable for at
# least two cycles of the receiving clock when they are taken, so every
# crossing is bounded by one core period and has no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_pclk]
