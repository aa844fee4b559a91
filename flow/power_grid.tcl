source flow/load.tcl
read_db $build_dir/5_place.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/grid_$net.rpt
}

# STATIC DROP
# The block's supply pins are its TopMetal1 straps, so the grid is fed along their whole length, as at sign-off.
# Cell power comes from the slow corner at the default activity.
report_power > $build_dir/power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $build_dir/ir_$net.csv
}
