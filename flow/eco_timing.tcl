set corners {slow fast}
source flow/load.tcl
read_db $build_dir/2_eco_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
source flow/eco_common.tcl
source $build_dir/1_eco_base_cells.tcl
source $build_dir/0_watched_nets.tcl
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
read_extracted $build_dir/3_eco_routed
report_extracted $build_dir/3_eco_routed
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "routed ECO: setup %.3f ns, hold %.3f ns" $setup $hold]

# REPAIR ON EXTRACTED WIRES
# Setup is repaired up to the base's own worst slack, so that the change takes no margin from the block, and hold
# only where it misses its target. Old cells may be resized and count as moved; cells stay where they stand, and the
# clock tree stays as it is.
set setup_target [expr {max($base_setup_slack, $eco_setup_floor)}]
if {$setup < $setup_target || $hold < $eco_hold_target} {
  set existing {}
  set touched {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  global_route -start_incremental
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -sequence size -skip_last_gasp
  }
  if {[worst_slack -min -corner fast] < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_target
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]] &&
        [[$inst getMaster] getName] eq [lindex [dict get $existing [$inst getName]] 1]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  clear_changed_wires
  global_route -end_incremental -congestion_report_file [file normalize $build_dir/3_eco_congestion.rpt]
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $build_dir/3_eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $build_dir/3_eco_antenna.rpt]} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $build_dir/3_eco_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/3_eco_antenna.rpt
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  read_extracted $build_dir/3_eco_repaired
  report_extracted $build_dir/3_eco_repaired
  puts [format "repaired ECO: setup %.3f ns, hold %.3f ns" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# CELLS AGAINST THE BASE
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  lassign [dict get $base_cells $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
puts "existing cells resized: $resized, moved: $moved, cells added: [expr {[llength [$block getInsts]] - [dict size $base_cells]}]"

# FILL
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
