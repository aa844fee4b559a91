set corners {slow fast}
source flow/load.tcl
read_db $build_dir/5_place.odb
read_sdc $func_sdc
if {[info exists repair_max_slew]} {
  set_max_transition $repair_max_slew [current_design]
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the registers, so their clock pins
# leave the clock net while the tree is built.
foreach macro $macros {
  set pin [$macro findITerm A_CLK]
  dict set sram_clock $macro [$pin getNet]
  $pin disconnect
}

# CLOCK GATES
# A gating cell drives weakly, so each one moves to the middle of the registers behind it, where their tree starts.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set nets [list [[$inst findITerm GCLK] getNet]]
  set xs {}
  set ys {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set output [lsearch -inline -not [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] ? $pin : "NULL"} }] NULL]
      if {[regexp {_buf_|_inv_} [[$load getMaster] getName]] && $output ne ""} {
        lappend nets [$output getNet]
      } else {
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
detailed_placement

# CLOCK TREE
# Leaves stop at six sinks, two under the kit's fanout limit, so that new flops of an ECO can join them.
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew

# Each macro then joins the tree on an ungated net ahead of its capture flops, the nearest one with room under the
# kit's fanout limit and with the clock's own polarity. The capture flops sit behind their own gate, which must not
# stop the macro's clock. The earlier edge adds to the DOUT path and to the hold of the macro's inputs.
proc loads {net} {
  expr {[llength [$net getITerms]] - 1}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# One step towards the root: the net ahead of the net's driver, and whether that driver inverts, gates or buffers.
proc step_up {net} {
  set inst [driver_of $net]
  if {$inst eq ""} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {$master in $::clock_gate_cells} {
    return [list [[$inst findITerm CLK] getNet] gate]
  }
  if {[regexp {_buf_} $master]} {
    return [list [[$inst findITerm A] getNet] buffer]
  }
  if {[regexp {_inv_} $master]} {
    return [list [[$inst findITerm A] getNet] inverter]
  }
  return {}
}
proc gated {net} {
  while {[llength [set up [step_up $net]]]} {
    lassign $up net kind
    if {$kind eq "gate"} {
      return 1
    }
  }
  return 0
}
proc ungated_branch {leaf} {
  set net $leaf
  set inverted 0
  while {[llength [set up [step_up $net]]]} {
    lassign $up net kind
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted && [loads $net] < $::clock_max_fanout && ![gated $net]} {
      return $net
    }
  }
  return ""
}
foreach macro $macros {
  set leaves {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict incr leaves [[[$load getInst] findITerm CLK] getNet]
      }
    }
  }
  set branch ""
  foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    set branch [ungated_branch $leaf]
    if {$branch ne ""} break
  }
  if {$branch eq "" || $branch eq [dict get $sram_clock $macro]} {
    error "[$macro getName]: no ungated branch ahead of its capture flops can take its clock pin"
  }
  [$macro findITerm A_CLK] connect $branch
  puts "[$macro getName] clocked from [$branch getName], [loads $branch] loads"
}

# TIMING BEHIND THE TREE
# Port delays count from the mean clock arrival, which the constraints read again now that it is known.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
source flow/clock_report.tcl

# REPAIR AT BOTH CORNERS
# The SerDes port registers keep their places, which setup repair would otherwise move along late paths.
set held [lmap name [split [string trim [read [set channel [open $build_dir/port_registers.txt]]][close $channel]] \n] { $block findInst $name }]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/channel_cells.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# CLOCK PORT BUFFERS
# Where a level sets clock_port_buffer, each clock pin drives one buffer placed at the pin, and that buffer drives the
# wire to the tree's root. The pin's own net is then a stub. A timing view lumps the load of a pin's net onto the
# driver outside and counts the same wire again, with an ideal ramp, in its clock-tree arcs, so an unbuffered clock
# wire of some hundred microns makes the view's clock tree late against flat timing. The buffers go in after the
# repair, whose results they would otherwise change, and add the same delay to every register of their clock.
if {[info exists clock_port_buffer]} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[[[ord::get_db] findMaster $clock_port_buffer] getWidth] / double($dbu)}]
  foreach clock {core_clk hclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
      error "no clock pin $clock"
    }
    set port_net [$bterm getNet]
    set rule [$port_net getNonDefaultRule]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $width / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {max([$core xMin] / double($dbu), min($x, [$core xMax] / double($dbu) - $width))}]
    set y [expr {max([$core yMin] / double($dbu), min($y, [$core yMax] / double($dbu) - $row_height))}]
    insert_buffer -net [$port_net getName] -buffer_cell $clock_port_buffer -location [list $x $y] \
      -buffer_name ${clock}_pin_buf -net_name ${clock}_pin_out
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
      error "$clock: the pin's net has [llength $loads] loads after its buffer went in"
    }
    set buffer [[lindex $loads 0] getInst]
    set tree_net [[lsearch -inline -not [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : "NULL"} }] NULL] getNet]
    $tree_net setSigType CLOCK
    if {$rule ne "NULL"} {
      $tree_net setNonDefaultRule $rule
    }
    puts "$clock: pin buffer [$buffer getName] ($clock_port_buffer) at [format {%.1f %.1f} $x $y] drives\
      [$tree_net getName], [loads $tree_net] loads"
  }
  detailed_placement
}

check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build_dir/cts_worst.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build_dir/cts_hold.txt

global_connect
write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
