set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(LEVEL_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# timing views
# a stage that names its corners gets each corner's views, the others the
# slow corner's alone
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set suffix [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$suffix)
    foreach lib $::env(MACRO_LIBS_$suffix) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $::env(CELL_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc load_design {name} {
  if {[file extension $name] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_verilog $::build/$name
    link_design $::level
  } else {
    read_db $::build/$name
  }
  foreach sdc $::env(SDC_FILES) {
    sta::redirect_string_begin
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
      error "$sdc names objects that the design lacks"
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}
