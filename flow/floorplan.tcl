source flow/load.tcl
read_verilog $netlist
link_design $top
read_sdc $func_sdc

# TIE CELLS
# Every load of a constant gets a tie cell of its own, which the placer puts beside it, instead of a net of thousands
# of pins across the block that repairs would buffer.
repair_tie_fanout

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# OUTLINE
# The core is the one fixed at RTL freeze. The cell area counts every flop as its scan twin and is only reported.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

set report [open $build_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Metal1 to Metal5 tracks follow the cell grid (site width across, a ninth of the row height along).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Macros 0 to 3 fill the north-west corner and 4 to 7 the north-east one, two by two. The upper row stands
# against the north edge with its pins down (R0), the lower row is mirrored (MX), so that all four face one channel.
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_margin_x + $core_width}]
set core_uy [expr {$core_margin_y + $core_height}]
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]]
set macros [lsort -dictionary -index 0 [lmap inst $macros { list [$inst getName] $inst }]]
if {[llength $macros] != 8} {
  error "expected 8 instances of $sram_master, found [llength $macros]"
}
set macro_master [[lindex $macros 0 1] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set upper_y [expr {$core_ly + floor(($core_uy - $macro_height - $core_ly) / $row_height) * $row_height}]
set lower_y [expr {$core_ly + floor(($upper_y - $sram_channel - $macro_height - $core_ly) / $row_height) * $row_height}]
set cluster_width [expr {2 * $macro_width + $sram_gap}]
set west_x [list $core_lx [expr {$core_lx + $macro_width + $sram_gap}]]
set east_x [list [expr {$core_ux - $macro_width}] [expr {$core_ux - 2 * $macro_width - $sram_gap}]]
foreach entry $macros index {0 1 2 3 4 5 6 7} {
  set inst [lindex $entry 1]
  set column [expr {$index % 2}]
  set x [lindex [expr {$index < 4 ? $west_x : $east_x}] $column]
  set x [expr {round($x / $site_width) * $site_width}]
  if {($index % 4) < 2} {
    place_inst -name [$inst getName] -location [list $x $upper_y] -orientation R0 -status FIRM
  } else {
    place_inst -name [$inst getName] -location [list $x $lower_y] -orientation MX -status FIRM
  }
  puts $report [format "macro %d %s %.2f %.2f %s" $index [$inst getName] $x \
    [expr {($index % 4) < 2 ? $upper_y : $lower_y}] [expr {($index % 4) < 2 ? "R0" : "MX"}]]
}

set west_macros [lmap entry [lrange $macros 0 3] { lindex $entry 1 }]
set east_macros [lmap entry [lrange $macros 4 7] { lindex $entry 1 }]

# Rows are cut a halo's width around every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM CHANNELS
# The channels hold the capture flops and the cluster registers, placed by script, and the tie cells and buffers of
# the macros' pins, which repairs place. Soft blockages keep the placer's other cells out of each channel and out of
# a strip in front of its mouth, which every wire between the macros and the echo engine passes.
set channel_ly [expr {$lower_y + $macro_height + $macro_halo}]
set channel_uy [expr {$upper_y - $macro_halo}]
set mouth_ly [expr {$channel_ly - $macro_halo}]
set mouth_uy [expr {$channel_uy + $macro_halo}]
set west_mouth [expr {[tcl::mathfunc::max {*}[lmap inst $west_macros { [$inst getBBox] xMax }]] / double($dbu)}]
set east_mouth [expr {[tcl::mathfunc::min {*}[lmap inst $east_macros { [$inst getBBox] xMin }]] / double($dbu)}]
create_blockage -region [list $core_lx $channel_ly $west_mouth $channel_uy] -soft
create_blockage -region [list $west_mouth $mouth_ly [expr {$west_mouth + $mouth_width}] $mouth_uy] -soft
create_blockage -region [list $east_mouth $channel_ly $core_ux $channel_uy] -soft
create_blockage -region [list [expr {$east_mouth - $mouth_width}] $mouth_ly $east_mouth $mouth_uy] -soft
puts $report [format "channel_um %.2f to %.2f" $channel_ly $channel_uy]

# REGIONS
proc unit_area {pattern {exclude ""}} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set index ""
    if {![regexp $pattern $name -> index]} continue
    if {$exclude ne "" && [regexp $exclude $name]} continue
    dict lappend found [expr {$index eq "" ? 0 : $index}] $inst
  }
  return $found
}
proc instances_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [$::db findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}
proc make_region {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  lassign $box lx ly ux uy
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts $::report [format "region %s %.2f %.2f %.2f %.2f cells %d" $name $lx $ly $ux $uy [llength $insts]]
}

# Quads stand side by side along the south edge, quad 0 at the west, each as deep as its area needs.
set quad_cells [unit_area $quad_pattern]
set quad_width [expr {$core_width / $quads}]
set south_depth 0.0
dict for {quad insts} $quad_cells {
  set depth [expr {[instances_area $insts] / ($south_band_density * $quad_width)}]
  set south_depth [expr {max($south_depth, ceil($depth / $row_height) * $row_height)}]
}
dict for {quad insts} $quad_cells {
  set lx [expr {$core_lx + $quad * $quad_width}]
  make_region quad$quad [list $lx $core_ly [expr {$lx + $quad_width}] [expr {$core_ly + $south_depth}]] $insts
}

# The echo engine hangs from the north edge in the corridor between the clusters, below a strip for the time bus
# registers, and goes on below the clusters at its full width where the corridor is not enough.
proc make_region_boxes {name boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    puts $::report [format "region %s %.2f %.2f %.2f %.2f cells %d" $name $lx $ly $ux $uy [llength $insts]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
set echo_cells [dict get [unit_area $echo_pattern {u_bank}] 0]
set echo_needed [expr {[instances_area $echo_cells] / $echo_region_density}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set corridor [expr {min($echo_region_width, $core_width - 2 * ($cluster_width + $macro_halo))}]
set corridor [expr {floor($corridor / $site_width) * $site_width}]
set echo_uy [expr {$core_uy - $north_pin_strip}]
set clusters_ly [expr {$lower_y - $macro_halo}]
set corridor_depth [expr {$echo_uy - $clusters_ly}]
set echo_boxes {}
if {$echo_needed <= $corridor * $corridor_depth} {
  set echo_ly [expr {$echo_uy - ceil($echo_needed / $corridor / $row_height) * $row_height}]
  lappend echo_boxes [list [expr {$centre_x - $corridor / 2}] $echo_ly [expr {$centre_x + $corridor / 2}] $echo_uy]
} else {
  set below [expr {($echo_needed - $corridor * $corridor_depth) / $echo_region_width}]
  set echo_ly [expr {$clusters_ly - ceil($below / $row_height) * $row_height}]
  lappend echo_boxes [list [expr {$centre_x - $corridor / 2}] $clusters_ly [expr {$centre_x + $corridor / 2}] $echo_uy]
  lappend echo_boxes [list [expr {$centre_x - $echo_region_width / 2}] $echo_ly \
    [expr {$centre_x + $echo_region_width / 2}] $clusters_ly]
}
make_region_boxes echo $echo_boxes $echo_cells

# The DPLL channels have no region of their own. Fenced side by side, they piled their delay selects up where both
# fences met the echo region, and global routing overflowed there. Placed freely, they spread over the middle band
# between the quads' gather stages and the echo engine, which must hold them.
set middle_ly [expr {$core_ly + $south_depth}]
set dpll_area [instances_area [concat {*}[dict values [unit_area $dpll_pattern]]]]
if {$dpll_area > $dpll_density * ($echo_ly - $middle_ly) * $core_width} {
  error "the middle band cannot hold the DPLL channels at a density of $dpll_density"
}
puts $report [format "south_band_depth_um %.2f" $south_depth]

# PINS
proc place_row {ports layer edge from to} {
  set count [llength $ports]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  foreach port $ports index [lsearch -all $ports *] {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}
proc bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lane n owns a slice of the south edge, lane 0 at the west: its received word, phase code and sent word.
set slice [expr {$core_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [concat [bits serdes_rx_data [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
    [bits serdes_rx_phase [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bits serdes_tx_data [expr {10 * $lane}] [expr {10 * $lane + 9}]]]
  set lx [expr {$core_lx + $lane * $slice}]
  place_row $ports $vertical_pin_layer south $lx [expr {$lx + $slice}]
}

# The time bus and the core clock take the middle of the north edge, inputs west of the clock, outputs east.
set half [expr {$north_pin_span / 2}]
place_row [concat [bits tbus_tod 0 79] tbus_tod_valid] $vertical_pin_layer north \
  [expr {$centre_x - $half}] [expr {$centre_x - 6}]
place_row {core_rst_n core_clk} $vertical_pin_layer north [expr {$centre_x - 6}] [expr {$centre_x + 6}]
place_row [concat [bits tbus_time 0 47] [bits tbus_freq 0 31] [bits tbus_status 0 7]] $vertical_pin_layer north \
  [expr {$centre_x + 6}] [expr {$centre_x + $half}]

# The AHB-Lite slave and its clock enter on the west edge, the scan ports on the east edge, both in the middle band.
set middle_uy $lower_y
place_row [concat hclk hresetn ahb_hsel [bits ahb_haddr 0 11] [bits ahb_htrans 0 1] ahb_hwrite \
  [bits ahb_hsize 0 2] [bits ahb_hburst 0 2] [bits ahb_hprot 0 3] ahb_hmastlock [bits ahb_hwdata 0 31] ahb_hready \
  [bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp] $horizontal_pin_layer west $middle_ly $middle_uy
place_row [concat scan_en test_mode [bits scan_in 0 31] [bits scan_out 0 31]] $horizontal_pin_layer east \
  $middle_ly $middle_uy
close $report

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
