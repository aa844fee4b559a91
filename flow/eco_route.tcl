source flow/load.tcl
read_db $build_dir/1_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# The router keeps the wires of the unchanged nets and routes the nets that the change cleared.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $build_dir/2_eco_drc.rpt -verbose 1

# ANTENNAS
# The old cells are still locked here, so a repair places only its diodes.
if {[check_antennas -report_file $build_dir/2_eco_antenna.rpt]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $build_dir/2_eco_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/2_eco_antenna.rpt
}
write_db $build_dir/2_eco_route.odb
