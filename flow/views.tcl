source flow/load.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set views $build_dir/views
file mkdir $views

# NETLIST, ABSTRACT AND CONSTRAINTS
write_verilog $views/stx.v
write_abstract_lef -bloat_occupied_layers $views/stx.lef
write_sdc $views/stx.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/stx.spef
