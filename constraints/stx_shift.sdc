# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Scan shift: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: clock gates are held open and the reset synchronizers are bypassed, so resets follow the pins.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {serdes_rx_data[*] serdes_rx_phase[*] serdes_tx_data[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# SCAN CHAINS
# The tester drives and strobes the chain ends a quarter of the shift period from the clock edge.
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# SERDES BANK
set serdes_inputs [get_ports {serdes_rx_data[*] serdes_rx_phase[*]}]
set serdes_outputs [get_ports {serdes_tx_data[*]}]
set_input_delay {*}$core_outside -max 4.9 $serdes_inputs
set_input_delay {*}$core_outside -min 0.0 $serdes_inputs
set_output_delay {*}$core_outside -max 4.9 $serdes_outputs
set_output_delay {*}$core_outside -min 0.0 $serdes_outputs

# TIME BUS
set tbus_inputs [get_ports {tbus_tod[*] tbus_tod_valid}]
set tbus_outputs [get_ports {tbus_time[*] tbus_freq[*] tbus_status[*]}]
set_input_delay {*}$core_outside -max 3.0 $tbus_inputs
set_input_delay {*}$core_outside -min 0.0 $tbus_inputs
set_output_delay {*}$core_outside -max 3.0 $tbus_outputs
set_output_delay {*}$core_outside -min 0.0 $tbus_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 4.5 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 4.5 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# RESETS
# Both resets are asynchronous to either clock: their pins get an arrival without a clock, and the bounds below.
set_input_delay 0.0 [get_ports {core_rst_n hresetn}]
# With the synchronizers bypassed each reset pin reaches the reset pins of its whole domain, so it is bounded
# by the shift period instead of one functional period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports core_rst_n]
# Resets are held inactive through a shift, so removal is not checked from the pin.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is bounded like core_rst_n.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports hresetn]
# hresetn is held inactive through a shift, like core_rst_n.
set_false_path -hold -from [get_ports hresetn]

# REGISTER HANDSHAKE
# The two clocks shift apart on their own chains, and the handshake wires between them keep the functional
# bound of one core period.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks hclk] -to [get_clocks core_clk]
# The crossing from hclk is bounded above; a hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The crossing back to hclk is bounded like the forward one.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks hclk]
# The crossing to hclk is bounded above; a hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
