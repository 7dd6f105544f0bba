# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# TopMetal2 straps cross the whole die and are the top's supply pins.
# TopMetal1 straps feed the rows in the top's own areas through stacked vias.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}]
add_pdn_stripe -grid top -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$topmetal2_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# linker banks
# The banks' supply pins run upright on Metal4 along their pin edge. Metal5
# straps cross them there and climb to the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer Metal5 -width $metal5_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# partitions
# The partitions' TopMetal1 straps are their supply pins and join the top's
# TopMetal2 straps wherever they cross.
define_pdn_grid -name partitions -macro -cells sdl_detector
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
