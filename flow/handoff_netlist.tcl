foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design -no_black_boxes $::env(TOP)
puts "$::env(TOP): [llength [get_cells *]] instances, [llength [get_ports *]] ports"
