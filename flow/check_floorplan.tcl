source flow/load.tcl
# A case under tests/cases may override settings to show that the check fails.
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_global.odb"}]
read_db $check_db

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc microns {value} {
  return [expr {$value / $::dbu}]
}

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$area / $core_area}]
puts [format "utilization %.3f (target %.2f)" $utilization $target_utilization]
if {$utilization > $target_utilization + 0.05} {
  fail [format "utilization %.3f is over the target %.2f by more than 0.05" $utilization $target_utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $aspect_ratio) > 0.05} {
  fail [format "core aspect %.2f, not %.2f" $aspect $aspect_ratio]
}

# MACROS
set macros [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? [list [$inst getName] $inst] : [continue]}
}]]
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAMs, not 8"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach entry $macros index {0 1 2 3 4 5 6 7} {
  set inst [lindex $entry 1]
  if {$inst eq ""} break
  set box [$inst getBBox]
  set upper [expr {($index % 4) < 2}]
  set orient [$inst getOrient]
  if {$orient ne [expr {$upper ? "R0" : "MX"}]} {
    fail "macro $index [$inst getName] is $orient"
  }
  if {$upper && [$core yMax] - [$box yMax] > $row_height * $dbu} {
    fail "macro $index is not against the north edge"
  }
  if {($index < 4) != ([$box xMax] < $centre)} {
    fail "macro $index is in the wrong cluster"
  }
}

# HALOS
# No row may come within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      fail "row [$row getName] lies within the halo of [lindex $entry 0]"
      break
    }
  }
}

# PINS
set slice [expr {[$core dx] / double($lanes)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  switch -glob $name {
    serdes_* { set want south }
    tbus_* - core_clk - core_rst_n { set want north }
    ahb_* - hclk - hresetn { set want west }
    scan_* - test_mode { set want east }
    default { set want "" }
  }
  if {$want ne "" && $side ne $want} {
    fail "$name is on the $side edge, not the $want"
  }
  if {[regexp {^serdes_(rx_data|tx_data|rx_phase)\[([0-9]+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / ($bus eq "rx_phase" ? 8 : 10)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    if {int($x / $slice) != $lane} {
      fail "$name lies outside the slice of lane $lane"
    }
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply && [$layer getName] ne "TopMetal1"} {
        fail "$name has a supply pin on [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > [[[$block getTech] findLayer Metal5] getRoutingLevel]} {
        fail "$name has a pin on [$layer getName]"
      }
    }
  }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, supplies end on TopMetal1, and nothing is drawn on TopMetal2.
if {[lindex [split $routing_layers -] end] ne "Metal5"} {
  fail "signal routing reaches [lindex [split $routing_layers -] end]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] is drawn on TopMetal2"
        break
      }
    }
  }
}

# SCAN CHAINS
set chains 0
set scan_masters [dict values $scan_twins]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flops
  }
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        set next [[[$iterm getInst] findITerm SCD] getNet]
        incr length
      }
    }
    if {$next eq "NULL" && [llength [$net getBTerms]] > 1} break
    set net $next
    if {$length > $flops} break
  }
  if {$length} {
    incr chains
  }
  incr chained $length
}
puts "scan chains $chains, flops chained $chained of $flops"
if {$chains != $scan_chains} {
  fail "$chains scan chains, not $scan_chains"
}
if {$chained != $flops} {
  fail "[expr {$flops - $chained}] scan flops are in no chain"
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "FLOORPLAN CHECK FAIL ([llength $failures])" : "FLOORPLAN CHECK PASS"}]
