set ::clock_tree_built 1
source flow/load.tcl
load_design $::env(STAGE).odb

# extraction in a session of its own, because it drops the router's patches
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$::env(STAGE).spef
