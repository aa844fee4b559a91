set corners {slow fast}
source flow/load.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set report [open $build_dir/final_timing.txt w]
puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build_dir/final_worst.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt

# AREA
report_design_area
