set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_twins]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax]] core_lx core_ly core_ux
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Puts a cell with its left edge at x, on the row of that index, and holds it there.
proc hold_at {inst x row} {
  set y [expr {$::core_ly + $row * $::row_dbu}]
  if {![dict exists $::row_orient $y]} {
    error "[$inst getName]: no row at [expr {double($y) / $::dbu}] um"
  }
  set x [expr {$::core_lx + max(0, ($x - $::core_lx) / $::site_dbu) * $::site_dbu}]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
set centre [expr {($core_lx + $core_ux) / 2}]

# SRAM CAPTURE FLOPS
# DOUT is slow and weak, so each capture flop stands under its own DOUT pin in the channel rows nearest the macro,
# bit by bit across the rows.
set captured {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set near [expr {([$box yMin] - $halo_dbu - $core_ly) / $row_dbu - 1}]
    set rows [lmap row [lsearch -all [lrepeat $capture_rows 0] 0] { expr {$near - $row} }]
  } else {
    set near [expr {([$box yMax] + $halo_dbu - $core_ly + $row_dbu - 1) / $row_dbu}]
    set rows [lmap row [lsearch -all [lrepeat $capture_rows 0] 0] { expr {$near + $row} }]
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set flop ""
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
        set flop [$load getInst]
      }
    }
    if {$flop eq ""} {
      error "[$macro getName]/A_DOUT\[$bit\]: no capture flop"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    hold_at $flop $x [lindex $rows [expr {$bit % $capture_rows}]]
    lappend captured $flop
  }
}
puts "SRAM capture flops placed: [llength $captured]"

# CLUSTER REGISTERS
# The registers that feed a cluster's address, data and enable pins are found back from those pins through at most
# three gates. They sit in a block at the channel mouth, clear of the capture rows, and leave the echo region,
# whose boxes do not reach the channel.
proc feeding_flops {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[feeding_flops $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set cluster_registers {}
foreach macro $macros {
  set box [$macro getBBox]
  set side [expr {[$box xMax] < $centre ? "west" : "east"}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} continue
    foreach flop [feeding_flops $iterm 3] {
      dict set cluster_registers $side $flop 1
    }
  }
}

set mouth_registers {}
dict for {side flops} $cluster_registers {
  set cluster [lmap macro $macros { expr {(([[$macro getBBox] xMax] < $centre) == ($side eq "west")) ? $macro : [continue]} }]
  set lower [lmap macro $cluster { expr {[$macro getOrient] eq "MX" ? [[$macro getBBox] yMax] : [continue]} }]
  set upper [lmap macro $cluster { expr {[$macro getOrient] eq "R0" ? [[$macro getBBox] yMin] : [continue]} }]
  set first_row [expr {([tcl::mathfunc::max {*}$lower] + $halo_dbu - $core_ly + $row_dbu - 1) / $row_dbu + $capture_rows + 1}]
  set last_row [expr {([tcl::mathfunc::min {*}$upper] - $halo_dbu - $core_ly) / $row_dbu - $capture_rows - 2}]
  set depth [expr {$last_row - $first_row + 1}]
  if {[dict size $flops] > $depth * $mouth_register_columns} {
    error "[dict size $flops] cluster registers at the $side mouth do not fit in $mouth_register_columns columns"
  }
  if {$side eq "west"} {
    set mouth [tcl::mathfunc::max {*}[lmap macro $cluster { [$macro getBBox] xMax }]]
  } else {
    set mouth [tcl::mathfunc::min {*}[lmap macro $cluster { [$macro getBBox] xMin }]]
  }
  set pitch [expr {round($mouth_register_pitch * $dbu / $site_dbu) * $site_dbu}]
  set index 0
  foreach flop [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $flops]] {
    set column [expr {$index / $depth}]
    set row [expr {$first_row + $index % $depth}]
    if {$side eq "west"} {
      set x [expr {$mouth - ($column + 1) * $pitch}]
    } else {
      set x [expr {$mouth + $column * $pitch}]
    }
    if {[$flop getGroup] ne "NULL"} {
      [$flop getGroup] removeInst $flop
    }
    hold_at $flop $x $row
    lappend mouth_registers $flop
    incr index
  }
  puts "cluster registers at the $side mouth: [dict size $flops] in [expr {($index + $depth - 1) / $depth}] columns"
}

set channel [open $build_dir/sram_registers.txt w]
puts $channel [join [lmap inst [concat $captured $mouth_registers] { $inst getName }] \n]
close $channel
