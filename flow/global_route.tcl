set corners {slow fast}
source flow/load.tcl
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
if {[info exists repair_max_slew]} {
  set_max_transition $repair_max_slew [current_design]
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
set held [lmap name [read_names $build_dir/port_registers.txt] { $block findInst $name }]

# GLOBAL ROUTE
# Overflow is reported rather than fatal here, so that the congestion it leaves can be looked at.
global_route -allow_congestion -congestion_report_file [file normalize $build_dir/7_congestion.rpt] -verbose

# REPAIR ON GLOBAL ROUTES
# Repairs reroute only the nets they touch. The SerDes port registers keep their places.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/channel_cells.tcl
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $build_dir/7_congestion_repair.rpt]

# ANTENNAS
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $build_dir/7_congestion_antenna.rpt]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_electrical.txt
set report [open $build_dir/route_paths.txt w]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] {
    puts $report [format "%s %8.3f  %s  ->  %s" $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build_dir/route_worst.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build_dir/route_hold.txt

global_connect
write_db $build_dir/7_groute.odb
write_def $build_dir/7_groute.def
