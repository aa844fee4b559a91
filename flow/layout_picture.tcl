source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def

# A small picture of the routed block, wires included, at about 1,000 pixels across.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDefUnits]) / 1000.0}]
save_image -resolution $resolution [file normalize $build_dir/layout.png]
exit
