// STX backplane timing transceiver, top level.
module stx
  import stx_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // SERDES BANK, SOUTH EDGE
  input  logic [159:0] serdes_rx_data,
  input  logic [127:0] serdes_rx_phase,
  output logic [159:0] serdes_tx_data,

  // TIME BUS, NORTH EDGE
  input  logic [79:0]  tbus_tod,
  input  logic         tbus_tod_valid,
  output logic [47:0]  tbus_time,
  output logic [31:0]  tbus_freq,
  output logic [7:0]   tbus_status,

  // AHB-LITE, WEST EDGE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // SCAN, EAST EDGE
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,           // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int UNITS     = QUADS + DPLL_CHANNELS + 2;
  localparam int UNIT_ECHO = QUADS + DPLL_CHANNELS;
  localparam int UNIT_TIME = QUADS + DPLL_CHANNELS + 1;

  // RESETS AND TEST
  logic core_rst_sync_n;
  logic hrst_sync_n;
  logic test_en;

  stx_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  stx_reset_sync u_hrst_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_sync_n)
  );

  assign test_en  = scan_en;
  assign scan_out = '0;

  // UNIT RESETS
  // One synchronizer cannot release every reset pin across the die in one cycle, so each unit has a local stage fed
  // from the synchronized reset. All units therefore leave reset in the same cycle, two cycles after local time.
  logic [QUADS-1:0]         quad_rst_n;
  logic [DPLL_CHANNELS-1:0] dpll_rst_n;
  logic                     echo_rst_n;

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad_rst
    stx_reset_sync u_rst_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_sync_n),
      .test_mode (test_mode),
      .rst_n_out (quad_rst_n[quad])
    );
  end

  for (genvar chan = 0; chan < DPLL_CHANNELS; chan++) begin : g_dpll_rst
    stx_reset_sync u_rst_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_sync_n),
      .test_mode (test_mode),
      .rst_n_out (dpll_rst_n[chan])
    );
  end

  stx_reset_sync u_echo_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .test_mode (test_mode),
    .rst_n_out (echo_rst_n)
  );

  // TIME BUS INPUT REGISTERS
  logic [79:0] tod_q;
  logic        tod_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tod_valid_q <= 1'b0;
    end else begin
      tod_valid_q <= tbus_tod_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tod_q <= tbus_tod;
  end

  // LOCAL TIME
  logic [47:0]            local_time;
  logic [UNITS-1:0][31:0] unit_rdata;
  logic                   rb_valid;
  logic                   rb_write;
  logic [11:2]            rb_addr;
  logic [31:0]            rb_wdata;

  stx_time u_time (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_en    (test_en),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rdata   (unit_rdata[UNIT_TIME]),
    .local_time (local_time)
  );

  // REGISTER BUS ROOT
  logic        req;
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic [1:0]  active;

  stx_regs #(
    .UNITS (UNITS)
  ) u_regs (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_en    (test_en),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .unit_rdata (unit_rdata),
    .active     (active)
  );

  // QUADS
  logic [DPLL_CHANNELS-1:0][3:0] chan_port;
  logic [QUADS-1:0]              q_fr_valid;
  logic [QUADS-1:0][1:0]         q_fr_chan;
  logic [QUADS-1:0][3:0]         q_fr_port;
  logic [QUADS-1:0][3:0]         q_fr_tag;
  logic [QUADS-1:0]              q_fr_aligned;
  logic [QUADS-1:0][47:0]        q_fr_marker;
  logic [QUADS-1:0][31:0]        q_fr_sec;
  logic [QUADS-1:0][31:0]        q_fr_ns;
  logic                          echo_fetch;
  logic [3:0]                    echo_fetch_port;
  logic [QUADS-1:0]              q_smp_valid;
  logic [QUADS-1:0][3:0]         q_smp_port;
  logic [QUADS-1:0][31:0]        q_smp_data;
  logic [QUADS-1:0][3:0]         q_echo_clear;

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    stx_quad #(
      .QUAD (quad)
    ) u_quad (
      .clk             (core_clk),
      .rst_n           (quad_rst_n[quad]),
      .test_en         (test_en),
      .serdes_rx_data  (serdes_rx_data[40*quad +: 40]),
      .serdes_rx_phase (serdes_rx_phase[32*quad +: 32]),
      .serdes_tx_data  (serdes_tx_data[40*quad +: 40]),
      .local_time      (local_time),
      .tod             (tod_q),
      .tod_valid       (tod_valid_q),
      .rb_valid        (rb_valid),
      .rb_write        (rb_write),
      .rb_addr         (rb_addr),
      .rb_wdata        (rb_wdata),
      .rb_rdata        (unit_rdata[quad]),
      .chan_port       (chan_port),
      .q_fr_valid      (q_fr_valid[quad]),
      .q_fr_chan       (q_fr_chan[quad]),
      .q_fr_port       (q_fr_port[quad]),
      .q_fr_tag        (q_fr_tag[quad]),
      .q_fr_aligned    (q_fr_aligned[quad]),
      .q_fr_marker     (q_fr_marker[quad]),
      .q_fr_sec        (q_fr_sec[quad]),
      .q_fr_ns         (q_fr_ns[quad]),
      .echo_fetch      (echo_fetch),
      .echo_fetch_port (echo_fetch_port),
      .q_smp_valid     (q_smp_valid[quad]),
      .q_smp_port      (q_smp_port[quad]),
      .q_smp_data      (q_smp_data[quad]),
      .q_echo_clear    (q_echo_clear[quad])
    );
  end

  // ECHO ENGINE
  logic [PORTS-1:0][31:0] delay;
  logic [PORTS-1:0]       delay_valid;

  stx_echo u_echo (
    .clk             (core_clk),
    .rst_n           (echo_rst_n),
    .test_en         (test_en),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rdata        (unit_rdata[UNIT_ECHO]),
    .echo_fetch      (echo_fetch),
    .echo_fetch_port (echo_fetch_port),
    .q_smp_valid     (q_smp_valid),
    .q_smp_port      (q_smp_port),
    .q_smp_data      (q_smp_data),
    .echo_clear      (q_echo_clear),
    .delay           (delay),
    .delay_valid     (delay_valid)
  );

  // DPLL CHANNELS
  logic [DPLL_CHANNELS-1:0][47:0] chan_time;
  logic [DPLL_CHANNELS-1:0][31:0] chan_freq;
  logic [DPLL_CHANNELS-1:0]       chan_enabled;
  logic [DPLL_CHANNELS-1:0]       chan_qualified;
  logic [DPLL_CHANNELS-1:0]       chan_holdover;

  for (genvar chan = 0; chan < DPLL_CHANNELS; chan++) begin : g_dpll
    stx_dpll #(
      .CHANNEL (chan)
    ) u_dpll (
      .clk            (core_clk),
      .rst_n          (dpll_rst_n[chan]),
      .test_en        (test_en),
      .local_time     (local_time),
      .rb_valid       (rb_valid),
      .rb_write       (rb_write),
      .rb_addr        (rb_addr),
      .rb_wdata       (rb_wdata),
      .rb_rdata       (unit_rdata[QUADS + chan]),
      .port_select    (chan_port[chan]),
      .q_fr_valid     (q_fr_valid),
      .q_fr_chan      (q_fr_chan),
      .q_fr_port      (q_fr_port),
      .q_fr_tag       (q_fr_tag),
      .q_fr_aligned   (q_fr_aligned),
      .q_fr_marker    (q_fr_marker),
      .q_fr_sec       (q_fr_sec),
      .q_fr_ns        (q_fr_ns),
      .delay          (delay),
      .delay_valid    (delay_valid),
      .chan_time      (chan_time[chan]),
      .chan_freq      (chan_freq[chan]),
      .chan_enabled   (chan_enabled[chan]),
      .chan_qualified (chan_qualified[chan]),
      .chan_holdover  (chan_holdover[chan])
    );
  end

  // TIME BUS OUTPUT
  // A channel's accumulator reaches the pins through the select register and
  // the port register, the depth that its phase detector allows for.
  logic [1:0]  active_chan;
  logic [47:0] mux_time;
  logic [31:0] mux_freq;
  logic [7:0]  mux_status;

  assign active_chan = (active < 2'(DPLL_CHANNELS)) ? active : 2'd0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      mux_time    <= '0;
      mux_freq    <= '0;
      mux_status  <= '0;
      tbus_time   <= '0;
      tbus_freq   <= '0;
      tbus_status <= '0;
    end else begin
      mux_time    <= chan_time[active_chan];
      mux_freq    <= chan_freq[active_chan];
      mux_status  <= {3'b000,
                      chan_holdover[active_chan],
                      chan_qualified[active_chan],
                      chan_enabled[active_chan],
                      active_chan};
      tbus_time   <= mux_time;
      tbus_freq   <= mux_freq;
      tbus_status <= mux_status;
    end
  end

  // AHB-LITE SLAVE
  stx_ahb_bridge u_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hrst_n        (hrst_sync_n),
    .core_rst_n    (core_rst_sync_n),
    .test_en       (test_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

endmodule
