set corners {slow fast}
source flow/load.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
source flow/eco_common.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc escaped {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# WATCHED NETS
# Their long runs lose the capacity of their layers to new routes.
source $build_dir/0_watched_nets.tcl
set kept_out 0
foreach name $watched_nets {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {max($width, $height) < 3 * min($width, $height)} continue
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }] -layer [[$guide getLayer] getName] -adjustment 1.0
    incr kept_out
  }
}
puts "watched nets: [llength $watched_nets], runs kept out of new routes: $kept_out"

# EXISTING CELLS
# Every placed cell is locked for the whole change, so that only the new cells and buffers find places. Fill goes
# now and comes back after routing.
remove_fillers
global_route -start_incremental
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set channel [open $build_dir/1_eco_base_cells.tcl w]
puts $channel "set base_cells [list $existing]"
close $channel

# LOGIC NETLIST
set channel [open $::env(ECO_LOGIC)]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
  error "the ECO netlist holds assign statements, which this script does not take"
}
set ports {}
foreach {- direction - msb lsb port} [regexp -all -inline -line {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  dict set ports $port $direction
}
set cells {}
foreach statement [split [string range $text [string first ");" $text] end] ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
    dict set pins $pin [string trimleft $net \\]
  }
  dict set cells [string trimleft $name \\] [list $master $pins]
}
puts "ECO netlist: [dict size $cells] cells, [dict size $ports] ports"

# ENGINE REGISTERS
# A register is found by its name up to the '$' of its kind. Tie cells named after a register end in a number.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_echo\..*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [$inst getName] -> stem]} {
    dict lappend registers $stem $inst
  }
}

proc register {bit} {
  regexp {^(\w+?)(_base|_next)?(\[(\d+)\])?$} $bit -> name - - index
  set stem u_echo.$name[expr {$index eq "" ? "" : "\\\[$index\\\]"}]
  if {![dict exists $::registers $stem] || [llength [dict get $::registers $stem]] != 1} {
    error "$bit: no single register $stem"
  }
  dict get $::registers $stem
}

# The counter's registers take the names that synthesis of the whole ECO revision gives them.
set channel [open $::env(ECO_NAMES)]
set names_text [read $channel]
close $channel

proc register_name {name} {
  regexp {^(.*)\$} $name -> stem
  if {![regexp "\\\\(u_echo\\.[string map {[ \\[ ] \\] . \\.} $stem]\\$\\S+)" $::names_text -> full]} {
    error "$stem: no register of that name in the synthesized ECO revision"
  }
  escaped $full
}

# NETS
# Port bits of the logic map to the engine: X to register X's output, X_base to the net on register X's D pin and
# X_next to a new net that the D pin takes instead.
# An existing register that the logic reads feeds it through a buffer of its own beside the register, so that the
# old net gains one pin and a short stub.
set nets {}
set taps {}
set clock_pins {}
set reset_pins {}
set rewired {}
set touched {}
dict for {name cell} $cells {
  foreach net [dict values [lindex $cell 1]] {
    if {[dict exists $nets $net]} continue
    regexp {^(\w+)} $net -> port
    if {![dict exists $ports $port]} {
      dict set nets $net [odb::dbNet_create $block "u_echo.eco_[escaped $net]"]
    } elseif {$port in {clk rst_n}} {
      dict set nets $net $port
    } elseif {[dict get $ports $port] eq "output"} {
      set new_net [odb::dbNet_create $block "u_echo.eco_[escaped $net]"]
      dict set nets $net $new_net
      lappend rewired [[register $net] findITerm D] $new_net
    } elseif {[string match *_base $port]} {
      dict set nets $net [[[register $net] findITerm D] getNet]
    } else {
      set tap [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] "u_echo.eco_tap_[escaped $net]"]
      [$tap findITerm A] connect [[[register $net] findITerm Q] getNet]
      dict set nets $net [odb::dbNet_create $block "u_echo.eco_tapped_[escaped $net]"]
      [$tap findITerm X] connect [dict get $nets $net]
      dict set taps $tap [register $net]
    }
    if {[dict get $nets $net] ni {clk rst_n}} {
      dict set touched [[dict get $nets $net] getName] 1
    }
  }
}
if {![llength $rewired]} {
  error "no register of the engine takes a new D input"
}

# CELLS
set new_insts {}
set flops {}
dict for {name cell} $cells {
  lassign $cell master pins
  if {[dict exists $scan_twins $master]} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [register_name $name]]
    lappend flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "u_echo.eco_[escaped $name]"]
  }
  lappend new_insts $inst
  dict for {pin net} $pins {
    set target [dict get $nets $net]
    if {$target eq "clk"} {
      lappend clock_pins [$inst findITerm $pin]
    } elseif {$target eq "rst_n"} {
      lappend reset_pins [$inst findITerm $pin]
    } else {
      [$inst findITerm $pin] connect $target
    }
  }
}
foreach {pin net} $rewired {
  $pin disconnect
  $pin connect $net
}
lappend new_insts {*}[dict keys $taps]
puts "ECO cells: [llength $new_insts], [llength $flops] of them flops; [expr {[llength $rewired] / 2}] D pins rewired"

# PLACEMENT
# Each new cell starts at the mean of the pins that it joins, found by a few rounds over the new cells, and is then
# legalized into free sites with the rest locked. A cell that drives a register's new D input is held at the
# register, since some of these registers lie at the SRAM channels, far from the rest of the logic.
set position {}
set anchored {}
foreach inst $new_insts {
  dict set position $inst {0 0}
}
foreach {pin net} $rewired {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set position [$iterm getInst] [center [$pin getInst]]
      dict set anchored [$iterm getInst] 1
    }
  }
}
dict for {tap register} $taps {
  dict set position $tap [center $register]
  dict set anchored $tap 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $anchored $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $position $peer]} {
          if {$round == 0} continue
          lassign [dict get $position $peer] x y
        } else {
          lassign [center $peer] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# CLOCK, RESET AND SCAN ENABLE
# A new flop joins the nearest net of the engine's registers that comes from the same source as work_accept's, so
# clock leaves stay ungated and under the fanout limit.
proc source_of {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

set model [register work_accept]
set engine_flops [lmap inst [$block getInsts] {
  expr {[string match u_echo.* [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_twins] &&
    [lsearch -exact $flops $inst] < 0 ? $inst : [continue]}
}]

proc join_nearest {flop pin} {
  set want [source_of [[$::model findITerm $pin] getNet]]
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach other $::engine_flops {
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [loads $net] >= $::clock_max_fanout} continue
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![dict exists $::sources $net]} {
      dict set ::sources $net [source_of $net]
    }
    if {[dict get $::sources $net] ne $want} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "[$flop getName]/$pin: no net of the engine with room"
  }
  [$flop findITerm $pin] connect $best
  dict set ::touched [$best getName] 1
  puts [format "%s/%s -> %s, %d loads, %.1f um" [$flop getName] $pin [$best getName] [loads $best] \
    [expr {$best_distance / double($::dbu)}]]
}

set sources {}
foreach flop $flops {
  foreach pin {CLK RESET_B SCE} {
    join_nearest $flop $pin
  }
}
foreach iterm [concat $clock_pins $reset_pins] {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the clock or reset but is no flop"
  }
}

# SCAN CHAINS
# The chains are traced from their inputs through SCD, across repeaters and the hold repair's delay cells.
set scan_masters [dict values $scan_twins]

proc next_stage {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {_(buf|inv|dlygate4sd[0-9])_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc trace_chain {chain} {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set iterm [next_stage $net]] ne ""} {
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $flops
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}
set longest [tcl::mathfunc::max {*}[lmap {chain insts} $chains { llength $insts }]]

# The new flops go in after the nearest flop of a core_clk chain that stays within the longest, without ending it.
set xs [lmap flop $flops { lindex [center $flop] 0 }]
set ys [lmap flop $flops { lindex [center $flop] 1 }]
set mid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set mid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set splice ""
dict for {chain insts} $chains {
  if {$chain == $hclk_chain || [llength $insts] + [llength $flops] > $longest} continue
  foreach inst [lrange $insts 0 end-1] {
    lassign [center $inst] x y
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$splice eq "" || $distance < $splice_distance} {
      set splice $inst
      set splice_chain $chain
      set splice_distance $distance
    }
  }
}
if {$splice eq ""} {
  error "no scan chain has room for [llength $flops] flops"
}

set order {}
set last $splice
set left $flops
while {[llength $left]} {
  lassign [center $last] x y
  set nearest [lindex [lsort -real -index 1 [lmap flop $left {
    lassign [center $flop] fx fy
    list $flop [expr {abs($fx - $x) + abs($fy - $y)}]
  }]] 0 0]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set last $nearest
}

set following [next_stage [[$splice findITerm Q] getNet]]
set previous [$following getNet]
$following disconnect
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  dict set touched [$previous getName] 1
  set previous [[$flop findITerm Q] getNet]
}
$following connect $previous
dict set touched [$previous getName] 1
puts "scan chain $splice_chain: [llength $order] flops after [$splice getName]"

dict set chains $splice_chain [trace_chain $splice_chain]
set report [open $build_dir/scan_chains.txt w]
dict for {chain insts} $chains {
  puts $report [format "chain %2d flops %5d first %s last %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $report

# REPAIR ON GLOBAL ROUTES
# The old cells keep their sizes, and nets that the change left alone keep their wires, so repairs act only on what
# the change touched. The hold margin would otherwise pad old ends that met it narrowly before.
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design
# Setup is repaired with a margin, since slack on extracted wires came out lower than on global routes here.
set eco_setup_margin 0.15
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_changed_wires
global_route -end_incremental -congestion_report_file [file normalize $build_dir/1_eco_congestion.rpt]

# ANTENNAS
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
clear_changed_wires
global_route -end_incremental -congestion_report_file [file normalize $build_dir/1_eco_congestion_antenna.rpt]
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.txt
report_checks -path_delay max -through [get_nets u_echo.eco_*] -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $build_dir/eco_worst.txt
report_checks -path_delay min -through [get_nets u_echo.eco_*] -group_path_count 5 -digits 3 > $build_dir/eco_hold.txt

global_connect
write_db $build_dir/1_eco.odb
