source flow/load.tcl
read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# GLOBAL PLACEMENT
# The SRAM registers are placed first, so that the timing-driven placement buffers no DOUT wire.
source flow/sram_registers.tcl
global_placement -timing_driven -density $place_density

source flow/port_registers.tcl
source flow/stitch.tcl

# REGIONS
# The regions have shaped the placement and are dropped now. The legalizer keeps every cell outside a group out of
# their boxes, and would push the repair and clock buffers of the lanes out to the middle band.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

global_connect
write_db $build_dir/4_global.odb
write_def $build_dir/4_global.def
write_verilog $build_dir/4_global.v
