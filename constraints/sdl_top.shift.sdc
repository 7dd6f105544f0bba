# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
# shift holds scan_mode and scan_en high, which bypasses the reset
# synchronizers, opens every clock gate and selects the scan inputs
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# resets
# the tester holds both resets inactive while the chains shift, and with the
# synchronizers bypassed a reset edge would clear the chains it crosses
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports apb_presetn]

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
set budget [expr {0.30 * 40.0}]

# core ports
set core_inputs [get_ports {pix0_* pix1_* pix2_* pix3_* dma_load_tvalid dma_load_tdata* dma_load_tlast dma_drain_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {dma_load_tready dma_drain_tvalid dma_drain_tdata* dma_drain_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# apb ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[4]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[4]}]
set_input_delay {*}$apb_clock -max $budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clock crossings
# the functional crossings stay asynchronous in test, and no chain mixes the
# two clocks, so each direction keeps the functional bound of one core period
# and no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_pclk]
