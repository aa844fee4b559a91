# One extraction, timed at the slow corner with maximum RC and at the fast one with minimum RC: the capacitance of
# each corner's copy is scaled by its unit line.
proc read_extracted {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stem.spef
  dict for {corner scale} $::rc_scales {
    set source [open $stem.spef]
    set target [open ${stem}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $target "*C_UNIT $scale PF"
        break
      }
      puts $target $line
    }
    if {[eof $source]} {
      error "$stem.spef: no unit line of capacitance"
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc report_extracted {stem} {
  set report [open $stem.txt w]
  puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [dict keys $::rc_scales] {
    puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
  report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout nets} -digits 3 > ${stem}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > ${stem}_hold.txt
}

# CHANGED NETS
# The router keeps the wires that it finds, so every net that gained, lost or moved a pin loses its wires and is
# routed again.
proc clear_changed_wires {} {
  set moved 0
  set added 0
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {[dict exists $::existing $name]} {
      lassign [dict get $::existing $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
      incr moved
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] 1
      }
    }
  }
  set removed [llength [lmap name [dict keys $::existing] { expr {[dict exists $names $name] ? [continue] : $name} }]]
  if {$removed} {
    error "$removed existing cells were removed"
  }
  set cleared 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "cells added: $added, existing cells moved or resized: $moved, nets cleared for routing: $cleared"
}

