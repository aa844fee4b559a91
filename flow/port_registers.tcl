set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_twins]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]] core_lx core_ly

# SERDES PORT REGISTERS
# Each register that loads from a SerDes input or drives a SerDes output goes straight under its pin, in the rows
# within the port register depth of the south edge, round robin; legalization then spreads each lane's pile.
# Registers that reset to 1 hold their complement (the kit has no flop with a set pin), so an output register may
# sit behind an inverter.
proc port_register {bterm pin} {
  set ::between {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin && $master in $::scan_masters} {
        return $inst
      }
      if {$pin eq "Q" && [$iterm isOutputSignal] && [regexp {_(inv|buf)_} $master]} {
        set next [[$inst findITerm A] getNet]
        lappend ::between $inst
      }
    }
    set net $next
  }
  return ""
}
set rows [expr {int($port_register_depth / $row_height) - 1}]
set placed {}
set held {}
foreach bterm [lsort -dictionary -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[string match serdes_rx* $name]} {
    set inst [port_register $bterm D]
  } elseif {[string match serdes_tx* $name]} {
    set inst [port_register $bterm Q]
  } else {
    continue
  }
  if {$inst eq ""} {
    error "$name: no port register found"
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {[[$bterm getBBox] xMin] - $width / 2}]
  set row [expr {[llength $placed] % $rows}]
  set y [expr {$core_ly + round($row * $row_height * $dbu)}]
  # Quad regions fence out other cells, so an inverter that synthesis put at the top joins its register's quad.
  foreach cell $between {
    if {[$cell getGroup] eq "NULL" && [$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $cell
    }
  }
  foreach cell [concat $inst $between] {
    $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $cell setLocation [expr {max($core_lx, $x)}] $y
    $cell setPlacementStatus FIRM
  }
  lappend placed $inst
  lappend held {*}$between
}
puts "port registers placed: [llength $placed]"
set channel [open $build_dir/port_registers.txt w]
puts $channel [join [lmap inst $placed { $inst getName }] \n]
close $channel

# The lanes' logic follows its port registers to the edge, while these hold their places.
global_placement -incremental -density $place_density
foreach inst [concat $placed $held] {
  $inst setPlacementStatus PLACED
}
