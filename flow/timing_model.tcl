source flow/settings.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set views $build_dir/views

# CONSTRAINTS
# The model is written without the ports' driving cell, which would add its delay to every arc, and whose cell the
# constraints name from the slow library.
set channel [open $func_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\M}]
close $channel
set model_sdc $build_dir/stx_model.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views/stx.spef

# The model's delay arcs leave out the derates, which are added to the hand-off view afterwards.
write_timing_model -library_name stx_$corner -cell_name stx $build_dir/stx_${corner}_model.lib
