source flow/settings.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb
# A case under tests/cases may change the layout to show that the check fails.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/views/stx.spef
source flow/clock_report.tcl
