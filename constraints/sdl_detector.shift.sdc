# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan shift
# shift holds the test mode and the shift enable at 1
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules
# the sram read data pins keep the 64 fF load limit of their timing views,
# which the flow reads from copies that state it in the library's unit
set_max_fanout 8 [current_design]
