source flow/load.tcl
load_design gpl.odb

set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
report_floating_nets

write_db $build/resize.odb
