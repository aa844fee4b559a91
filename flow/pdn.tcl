source flow/load.tcl
read_db $build_dir/2_scan.odb

# SUPPLIES
# The SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 follow-pins, Metal5 straps along the rows and TopMetal1 straps across them, which carry the block's supply
# pins. Metal5 runs the same way as Metal1, so the two are not joined directly. The follow-pins reach TopMetal1 by via
# stacks where the TopMetal1 straps cross them, and the Metal5 straps lie between two follow-pins to keep those
# stacks free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros bring their supplies up on Metal4 rails. Dense Metal5 straps cross them and reach the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
  -offset [expr {$macro_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
