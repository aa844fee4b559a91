# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# The scan enable is low in functional mode, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode: clock gates follow their enables and resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# SCAN CHAINS
# The chain ends carry no function here, and the specification gives them no budget, so their wires are only bounded,
# by the shorter period.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {scan_in[*]}]
# The chain outputs are bounded like the chain inputs.
set_max_delay -ignore_clock_latency 7.5 -to [get_ports {scan_out[*]}]

# RESETS
# hresetn is released on an hclk edge as AHB-Lite requires, and HREADYOUT and HRESP load it as a synchronous input,
# so it is timed like the AHB-Lite inputs.
set_input_delay {*}$fabric_outside -max 4.5 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]
# core_rst_n is asynchronous to both clocks and released through its synchronizer, so only its wire to the
# synchronizers and the bridge's core-reset flag is bounded, by one core period.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports core_rst_n]
# The release of core_rst_n is retimed by its synchronizer, so removal is not checked from the pin.
set_false_path -hold -from [get_ports core_rst_n]

# REGISTER HANDSHAKE
set request_launch [get_pins {u_bridge.req*/CLK}]
set request_capture [get_pins {u_regs.u_req_sync.meta*/D u_regs.rb_write*/D u_regs.rb_addr*/D u_regs.rb_wdata*/D}]
set answer_launch [get_pins {u_regs.ack*/CLK}]
set answer_capture [get_pins {u_bridge.u_ack_sync.meta*/D u_bridge.ahb_hrdata*/D}]
set flag_launch [get_pins {u_core_rst_sync.u_release.q*/CLK}]
set flag_clear [get_pins {u_bridge.u_core_release.*/RESET_B}]
# The request and the held address, write flag and data cross to core_clk. The request passes a two-flop
# synchronizer, and the held registers are stable for its two stages before the core loads them, so these wires are
# bounded by one core period.
set_max_delay -ignore_clock_latency 7.5 -from $request_launch -to $request_capture
# Hold between unrelated clocks has no meaning on the forward crossing, which is bounded above.
set_false_path -hold -from $request_launch -to $request_capture
# The acknowledge and the read data cross back to hclk under the same scheme and bound.
set_max_delay -ignore_clock_latency 7.5 -from $answer_launch -to $answer_capture
# Hold between unrelated clocks has no meaning on the return crossing, which is bounded above.
set_false_path -hold -from $answer_launch -to $answer_capture
# The synchronized core reset clears the bridge's core-reset flag asynchronously, and the flag's release is retimed
# by two hclk stages, so this wire is bounded like the handshake.
set_max_delay -ignore_clock_latency 7.5 -from $flag_launch -to $flag_clear
# Removal against an unrelated clock has no meaning on the core-reset flag, whose release is retimed.
set_false_path -hold -from $flag_launch -to $flag_clear
