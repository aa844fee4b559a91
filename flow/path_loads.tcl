source flow/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [lindex $slow_libs 0]
read_liberty [lindex $slow_libs 1]
read_db $build_dir/final.odb
set spef $::env(SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef
set block [ord::get_db_block]

# NETS OF THE REPORTED PATHS
# Every net named in the path reports given, with its pin and wire load, its routed length and its loads.
set names {}
foreach report [split $::env(PATHS) " "] {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  close $channel
}
set out [open $::env(LOADS) w]
puts $out [join {net pin_ff wire_ff total_ff length_um loads} \t]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out [join [list $name - - - - -] \t]
    continue
  }
  sta::redirect_string_begin
  report_net -digits 5 [get_nets $name]
  set text [sta::redirect_string_end]
  foreach field {Pin Wire Total} {
    # A range gives the rising and falling loads: the larger is kept.
    if {![regexp "$field capacitance: (\[0-9.]+)(-(\[0-9.]+))?" $text -> value - upper]} {
      error "no $field capacitance for $name"
    }
    if {$upper ne ""} {
      set value $upper
    }
    set cap($field) [format %.1f [expr {$value * 1000.0}]]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDefUnits])}]
  set loads [lsort [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set _ [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
  puts $out [join [list $name $cap(Pin) $cap(Wire) $cap(Total) [format %.1f $length] [join $loads ,]] \t]
}
close $out

# SLACK AT THE REPORTED ENDPOINTS
set ends {}
foreach report [split $::env(PATHS) " "] {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Endpoint: (\S+)$} $line -> name] && $name ni $ends} {
      lappend ends $name
    }
  }
  close $channel
}
set out [open $::env(ENDS) w]
puts $out [join {endpoint setup_slack_ns} \t]
foreach name $ends {
  if {[llength [get_cells -quiet $name]] == 0} {
    puts $out [join [list $name -] \t]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to [get_cells $name] -path_group core_clk -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path to $name"
  }
  puts $out [join [list $name [format %.4f [get_property $path slack]]] \t]
}
close $out
