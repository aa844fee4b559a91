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

# SCAN CHAINS
# The tester drives and strobes the chain ends a quarter of the shift period from the clock edge. The specification
# gives these pins no budget, so the three quarters left are a bound on their wires.
set_max_delay -ignore_clock_latency 30.0 -from [get_ports {scan_in[*]}]
# The chain outputs are bounded like the chain inputs.
set_max_delay -ignore_clock_latency 30.0 -to [get_ports {scan_out[*]}]

# FUNCTIONAL PINS
# Every flop loads its scan input in a shift and the tester does not strobe the functional outputs, so these pins carry
# nothing here. They are bounded by the shift period, since the specification gives them no budget in this mode.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {serdes_rx_data[*] serdes_rx_phase[*] tbus_tod[*] tbus_tod_valid
  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*]
  ahb_hready}]
# The functional outputs are bounded like the functional inputs.
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {serdes_tx_data[*] tbus_time[*] tbus_freq[*] tbus_status[*]
  ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# RESETS
# With the synchronizers bypassed each reset pin reaches the reset pins of its whole domain, so it is bounded by the
# shift period instead of one functional period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports core_rst_n]
# core_rst_n is held inactive through a shift, so removal is not checked from the pin.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is bounded like core_rst_n.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports hresetn]
# hresetn is held inactive through a shift, like core_rst_n.
set_false_path -hold -from [get_ports hresetn]

# REGISTER HANDSHAKE
set request_launch [get_pins {u_bridge.req*/CLK}]
set request_capture [get_pins {u_regs.u_req_sync.meta*/D u_regs.rb_write*/D u_regs.rb_addr*/D u_regs.rb_wdata*/D}]
set answer_launch [get_pins {u_regs.ack*/CLK}]
set answer_capture [get_pins {u_bridge.u_ack_sync.meta*/D u_bridge.ahb_hrdata*/D}]
# The two clocks shift apart on their own chains, and the handshake wires between them keep the functional bound of
# one core period in both directions.
set_max_delay -ignore_clock_latency 7.5 -from $request_launch -to $request_capture
# Hold between unrelated clocks has no meaning on the forward crossing, which is bounded above.
set_false_path -hold -from $request_launch -to $request_capture
# The return crossing keeps the same bound.
set_max_delay -ignore_clock_latency 7.5 -from $answer_launch -to $answer_capture
# Hold between unrelated clocks has no meaning on the return crossing, which is bounded above.
set_false_path -hold -from $answer_launch -to $answer_capture
