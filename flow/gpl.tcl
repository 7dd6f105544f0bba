source flow/load.tcl
load_design pdn.odb

# routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers
set_dont_use $::env(DONT_USE)
buffer_ports

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
set_dft_config -max_chains $scan_chains -clock_mixing no_mix \
  -scan_in_name_pattern $scan_in_pattern \
  -scan_out_name_pattern $scan_out_pattern \
  -scan_enable_name_pattern $scan_enable_pattern
execute_dft_plan

# open timing checks and supply connections
global_connect
sta::redirect_string_begin
check_setup -verbose
set problems [sta::redirect_string_end]
if {$problems ne ""} {
  puts $problems
  error "the constraints leave timing checks open"
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/gpl.odb
