// Tag unit with its clock, its reset at the start and the relations that the tag proof pairs by name.
module stx_tag_check
  import stx_pkg::*;
#(
  parameter int          QUAD         = 1,
  parameter logic [15:0] MUTANT_PORTS = 16'hffff
) (
  input  logic        clk,
  input  logic        rst_n_in,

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

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] quad_rdata,
  output logic [DPLL_CHANNELS-1:0][31:0] chan_rdata,

  input  logic [QUADS-1:0]        other_valid,
  input  logic [QUADS-1:0][1:0]   other_chan,
  input  logic [QUADS-1:0][1:0]   other_lane,
  input  logic [QUADS-1:0][3:0]   other_tag,
  input  logic [QUADS-1:0]        other_aligned,
  input  logic [QUADS-1:0][47:0]  other_marker,
  input  logic [QUADS-1:0][31:0]  other_sec,
  input  logic [QUADS-1:0][31:0]  other_ns,

  input  logic [PORTS-1:0][31:0]  delay,
  input  logic [PORTS-1:0]        delay_valid,

  output logic [DPLL_CHANNELS-1:0][3:0]  chan_port,
  output logic [DPLL_CHANNELS-1:0][47:0] chan_time,
  output logic [DPLL_CHANNELS-1:0][31:0] chan_freq,
  output logic [DPLL_CHANNELS-1:0]       chan_enabled,
  output logic [DPLL_CHANNELS-1:0]       chan_qualified,
  output logic [DPLL_CHANNELS-1:0]       chan_holdover
`ifdef TAG_RELATIONS
  ,
  output logic [3:0][3:0]                lane_tag_image,
  output logic [3:0]                     quad_tag_image,
  output logic                           quad_port_own,
  output logic                           quad_turn_range,
  output logic [DPLL_CHANNELS-1:0][3:0]  record_tag_image,
  output logic [DPLL_CHANNELS-1:0][3:0]  last_tag_image,
  output logic [DPLL_CHANNELS-1:0]       tag_advance_small
`endif
);

  // CLOCK AND RESET
  // The clock toggles at every step of the proof, and the reset is held until its first rising edge.
  logic started = 1'b0;
  logic rst_n;

  stx_tag_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && rst_n_in;

  // UNIT
  stx_tag_unit #(
    .QUAD (QUAD)
  ) u_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .serdes_rx_data  (serdes_rx_data),
    .serdes_rx_phase (serdes_rx_phase),
    .serdes_tx_data  (serdes_tx_data),
    .local_time      (local_time),
    .tod             (tod),
    .tod_valid       (tod_valid),
    .echo_fetch      (echo_fetch),
    .echo_fetch_port (echo_fetch_port),
    .q_smp_valid     (q_smp_valid),
    .q_smp_port      (q_smp_port),
    .q_smp_data      (q_smp_data),
    .q_echo_clear    (q_echo_clear),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .quad_rdata      (quad_rdata),
    .chan_rdata      (chan_rdata),
    .other_valid     (other_valid),
    .other_chan      (other_chan),
    .other_lane      (other_lane),
    .other_tag       (other_tag),
    .other_aligned   (other_aligned),
    .other_marker    (other_marker),
    .other_sec       (other_sec),
    .other_ns        (other_ns),
    .delay           (delay),
    .delay_valid     (delay_valid),
    .chan_port       (chan_port),
    .chan_time       (chan_time),
    .chan_freq       (chan_freq),
    .chan_enabled    (chan_enabled),
    .chan_qualified  (chan_qualified),
    .chan_holdover   (chan_holdover)
  );

  // TAG RELATIONS
  // Each relation is an output of the same name in both copies, so the proof holds it equal between them. Where
  // MUTANT_PORTS marks a port, the RTL's tag t stands in the mutant as 2t + 1, that is {t[2:0], 1}, and elsewhere
  // as t. A copy taken from another quad is the same value in both, and a copy not valid counts as 0 in both.
`ifdef TAG_RELATIONS
  localparam logic [1:0] QUAD_ID = 2'(QUAD);

  function automatic logic [3:0] image(logic [3:0] port, logic [3:0] value);
`ifdef TAG_MUTANT
    return value;
`else
    return (port[3:2] == QUAD_ID && MUTANT_PORTS[port]) ? {value[2:0], 1'b1} : value;
`endif
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_tag_image[lane] = image({QUAD_ID, 2'(lane)}, u_unit.u_quad.g_lane[lane].u_lane.u_rx.tag);
  end

  assign quad_tag_image = !u_unit.u_quad.q_fr_valid ? 4'd0 :
                          image(u_unit.u_quad.q_fr_port, u_unit.u_quad.q_fr_tag);

  // Invariants of the RTL copy alone, which the mutant's copy states as constants.
`ifdef TAG_MUTANT
  assign quad_port_own   = 1'b1;
  assign quad_turn_range = 1'b1;
`else
  assign quad_port_own   = !u_unit.u_quad.q_fr_valid || u_unit.u_quad.q_fr_port[3:2] == QUAD_ID;
  assign quad_turn_range = u_unit.u_quad.turn <= 2'(DPLL_CHANNELS - 1);
`endif

  // Per channel: the record's tag while it is valid, the last tag while it is known, and in the RTL the advance
  // between two frames seen from this quad, which is at most one step.
  for (genvar chan = 0; chan < DPLL_CHANNELS; chan++) begin : g_chan
    assign record_tag_image[chan] = !u_unit.g_dpll[chan].u_dpll.record_valid ? 4'd0 :
                                    image(u_unit.g_dpll[chan].u_dpll.record_port,
                                          u_unit.g_dpll[chan].u_dpll.record_tag);
    assign last_tag_image[chan]   = !u_unit.g_dpll[chan].u_dpll.tag_known ? 4'd0 :
                                    image(u_unit.g_dpll[chan].u_dpll.port_select,
                                          u_unit.g_dpll[chan].u_dpll.last_tag);
`ifdef TAG_MUTANT
    assign tag_advance_small[chan] = 1'b1;
`else
    assign tag_advance_small[chan] = !(u_unit.g_dpll[chan].u_dpll.seen && u_unit.g_dpll[chan].u_dpll.tag_known &&
                                       u_unit.g_dpll[chan].u_dpll.port_select[3:2] == QUAD_ID) ||
                                     u_unit.g_dpll[chan].u_dpll.record_tag - u_unit.g_dpll[chan].u_dpll.last_tag <= 4'd1;
`endif
  end
`endif

endmodule
