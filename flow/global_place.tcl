source flow/load.tcl
read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source flow/port_registers.tcl
source flow/stitch.tcl

global_connect
write_db $build_dir/4_global.odb
write_def $build_dir/4_global.def
write_verilog $build_dir/4_global.v
