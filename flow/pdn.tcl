source flow/load.tcl
load_design floorplan.odb

source $::env(LEVEL_DIR)/pdn.tcl
pdngen

write_db $build/pdn.odb
