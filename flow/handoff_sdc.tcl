source flow/handoff_netlist.tcl

foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
