set corners {slow fast}
source flow/load.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]

# BASE TIMING
read_extracted $build_dir/0_base
report_extracted $build_dir/0_base

# WATCHED NETS
# Long data nets on the base's near-critical setup paths. The ECO's new wires keep out of their global-route cells
# on their layers, since coupling onto them cost the released ECO 0.155 ns.
set watched {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_watch_slack] {
  foreach pin [[$path_end path] pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $watched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $eco_watch_length * [$block getDefUnits]} continue
    dict set watched [$net getName] [format "%.1f um, slack %.3f ns" \
      [expr {[$wire getLength] / double([$block getDefUnits])}] [expr {[$path_end slack] * 1e9}]]
  }
}
set channel [open $build_dir/0_watched_nets.tcl w]
puts $channel [format "set base_setup_slack %.3f" [worst_slack -max -corner slow]]
puts $channel "set watched_nets {}"
dict for {name note} $watched {
  puts $channel "lappend watched_nets [list $name]   ;# $note"
}
close $channel
puts "watched nets: [dict size $watched]"
