source flow/load.tcl
read_db $build_dir/5_place.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# GLOBAL ROUTE
# Overflow is reported rather than fatal here, so that the congestion it leaves can be looked at.
global_route -allow_congestion -congestion_report_file [file normalize $build_dir/6_congestion.rpt] \
  -guide_file $build_dir/6_route.guide -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
set report [open $build_dir/route_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  puts $report [format "%8.3f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build_dir/route_worst.txt

write_db $build_dir/6_groute.odb
write_def $build_dir/6_groute.def
