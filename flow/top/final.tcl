set ::clock_tree_built 1
source flow/load.tcl
source flow/figures.tcl
source $::env(LEVEL_DIR)/clock.tcl
load_design drivers.odb
set block [ord::get_db_block]
set reports $build/reports

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extraction
# the database is written first, because extraction drops the router's patches
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
foreach corner $::env(CORNERS) {
  set copy $build/final_$corner.spef
  write_corner_parasitics $build/final.spef $copy [dict get $capacitance_scale $corner]
  read_spef -corner $corner $copy
}

# figures
set file [open $reports/final.rpt w]
puts $file "stage            final"
write_timing_figures $file
write_clock_figures $file
write_flat_clock_figures $file $block
set late [write_top_sram_clock_figures $file $block]
write_area_figures $file $block
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.drv.rpt
check_antennas -report_file $reports/final.antenna.rpt

# static drop at the default activity, fed over the TopMetal2 supply pins
# the partitions draw no current in their abstract
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
sta::redirect_file_begin $reports/final.ir.rpt
report_power -scene slow
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS
sta::redirect_file_end
if {$late} {
  error "an sram is clocked after its capture registers"
}
