source flow/load.tcl
read_db $build_dir/4_global.odb
read_sdc $func_sdc
if {[info exists repair_max_slew]} {
  set_max_transition $repair_max_slew [current_design]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_ly [[$block getCoreArea] yMin]

# PORT BUFFERS
# Every switching port meets a buffer of its own. buffer_ports leaves out the test pins, which case analysis holds
# constant here, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach port $test_ports {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer_cell \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ELECTRICAL REPAIR
# The scan enable is held by case analysis in functional mode, and repair buffers only nets that it times, so the
# case is lifted while the enable's fanout tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports $scan_enable_port]

source flow/channel_cells.tcl
detailed_placement

# SETUP REPAIR AT THE SLOW CORNER
# Setup repair also moves cells along late paths, so the SerDes port registers are held where legalization put them.
set placed [lmap name [split [string trim [read [set channel [open $build_dir/port_registers.txt]]][close $channel]] \n] { $block findInst $name }]
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source flow/channel_cells.tcl
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set far 0
foreach inst $placed {
  if {[lindex [$inst getLocation] 1] - $core_ly + [[$inst getMaster] getHeight] > $port_register_depth * $dbu} {
    incr far
  }
}
puts "port registers beyond [format %.0f $port_register_depth] um of the south edge: $far"

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
set report [open $build_dir/place_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  puts $report [format "%8.3f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build_dir/place_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt

global_connect
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
