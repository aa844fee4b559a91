// One quad and every DPLL channel: the lane tags with all of their readers.
module stx_tag_unit
  import stx_pkg::*;
#(
  parameter int QUAD = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // QUAD PORTS
  input  logic [39:0] serdes_rx_data,
  input  logic [31:0] serdes_rx_phase,
  output logic [39:0] serdes_tx_data,
  input  logic [47:0] local_time,
  input  logic [79:0] tod,
  input  logic        tod_valid,
  input  logic        echo_fetch,
  input  logic [3:0]  echo_fetch_port,
  output logic        q_smp_valid,
  output logic [3:0]  q_smp_port,
  output logic [31:0] q_smp_data,
  output logic [3:0]  q_echo_clear,

  // REGISTER BUS
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] quad_rdata,
  output logic [DPLL_CHANNELS-1:0][31:0] chan_rdata,

  // OTHER QUADS' GATHER REGISTERS
  // A quad loads its port field only with a select that lies in it, so the quad number is fixed here.
  input  logic [QUADS-1:0]        other_valid,
  input  logic [QUADS-1:0][1:0]   other_chan,
  input  logic [QUADS-1:0][1:0]   other_lane,
  input  logic [QUADS-1:0][3:0]   other_tag,
  input  logic [QUADS-1:0]        other_aligned,
  input  logic [QUADS-1:0][47:0]  other_marker,
  input  logic [QUADS-1:0][31:0]  other_sec,
  input  logic [QUADS-1:0][31:0]  other_ns,

  // DELAYS
  input  logic [PORTS-1:0][31:0]  delay,
  input  logic [PORTS-1:0]        delay_valid,

  // CHANNEL OUTPUTS
  output logic [DPLL_CHANNELS-1:0][3:0]  chan_port,
  output logic [DPLL_CHANNELS-1:0][47:0] chan_time,
  output logic [DPLL_CHANNELS-1:0][31:0] chan_freq,
  output logic [DPLL_CHANNELS-1:0]       chan_enabled,
  output logic [DPLL_CHANNELS-1:0]       chan_qualified,
  output logic [DPLL_CHANNELS-1:0]       chan_holdover
);

  // GATHER
  logic [QUADS-1:0]        q_fr_valid;
  logic [QUADS-1:0][1:0]   q_fr_chan;
  logic [QUADS-1:0][3:0]   q_fr_port;
  logic [QUADS-1:0][3:0]   q_fr_tag;
  logic [QUADS-1:0]        q_fr_aligned;
  logic [QUADS-1:0][47:0]  q_fr_marker;
  logic [QUADS-1:0][31:0]  q_fr_sec;
  logic [QUADS-1:0][31:0]  q_fr_ns;

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_other
    if (quad != QUAD) begin : g_free
      assign q_fr_valid[quad]   = other_valid[quad];
      assign q_fr_chan[quad]    = other_chan[quad];
      assign q_fr_port[quad]    = {2'(quad), other_lane[quad]};
      assign q_fr_tag[quad]     = other_tag[quad];
      assign q_fr_aligned[quad] = other_aligned[quad];
      assign q_fr_marker[quad]  = other_marker[quad];
      assign q_fr_sec[quad]     = other_sec[quad];
      assign q_fr_ns[quad]      = other_ns[quad];
    end
  end

  // QUAD
  stx_quad #(
    .QUAD (QUAD)
  ) u_quad (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .serdes_rx_data  (serdes_rx_data),
    .serdes_rx_phase (serdes_rx_phase),
    .serdes_tx_data  (serdes_tx_data),
    .local_time      (local_time),
    .tod             (tod),
    .tod_valid       (tod_valid),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rdata        (quad_rdata),
    .chan_port       (chan_port),
    .q_fr_valid      (q_fr_valid[QUAD]),
    .q_fr_chan       (q_fr_chan[QUAD]),
    .q_fr_port       (q_fr_port[QUAD]),
    .q_fr_tag        (q_fr_tag[QUAD]),
    .q_fr_aligned    (q_fr_aligned[QUAD]),
    .q_fr_marker     (q_fr_marker[QUAD]),
    .q_fr_sec        (q_fr_sec[QUAD]),
    .q_fr_ns         (q_fr_ns[QUAD]),
    .echo_fetch      (echo_fetch),
    .echo_fetch_port (echo_fetch_port),
    .q_smp_valid     (q_smp_valid),
    .q_smp_port      (q_smp_port),
    .q_smp_data      (q_smp_data),
    .q_echo_clear    (q_echo_clear)
  );

  // DPLL CHANNELS
  for (genvar chan = 0; chan < DPLL_CHANNELS; chan++) begin : g_dpll
    stx_dpll #(
      .CHANNEL (chan)
    ) u_dpll (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .local_time     (local_time),
      .rb_valid       (rb_valid),
      .rb_write       (rb_write),
      .rb_addr        (rb_addr),
      .rb_wdata       (rb_wdata),
      .rb_rdata       (chan_rdata[chan]),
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

endmodule
