source flow/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# LIBRARIES
# The kit's cell library (revision 0.1.4), which sign-off, the flow and the views read. LIBRARY=platform times the
# layout with the flow platform's copy (0.1.3), which sign-off read up to release 1.1.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set library [expr {[info exists ::env(LIBRARY)] ? $::env(LIBRARY) : "kit"}]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {$library eq "platform"} {
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
} else {
  read_liberty [lindex [set ${corner}_libs] 0]
}
read_liberty [lindex [set ${corner}_libs] 1]
read_db $build_dir/final.odb

# PARASITICS AND CONSTRAINTS
# Sign-off's own extraction of this layout at the corner. The parasitics are read again after the constraints, whose
# loads the first reading's reduced nets would not see.
set spef $::env(SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# WORST PATHS OF THE CORE CLOCK
# Setup at the slow corner and hold at the fast one, one path an endpoint, with each stage's net and its load.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report $build_dir/worst_paths_${corner}_$library.txt
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -path_group core_clk \
  -fields {cap slew fanout nets} -digits 4 > $report
report_worst_slack -$check -digits 4 >> $report
