source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]
read_def $build_dir/$stage.def

# PLACEMENT AND ESTIMATED CONGESTION
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution 2.0 [file normalize $build_dir/$stage.png]
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution 2.0 [file normalize $build_dir/${stage}_congestion.png]
exit
