// Third DPLL channel behind its own reset synchronizer, as the block connects them, for the reset proof.
module stx_dpll_reset_channel
  import stx_pkg::*;
#(
  parameter bit QUIET_INPUTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n_in,           // core_rst_sync_n
  input  logic        test_mode,
  input  logic        test_en,            // scan_en

  input  logic [47:0] local_time,
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,

  output logic [3:0]  port_select,
  input  logic [QUADS-1:0]        q_fr_valid,
  input  logic [QUADS-1:0][1:0]   q_fr_chan,
  input  logic [QUADS-1:0][3:0]   q_fr_port,
  input  logic [QUADS-1:0][3:0]   q_fr_tag,
  input  logic [QUADS-1:0]        q_fr_aligned,
  input  logic [QUADS-1:0][47:0]  q_fr_marker,
  input  logic [QUADS-1:0][31:0]  q_fr_sec,
  input  logic [QUADS-1:0][31:0]  q_fr_ns,

  input  logic [PORTS-1:0][31:0]  delay,
  input  logic [PORTS-1:0]        delay_valid,

  output logic [47:0] chan_time,
  output logic [31:0] chan_freq,
  output logic        chan_enabled,
  output logic        chan_qualified,
  output logic        chan_holdover,

  // START VALUES
  input  logic [3:0]  start_bus_offset,
  input  logic [31:0] start_bus_wdata,
  input  logic [47:15] start_time_stage,
  input  logic [47:15] start_time_late,
  input  logic [3:0]  start_record_port,
  input  logic [3:0]  start_record_tag,
  input  logic        start_record_aligned,
  input  logic [47:0] start_record_marker,
  input  logic [31:0] start_record_ns,
  input  logic [22:0] start_record_seconds,
  input  logic [3:0]  start_last_tag,
  input  logic [47:0] start_error
);

  localparam logic [1:0] CHANNEL = 2'd2;

  // CLOCK AND RESET
  // The clock toggles at every step, and the synchronized core reset is low until the first rising edge.
  logic started = 1'b0;
  logic core_rst_sync_n;
  logic dpll_rst_n;

  stx_tag_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign core_rst_sync_n = started && rst_n_in;

  // The mutant's copy stands for g_dpll_rst[2] of the patched block.
`ifdef DPLL_RESET_MUTANT
  stx_reset_sync #(
    .TEST_MODE_STUCK (1'b1)
  ) u_rst_sync (
`else
  stx_reset_sync u_rst_sync (
`endif
    .clk       (clk),
    .rst_n_in  (core_rst_sync_n),
    .test_mode (test_mode),
    .rst_n_out (dpll_rst_n)
  );

  // START STATE
  // The proof pairs the two copies register by register, so each register without a reset starts from the same free
  // value in both.
  always_comb begin
    if (!started) begin
      assume (u_dpll.bus_offset == start_bus_offset);
      assume (u_dpll.bus_wdata == start_bus_wdata);
      assume (u_dpll.time_stage == start_time_stage);
      assume (u_dpll.time_late == start_time_late);
      assume (u_dpll.record_port == start_record_port);
      assume (u_dpll.record_tag == start_record_tag);
      assume (u_dpll.record_aligned == start_record_aligned);
      assume (u_dpll.record_marker == start_record_marker);
      assume (u_dpll.record_ns == start_record_ns);
      assume (u_dpll.record_seconds == start_record_seconds);
      assume (u_dpll.last_tag == start_last_tag);
      assume (u_dpll.error == start_error);
    end
  end

  // INPUTS WHILE THE SYNCHRONIZER HOLDS
  // The block proof (stx_dpll_reset_window) proves the register bus and turn terms on the whole block. scan_en low
  // is taken as given, as the block's equivalence proofs take it for all time. QUIET_INPUTS=0 drops the proved
  // terms, for the case that must be refuted.
  logic quiet;

  always_comb begin
    quiet = !rb_valid;
    for (int quad = 0; quad < QUADS; quad++) begin
      quiet = quiet && q_fr_chan[quad] != CHANNEL;
    end
  end

  always_comb begin
    if (QUIET_INPUTS && !u_rst_sync.released) begin
      assume (quiet);
    end
    if (!u_rst_sync.released) begin
      assume (!test_en);
    end
  end

  // A frame can still be taken under these assumptions.
  always_comb begin
    cover (u_dpll.accept);
  end

  // CHANNEL
  stx_dpll #(
    .CHANNEL (CHANNEL)
  ) u_dpll (
    .clk            (clk),
    .rst_n          (dpll_rst_n),
    .test_en        (test_en),
    .local_time     (local_time),
    .rb_valid       (rb_valid),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rdata       (rb_rdata),
    .port_select    (port_select),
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
    .chan_time      (chan_time),
    .chan_freq      (chan_freq),
    .chan_enabled   (chan_enabled),
    .chan_qualified (chan_qualified),
    .chan_holdover  (chan_holdover)
  );

endmodule
