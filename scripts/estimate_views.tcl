set database $::env(DATABASE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)

read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# netlist and wires estimated from placement
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef]} {
  error "estimate_parasitics wrote no $spef"
}
