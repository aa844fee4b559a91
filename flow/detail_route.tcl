source flow/load.tcl
read_db $build_dir/7_groute.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl

# DETAILED ROUTE
# Metal1 is open to signals here, for the last hop into the cells' pins.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $build_dir/8_drc.rpt -verbose 1
write_db $build_dir/8_route.odb

# ANTENNAS
# The router cures what it finds; a repair and a second route follow only if the check still finds a violation.
if {[check_antennas -report_file $build_dir/8_antenna.rpt]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $build_dir/8_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/8_antenna.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
