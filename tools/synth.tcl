# gatesyn script: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR SDC
lassign $argv design_json out_dir sdc_file
file mkdir $out_dir

# DESIGN LIST
set channel [open $design_json]
set text [read $channel]
close $channel
# The level's defines become a list first, and nested objects (bench, flow, goal) are then dropped, so that only
# the top-level keys are left to match.
regsub -all {"defines"\s*:\s*\{([^{}]*)\}} $text {"defines": [\1]} text
while {[regsub -all {"[A-Za-z_]+"\s*:\s*\{[^{}]*\}} $text {"nested": null} text]} {}
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]
set define_options {}
if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} $text -> define_list]} {
  foreach {pair name value} [regexp -all -inline {"([A-Za-z_][A-Za-z0-9_]*)"\s*:\s*"?([^",\s]*)"?} $define_list] {
    lappend define_options -define $name=$value
  }
}

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count 8
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Scan flops are left to the scan swap after the floorplan, and the gating cells come only from stx_clock_gate.
# a22oi_1 is barred because every register with an enable otherwise takes it and an inverter behind it; a mux2_1
# does the same in one cell, which takes the block from 92,000 to 87,000 logic cells for under 1% more area.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_a22oi_1}

# SETTINGS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across the units and then grouped back into them, so that every cell keeps its unit's path.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$define_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An enable that the RTL ties high would otherwise remove its gating cell.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The inner stages guide the equivalence check.
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt

# UNIT REPORT
# A unit is named by its instance path without indexes and generate scopes, two levels deep (u_quad.u_lane).
set counts {}
foreach cell [get_cells *] {
  set path [lsearch -all -inline [split [regsub -all {\[[0-9]+\]} [get_full_name $cell] {}] ./] u_*]
  set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "(top)"}]
  set master [get_property $cell ref_name]
  set is_flop [regexp {^sg13g2_s?df} $master]
  foreach {key value} [list cells 1 flops $is_flop area [get_property $cell area]] {
    dict set counts $unit $key [expr {([dict exists $counts $unit $key] ? [dict get $counts $unit $key] : 0) + $value}]
  }
}
set report [open $out_dir/synth_units.txt w]
puts $report [format "%-28s %9s %9s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  lassign [list [dict get $counts $unit cells] [dict get $counts $unit flops] [dict get $counts $unit area]] cells flops area
  puts $report [format "%-28s %9d %9d %12.1f" $unit $cells $flops $area]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-28s %9d %9d %12.1f" total $total_cells $total_flops $total_area]
close $report
