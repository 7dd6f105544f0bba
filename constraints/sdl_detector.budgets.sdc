# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.030 [all_outputs]

# port delays count from the mean clock arrival at the registers, so that the
# same budget holds in every placement of the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set period [get_property [get_clocks clk_core] period]
set input_share 0.30
set output_share 0.30

# pixel stream
set pixel_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tuser pix_tlast}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# candidate link
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports cand_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cand_ready]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -max [expr {$output_share * $period}] $candidate_outputs
set_output_delay {*}$outside -min 0.0 $candidate_outputs

# configuration
set config_inputs [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# reset and status
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports det_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports det_rst_n]
set status_outputs [get_ports {det_busy det_error[*]}]
set_output_delay {*}$outside -max [expr {$output_share * $period}] $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
