// Whole block from the core reset, with the third channel's inputs checked while its reset synchronizer holds.
module stx_dpll_reset_window
  import stx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [159:0] serdes_rx_data,
  input  logic [127:0] serdes_rx_phase,
  input  logic [79:0]  tbus_tod,
  input  logic         tbus_tod_valid,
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
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in
);

  localparam int          CHANNEL = 2;
  localparam logic [1:0]  TURN    = 2'(CHANNEL);

  // START
  // Both clocks and every input are free at every step, so the clocks keep no ratio or phase. Only the core
  // reset pin is low at the first step.
  stx_reset_start u_start (
    .rst_n (core_rst_n)
  );

  // BLOCK
  // The outputs are left open, so only the logic behind the checked signals stays in the model. The proof script
  // also cuts the third channel's outputs free, so whatever that channel does, the rest of the block still holds.
  stx u_stx (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .serdes_rx_data  (serdes_rx_data),
    .serdes_rx_phase (serdes_rx_phase),
    .serdes_tx_data  (),
    .tbus_tod        (tbus_tod),
    .tbus_tod_valid  (tbus_tod_valid),
    .tbus_time       (),
    .tbus_freq       (),
    .tbus_status     (),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // CHANNEL INPUTS WHILE ITS SYNCHRONIZER HOLDS
  // The same terms that the channel proof (stx_dpll_reset_channel) assumes: no register bus request, and no quad
  // gives the channel its turn.
  logic holding;
  logic quiet;

  assign holding = !u_stx.g_dpll_rst[CHANNEL].u_rst_sync.released;

  always_comb begin
    quiet = !u_stx.rb_valid;
    for (int quad = 0; quad < QUADS; quad++) begin
      quiet = quiet && u_stx.q_fr_chan[quad] != TURN;
    end
  end

  always_comb begin
    if (holding) begin
      assert (quiet);
    end
  end

  // Both terms do occur once the synchronizer has released.
  always_comb begin
    if (!holding) begin
      cover (u_stx.rb_valid);
      cover (u_stx.q_fr_chan[0] == TURN);
    end
  end

endmodule
