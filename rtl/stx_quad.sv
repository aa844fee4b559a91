// Four lanes and the first registered stage of every gather.
module stx_quad
  import stx_pkg::*;
#(
  parameter int QUAD = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // SERDES PINS
  input  logic [39:0] serdes_rx_data,
  input  logic [31:0] serdes_rx_phase,
  output logic [39:0] serdes_tx_data,

  // TIME
  input  logic [47:0] local_time,         // LT(n) in cycle n
  input  logic [79:0] tod,                // tbus_tod at the pins in cycle n-1
  input  logic        tod_valid,

  // REGISTER BUS
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,

  // DPLL GATHER
  input  logic [DPLL_CHANNELS-1:0][3:0] chan_port,
  output logic        q_fr_valid,
  output logic [1:0]  q_fr_chan,
  output logic [3:0]  q_fr_port,
  output logic [3:0]  q_fr_tag,
  output logic        q_fr_aligned,
  output logic [47:0] q_fr_marker,
  output logic [31:0] q_fr_sec,
  output logic [31:0] q_fr_ns,

  // ECHO GATHER
  input  logic        echo_fetch,
  input  logic [3:0]  echo_fetch_port,
  output logic        q_smp_valid,
  output logic [3:0]  q_smp_port,
  output logic [31:0] q_smp_data,
  output logic [3:0]  q_echo_clear
);

  localparam logic [1:0] QUAD_ID   = 2'(QUAD);
  localparam logic [1:0] LAST_TURN = 2'(DPLL_CHANNELS - 1);

  // LANE INPUT REGISTERS
  logic [47:0] lane_time;
  logic [79:0] lane_tod;
  logic        lane_tod_valid;
  logic        lane_rb_valid;
  logic        lane_rb_write;
  logic [11:2] lane_rb_addr;
  logic [31:0] lane_rb_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_time      <= '0;
      lane_tod_valid <= 1'b0;
      lane_rb_valid  <= 1'b0;
    end else begin
      lane_time      <= local_time;
      lane_tod_valid <= tod_valid;
      lane_rb_valid  <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_tod      <= tod;
    lane_rb_write <= rb_write;
    lane_rb_addr  <= rb_addr;
    lane_rb_wdata <= rb_wdata;
  end

  // LANES
  logic [3:0][31:0] lane_rdata;
  logic [3:0]       fr_aligned;
  logic [3:0][3:0]  fr_tag;
  logic [3:0][47:0] fr_marker;
  logic [3:0][31:0] fr_sec;
  logic [3:0][31:0] fr_ns;
  logic [3:0]       smp_valid;
  logic [3:0][31:0] smp_data;
  logic [3:0]       smp_pop;
  logic [3:0]       echo_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    stx_lane #(
      .PORT (4 * QUAD + lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .serdes_rx_data  (serdes_rx_data[10*lane +: 10]),
      .serdes_rx_phase (serdes_rx_phase[8*lane +: 8]),
      .serdes_tx_data  (serdes_tx_data[10*lane +: 10]),
      .local_time      (lane_time),
      .tod             (lane_tod),
      .tod_valid       (lane_tod_valid),
      .rb_valid        (lane_rb_valid),
      .rb_write        (lane_rb_write),
      .rb_addr         (lane_rb_addr),
      .rb_wdata        (lane_rb_wdata),
      .rb_rdata        (lane_rdata[lane]),
      .fr_aligned      (fr_aligned[lane]),
      .fr_tag          (fr_tag[lane]),
      .fr_marker       (fr_marker[lane]),
      .fr_sec          (fr_sec[lane]),
      .fr_ns           (fr_ns[lane]),
      .smp_valid       (smp_valid[lane]),
      .smp_data        (smp_data[lane]),
      .smp_pop         (smp_pop[lane]),
      .echo_clear      (echo_clear[lane])
    );
  end

  // READ DATA
  // The lanes answer in the cycle of the request; the answer is held until the next one.
  logic read_clk;

  stx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (lane_rb_valid || !rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= lane_rdata[0] | lane_rdata[1] | lane_rdata[2] | lane_rdata[3];
    end
  end

  // DPLL GATHER
  // One register set serves the channels in turn, one channel a cycle.
  logic [1:0]      turn;
  logic [3:0][3:0] turn_ports;             // the channels' selects, padded to four turns
  logic [3:0]      turn_port;
  logic [1:0]      turn_lane;
  logic            turn_hit;

  always_comb begin
    turn_ports = '0;
    turn_ports[DPLL_CHANNELS-1:0] = chan_port;
  end

  assign turn_port = turn_ports[turn];
  assign turn_lane = turn_port[1:0];
  assign turn_hit  = turn_port[3:2] == QUAD_ID;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= 2'd0;
      q_fr_valid <= 1'b0;
      q_fr_chan  <= 2'd0;
    end else begin
      turn       <= (turn == LAST_TURN) ? 2'd0 : turn + 2'd1;
      q_fr_valid <= turn_hit;
      q_fr_chan  <= turn;
    end
  end

  // Frame registers
  // The enable comes from the channels' select registers, since no register of the quad knows the selects ahead.
  logic frame_clk;

  stx_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (turn_hit),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    q_fr_port    <= turn_port;
    q_fr_tag     <= fr_tag[turn_lane];
    q_fr_aligned <= fr_aligned[turn_lane];
    q_fr_marker  <= fr_marker[turn_lane];
    q_fr_sec     <= fr_sec[turn_lane];
    q_fr_ns      <= fr_ns[turn_lane];
  end

  // ECHO GATHER
  // The staged sample is kept until the next fetch, and dropped at once if
  // its lane is cleared meanwhile.
  logic [1:0] fetch_lane;
  logic       fetch_hit;

  assign fetch_lane = echo_fetch_port[1:0];
  assign fetch_hit  = echo_fetch && echo_fetch_port[3:2] == QUAD_ID;

  always_comb begin
    smp_pop = '0;
    smp_pop[fetch_lane] = fetch_hit && smp_valid[fetch_lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_smp_valid  <= 1'b0;
      q_smp_port   <= 4'd0;
      q_echo_clear <= '0;
    end else begin
      if (fetch_hit) begin
        q_smp_port <= echo_fetch_port;
      end
      if (echo_fetch) begin
        q_smp_valid <= fetch_hit && smp_valid[fetch_lane] && !echo_clear[fetch_lane];
      end else if (echo_clear[q_smp_port[1:0]]) begin
        q_smp_valid <= 1'b0;
      end
      q_echo_clear <= echo_clear;
    end
  end

  // Sample data
  // The port register has a reset, which this gate must not take, so it keeps its multiplexer.
  logic sample_clk;

  stx_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (fetch_hit),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    q_smp_data <= smp_data[fetch_lane];
  end

endmodule
