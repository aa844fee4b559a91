# Sourced in the clock tree's session, or run alone on a layout with the tree (CHECK_DB) at one corner (CORNER).
if {![info exists ::clock_tree_built]} {
  source flow/load.tcl
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  if {$corner ne "slow"} {
    foreach lib [set ${corner}_libs] {
      read_liberty $lib
    }
  }
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_cts.odb"}]
  # A case under tests/cases may change the layout to show that the check fails.
  if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set corner [join [lmap scene [sta::scenes] { $scene name }] +]
}

# REGISTERS ON PORT PATHS
set port_registers {}
foreach pin [get_fanout -from [get_ports $timed_ports -filter "direction == input"] -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach cell [get_fanin -to [get_ports $timed_ports -filter "direction == output"] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# ARRIVALS
# A register's arrival is taken midway between its early and late edge, as the port budgets count it. Macros and
# clock gates are not sinks of the tree.
set lines {}
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  set ports {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^RM_|gcp} [get_property $cell ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set arrival [expr {($late + $early) / 2.0}]
    lappend arrivals $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} {
      dict set ports [get_full_name $cell] $arrival
    }
  }
  if {![llength $arrivals]} {
    lappend failures "$name reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set limit [expr {$port_register_spread * $period}]
  set worst 0.0
  set worst_name "-"
  dict for {cell arrival} $ports {
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_name $cell
    }
  }
  set port_skew 0.0
  if {[dict size $ports]} {
    set port_skew [expr {[tcl::mathfunc::max {*}[dict values $ports]] - [tcl::mathfunc::min {*}[dict values $ports]]}]
  }
  lappend lines [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f %6d %9.3f %8.3f %8.3f  %s" $name $corner [llength $arrivals] \
    $mean $least $most [expr {$most - $least}] [dict size $ports] $port_skew $worst $limit $worst_name]
  if {![dict size $ports]} {
    lappend failures "$name: no register on a port path"
  } elseif {abs($worst) > $limit} {
    lappend failures [format "%s: %s is %.3f ns from the mean arrival, over %.3f" $name $worst_name $worst $limit]
  }
}

puts [format "%-9s %-10s %6s %8s %8s %8s %8s %6s %9s %8s %8s  %s" clock corner sinks mean_ns min_ns max_ns skew_ns \
  ports port_skew worst_ns limit_ns worst_port_register]
foreach line $lines {
  puts $line
}
foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "CLOCK CHECK FAIL ([llength $failures])" : "CLOCK CHECK PASS"}]
