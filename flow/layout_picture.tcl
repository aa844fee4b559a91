source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def

# A small picture of the routed block at about 560 pixels across. The supply straps would cover everything, so they
# are left out; signal wires stay.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDefUnits]) / 560.0}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  [file normalize $build_dir/layout.png]
exit
