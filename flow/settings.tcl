# PATHS
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/stx"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
# The layout is read back at sign-off with the platform's technology LEF, whose via rules have other names than the
# kit's, so the flow takes the same LEF to keep its DEF readable there.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set func_sdc constraints/stx_func.sdc
set netlist $build_dir/synth.v
set top stx
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
# The outline was fixed at RTL freeze, from the frozen netlist at 52% utilization with an aspect of 1.6, and no
# longer follows the netlist.
set core_width 2714.40             ;# 5,655 sites
set core_height 1697.22            ;# 449 rows
set target_utilization 0.52        ;# ceiling for the floorplan check
set aspect_ratio 1.6               ;# width over height, long side south
set core_margin_x 4.80
set core_margin_y 7.56             ;# two rows
set site CoreSite
set row_height 3.78
set site_width 0.48
set macro_halo 10.0
set sram_channel 90.0              ;# between the two rows of a cluster
set sram_gap 10.0                  ;# between the two macros of a row
set capture_rows 2                 ;# DOUT capture flops along each side of a channel
set mouth_register_columns 4       ;# cluster registers in a block at the channel mouth
set mouth_register_pitch 19.2
set mouth_width 40.0               ;# soft blockage in front of each channel mouth
set lanes 16
set quads 4
set south_band_density 0.58        ;# quad regions are sized from the lane and quad area at this density
set dpll_density 0.55               ;# at most, in the middle band
set echo_region_width 1400.0       ;# at most; the corridor between the clusters bounds it
set echo_region_density 0.50
set north_pin_strip 40.0           ;# between the echo region and the north edge, for the time bus registers

# Instance patterns of the units; the first index of a match is the quad, lane, macro or channel.
set quad_pattern {^g_quad\\?\[([0-9]+)\\?\]}
set dpll_pattern {^g_dpll\\?\[([0-9]+)\\?\]}
set echo_pattern {^u_echo[./]}

# PINS
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set west_pin_span {0.30 0.70}      ;# shares of the height, from the south
set east_pin_span {0.30 0.70}
set north_pin_span 480.0           ;# centred on the north edge

# POWER GRID
set followpin_width 0.44
# Metal5 straps stay narrower than 1.4 um: wider ones break the via stacks of the VSS follow-pins (PDN-0179).
set metal5_strap_width 1.2
set metal5_strap_pitch 30.24         ;# eight rows, VDD and VSS four rows apart
set metal5_strap_offset 1.89         ;# centred between two follow-pins, clear of their via stacks
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6
set macro_metal5_width 1.8
set macro_metal5_pitch 9.0

# SCAN
set scan_chains 32
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set port_buffer_cell sg13g2_buf_2
set hclk_chain 0
# Registers that may not end a chain: the first stage of every synchronizer.
set sync_first_stage_pattern {*u_*sync*}

# PLACEMENT
set place_density 0.60
set padded_cells {sg13g2_mux4_1}
set port_register_depth 30.0       ;# port registers lie this close to the south edge
set max_wire_length 1500.0          ;# about where a repeater starts to pay for itself at the slow corner (RSZ-0065)
set setup_margin 0.0
set routing_layers Metal2-Metal5   ;# Metal1 carries the follow-pins and the cells' pins
set routing_adjustment 0.3

# CLOCK TREE
set clock_leaf_sinks 6             ;# two under the kit's fanout limit, for the ECO
set clock_max_fanout 8
set clock_leaf_diameter 80.0
set clock_max_skew 0.15
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set timed_ports {serdes_* tbus_* ahb_* hresetn}
set port_register_spread 0.02      ;# of the period, from the mean arrival
set hold_margin 0.1                ;# the SRAM inputs need it

# ROUTING
# Global routing alone takes these: Metal2 and Metal3 are left to pin access and short hops, which keeps detailed
# routing fast.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10              ;# percent under the antenna ratio
# Plain fill only: the decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set rc_scales {slow 1.12 fast 0.88}  ;# capacitance of the maximum and minimum RC corners over nominal
set eco_watch_slack 0.5            ;# base paths under this setup slack at the slow corner
set eco_watch_length 150.0         ;# of wire, from which a net on such a path is watched
set eco_tap_buffer sg13g2_buf_2
set eco_setup_floor 0.12           ;# on the flow's extraction, which reads up to 30 ps off sign-off's either way
set eco_hold_target 0.05

# A run may take other settings from a file of its own.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
