# The shift mode's constraints are written in a session of their own, since reading them over the functional ones
# would merge both modes.
source flow/load.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/stx_shift.sdc
write_sdc $build_dir/views/stx_shift.sdc
