source flow/load.tcl
load_design resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb
