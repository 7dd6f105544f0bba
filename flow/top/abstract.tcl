set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_db $::env(PARTITION_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# boundary timing
# The model takes only the partition's own clock, with no port delays,
# driving cells or derates, since the top's constraints add all of those.
create_clock -name clk_core -period $::env(PERIOD_NS) [get_ports clk_core]
set_propagated_clock [all_clocks]

set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
puts "partition views from [file tail $::env(PARTITION_DB)], [expr {$placed ? {placed} : {unplaced, no wire}}]"

write_timing_model -library_name sdl_detector_$corner -cell_name sdl_detector $views/sdl_detector_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sdl_detector.lef
}
