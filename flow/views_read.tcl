source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set reading $::env(READING)
set views $build_dir/views
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/stx_$corner.lib"}]

# DESIGN
# Flat: the routed layout with the views' parasitics. Model: the block's timing view as one instance in an empty top.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
if {$reading eq "flat"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_db $build_dir/final.odb
  read_spef $views/stx.spef
} else {
  read_liberty $model
  read_verilog $build_dir/views_top.v
  link_design stx_top
}

# CONSTRAINTS
# The committed clocks, uncertainties, test pins, drivers and loads, and in the flat reading the derates too, which
# the model must carry itself. Every port with a budget gets a delay of 0 from its clock, so that arrivals count from
# the clock pin in both readings.
set keep {^(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load)\M}
if {$reading eq "flat"} {
  set keep {^(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load|set_timing_derate)\M}
}
set channel [open $func_sdc]
set kept 0
foreach line [split [read $channel] \n] {
  if {[regexp $keep [string trim $line]]} {
    eval [string trim $line]
    incr kept
  }
}
close $channel
if {$kept == 0} {
  error "no constraint taken from $func_sdc"
}
set_propagated_clock [all_clocks]

set core_inputs [get_ports {serdes_rx_data[*] serdes_rx_phase[*] tbus_tod[*] tbus_tod_valid}]
set core_outputs [get_ports {serdes_tx_data[*] tbus_time[*] tbus_freq[*] tbus_status[*]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
  hresetn}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay 0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_input_delay 0 -clock hclk $fabric_inputs
set_output_delay 0 -clock hclk $fabric_outputs

# READINGS
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$build_dir/views_read_${corner}_$reading.tsv"}]
set out [open $table w]
puts $out [join {kind name ns} \t]
foreach port [concat $core_outputs $fabric_outputs] {
  set name [get_full_name $port]
  set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
  set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
  puts $out [join [list output_late $name [format %.5f $late]] \t]
  puts $out [join [list output_early $name [format %.5f $early]] \t]
}
foreach port [concat $core_inputs $fabric_inputs] {
  set name [get_full_name $port]
  puts $out [join [list input_setup $name [format %.5f [get_property $port slack_max]]] \t]
  puts $out [join [list input_hold $name [format %.5f [get_property $port slack_min]]] \t]
}

# Tree: the latest and earliest arrival at the clock pins of each clock's registers and SRAMs in the flat reading, and
# in the model's the slew and arrival at the block's clock pin, to which its tree arcs are added.
foreach clock {core_clk hclk} {
  if {$reading eq "flat"} {
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      error "no clock pin of $clock"
    }
    set late [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    set early [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_min_rise }]]
    puts $out [join [list tree_late $clock [format %.5f $late]] \t]
    puts $out [join [list tree_early $clock [format %.5f $early]] \t]
  } else {
    set pin [get_pins u_block/$clock]
    puts $out [join [list clock_slew $clock [format %.5f [get_property $pin slew_max_rise]]] \t]
    puts $out [join [list clock_late $clock [format %.5f [get_property $pin arrival_max_rise]]] \t]
    puts $out [join [list clock_early $clock [format %.5f [get_property $pin arrival_min_rise]]] \t]
  }
}
close $out
