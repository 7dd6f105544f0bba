source flow/handoff_netlist.tcl

read_spef $::env(VIEW)
