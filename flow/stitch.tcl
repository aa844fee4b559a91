# SCAN STITCH
# Runs in the placement session: the flops have their first places, and chains follow them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]

# The port that clocks a net, through buffers, inverters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "[$inst getName]: no clock port found"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# A first synchronizer stage loads from a flop of the other clock, or from a tie cell in a reset synchronizer.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $::domain $driver] && [dict get $::domain $driver] ne [dict get $::domain $inst]} {
      return 1
    }
    if {[regexp {tie} [[$driver getMaster] getName]]} {
      return 1
    }
  }
  return [string match $::sync_first_stage_pattern [$inst getName]]
}

# Flops are taken in bands across the core, alternately west to east and back, and each chain is one run of them.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set band [expr {round(20.0 * [$block getDefUnits])}]
set hclk_flops [lmap inst $flops { expr {[dict get $domain $inst] eq "hclk" ? $inst : [continue]} }]
set core_flops [lmap inst $flops { expr {[dict get $domain $inst] eq "core_clk" ? $inst : [continue]} }]
set other [expr {[llength $flops] - [llength $hclk_flops] - [llength $core_flops]}]
if {$other} {
  error "$other flops are clocked by neither core_clk nor hclk"
}

set chains [dict create $hclk_chain [serpentine $hclk_flops $band]]
set ordered [serpentine $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil([llength $ordered] / double($core_chains)))}]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set first [expr {($chain - 1) * $length}]
  dict set chains $chain [lrange $ordered $first [expr {$first + $length - 1}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
dict for {chain insts} $chains {
  # A synchronizer's first stage may not drive the scan output, so the chain's last other flop moves to its end.
  set last [llength $insts]
  while {[incr last -1] >= 0 && [first_stage [lindex $insts $last]]} {}
  if {$last < 0} {
    error "chain $chain holds only synchronizers' first stages"
  }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [net_of $scan_in "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
  }

  # The RTL ties the scan outputs low; the tie cells go.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[regexp {tie} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  $scan_out connect $previous
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
  puts $report [format "chain %2d flops %5d first %s last %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $report
