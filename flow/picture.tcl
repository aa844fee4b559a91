source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_groute"}]
read_def $build_dir/$stage.def

# Display controls apply only in the GUI, which cannot write images offscreen, so each picture names its own.
save_image -resolution 2.0 -display_option {{Nets/*} false} [file normalize $build_dir/$stage.png]
save_image -resolution 2.0 -display_option {{Nets/*} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} [file normalize $build_dir/${stage}_congestion.png]
exit
