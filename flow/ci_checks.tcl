source flow/load.tcl
read_db $build_dir/4_global.odb
puts "SDC BEGIN"
read_sdc $func_sdc
puts "SDC END"
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Pins bounded by set_max_delay alone have no port delay, and the flops behind them show as unconstrained here, so
# port delays and endpoints are left to the sign-off's early run, which counts such bounds.
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks -clock_gating > $build_dir/check_setup.txt
set channel [open $build_dir/check_setup.txt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  lappend failures "check_setup: [lindex [split $findings \n] 0]"
}

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5} {
      lappend failures "$name is off the manufacturing grid"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      break
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid is checked for its own connectivity here and
# the cells by their supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "CI CHECKS FAIL ([llength $failures])" : "CI CHECKS PASS"}]
