// One port lane: SerDes port registers, receiver, transmitter, lane registers and counters.
module stx_lane
  import stx_pkg::*;
  import stx_code_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,            // clock gate test enable (scan_en)

  // SERDES PINS
  input  logic [9:0]  serdes_rx_data,
  input  logic [7:0]  serdes_rx_phase,
  output logic [9:0]  serdes_tx_data,

  // TIME
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] local_time,         // LT(n-1) in cycle n, from the quad register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0] tod,                // tbus_tod at the pins in cycle n-2, from the quad register
  input  logic        tod_valid,

  // REGISTER BUS
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,           // every lane register is 16 bits or narrower
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rb_rdata,

  // FRAME RECORD
  output logic        fr_aligned,
  output logic [3:0]  fr_tag,
  output logic [47:0] fr_marker,
  output logic [31:0] fr_sec,
  output logic [31:0] fr_ns,

  // ECHO SAMPLES
  output logic        smp_valid,
  output logic [31:0] smp_data,
  input  logic        smp_pop,
  output logic        echo_clear
);

  // PORT REGISTERS
  logic [9:0]  rx_word;
  logic [7:0]  rx_phase;
  logic [9:0]  tx_symbol;
  logic        running;

  always_ff @(posedge clk) begin
    rx_word <= serdes_rx_data;
    rx_phase <= serdes_rx_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serdes_tx_data <= K28_0_RDN;
    end else begin
      serdes_tx_data <= running ? tx_symbol : K28_0_RDN;
    end
  end

  // LOCAL TIME
  // Local time is a whole number of 7.5 ns steps, so bits [14:0] are always 0 and are not used.
  logic [47:15] time_high;

  assign time_high = local_time[47:15];

  // REGISTER BUS
  // The request is the one registered in the quad. It is acted on at the end of its cycle, and the read
  // data is returned in the same cycle for the quad to register.
  localparam logic [5:0] LANE_BLOCK = 6'(16 + PORT);

  localparam logic [3:0] REG_CONTROL        = 4'h0;
  localparam logic [3:0] REG_FRAME_INTERVAL = 4'h1;
  localparam logic [3:0] REG_ECHO_INTERVAL  = 4'h2;
  localparam logic [3:0] REG_STATUS         = 4'h3;
  localparam logic [3:0] REG_RX_SYMBOLS     = 4'h4;
  localparam logic [3:0] REG_RX_GOOD        = 4'h5;
  localparam logic [3:0] REG_RX_ERRORS      = 4'h6;
  localparam logic [3:0] REG_TX_FRAMES      = 4'h7;
  localparam logic [3:0] REG_STAMP_LO       = 4'h8;
  localparam logic [3:0] REG_STAMP_HI       = 4'h9;
  localparam logic [3:0] REG_CAPTURE        = 4'hA;

  logic        selected;
  logic        reading;
  logic        writing;
  logic [3:0]  register_index;
  logic [15:0] write_value;

  assign selected = rb_valid && rb_addr[11:6] == LANE_BLOCK;
  assign reading = selected && !rb_write;
  assign writing = selected && rb_write;
  assign register_index = rb_addr[5:2];
  assign write_value = rb_wdata[15:0];

  // CONTROL
  logic        enable;
  logic        echo_enable;
  logic        enable_last;
  logic        drain;
  logic        clear_write;
  logic        gate_enable;
  logic        gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      echo_enable <= 1'b0;
      enable_last <= 1'b0;
      drain <= 1'b0;
    end else begin
      enable_last <= enable;
      drain <= enable_last;
      if (writing && register_index == REG_CONTROL) begin
        enable <= write_value[0];
        echo_enable <= write_value[1];
      end
    end
  end

  assign clear_write = writing && register_index == REG_CONTROL && write_value[2];

  // The gated side clears itself in the first enabled cycle and in the two drain cycles after a disable. The gate is
  // also held open during reset, so that the gated registers reset on a clock edge even in a simulation that starts
  // with rst_n already low and so gives them no reset edge.
  assign running = enable && enable_last;
  assign gate_enable = enable || enable_last || drain || !rst_n;

  stx_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // INTERVALS
  logic [15:0] frame_interval;
  logic [15:0] echo_interval;
  logic        frame_interval_clk;
  logic        echo_interval_clk;

  stx_clock_gate u_frame_interval_gate (
    .clk     (clk),
    .enable  ((writing && register_index == REG_FRAME_INTERVAL) || !rst_n),
    .test_en (test_en),
    .gclk    (frame_interval_clk)
  );

  always_ff @(posedge frame_interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_interval <= 16'(MIN_FRAME_INTERVAL);
    end else begin
      frame_interval <= write_value;
    end
  end

  stx_clock_gate u_echo_interval_gate (
    .clk     (clk),
    .enable  ((writing && register_index == REG_ECHO_INTERVAL) || !rst_n),
    .test_en (test_en),
    .gclk    (echo_interval_clk)
  );

  always_ff @(posedge echo_interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_interval <= 16'(MIN_ECHO_INTERVAL);
    end else begin
      echo_interval <= write_value;
    end
  end

  // RECEIVER AND TRANSMITTER
  logic        aligned;
  logic [3:0]  offset;
  logic [47:0] stamp;
  logic [31:0] capture;
  logic        request;
  logic [31:0] request_t1;
  logic [1:0]  queue_depth;
  logic        reply_pending;
  logic        symbol_event;
  logic        good_event;
  logic        code_error_event;
  logic        crc_error_event;
  logic        drop_event;
  logic        lost_event;
  logic        frame_event;
  logic        frame_end;
  logic        request_end;
  logic        silence_full;

  stx_lane_rx u_rx (
    .gclk             (gclk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .run              (running),
    .echo_clear       (echo_clear),
    .word             (rx_word),
    .phase            (rx_phase),
    .time_high        (time_high),
    .aligned          (aligned),
    .offset           (offset),
    .stamp            (stamp),
    .capture          (capture),
    .tag              (fr_tag),
    .seconds          (fr_sec),
    .nanoseconds      (fr_ns),
    .request          (request),
    .request_t1       (request_t1),
    .queue_depth      (queue_depth),
    .queue_head       (smp_data),
    .queue_pop        (smp_pop),
    .symbol_event     (symbol_event),
    .good_event       (good_event),
    .code_error_event (code_error_event),
    .crc_error_event  (crc_error_event),
    .drop_event       (drop_event),
    .lost_event       (lost_event),
    .frame_end        (frame_end),
    .request_end      (request_end),
    .silence_full     (silence_full)
  );

  stx_lane_tx u_tx (
    .gclk           (gclk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .run            (running),
    .echo_enable    (echo_enable),
    .frame_interval (frame_interval),
    .echo_interval  (echo_interval),
    .tod            (tod),
    .tod_valid      (tod_valid),
    .time_now       (time_high[39:15]),
    .request        (request),
    .request_end    (request_end),
    .request_t1     (request_t1),
    .request_t2     (stamp[39:8]),
    .symbol         (tx_symbol),
    .reply_pending  (reply_pending),
    .frame_event    (frame_event)
  );

  // OUTPUT FORCING
  assign echo_clear = !enable || !aligned || clear_write;
  assign fr_aligned = enable && aligned;
  assign fr_marker = stamp;
  assign smp_valid = queue_depth != 2'd0 && !echo_clear;

  // COUNTERS
  // A clear and an event in one cycle leave a count of one.
  logic [15:0] symbols;
  logic [15:0] good_frames;
  logic [15:0] tx_frames;
  logic [7:0]  code_errors;
  logic [7:0]  crc_errors;
  logic [7:0]  losses;
  logic [7:0]  drops;
  logic        clear_symbols;
  logic        clear_good;
  logic        clear_tx;
  logic        clear_errors;
  logic        symbols_clk;
  logic        good_frames_clk;
  logic        tx_frames_clk;
  logic        errors_clk;

  function automatic logic [15:0] wrap_count(input logic [15:0] count, input logic clear, input logic event_in);
    wrap_count = (clear ? 16'd0 : count) + 16'(event_in);
  endfunction

  function automatic logic [7:0] saturate_count(input logic [7:0] count, input logic clear, input logic event_in);
    logic [7:0] base;
    base = clear ? 8'd0 : count;
    saturate_count = base + 8'(event_in && base != 8'hFF);
  endfunction

  assign clear_symbols = writing && register_index == REG_RX_SYMBOLS;
  assign clear_good = writing && register_index == REG_RX_GOOD;
  assign clear_tx = writing && register_index == REG_TX_FRAMES;
  assign clear_errors = writing && register_index == REG_RX_ERRORS;

  stx_clock_gate u_symbols_gate (
    .clk     (clk),
    .enable  (clear_symbols || symbol_event || !rst_n),
    .test_en (test_en),
    .gclk    (symbols_clk)
  );

  always_ff @(posedge symbols_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else begin
      symbols <= wrap_count(symbols, clear_symbols, symbol_event);
    end
  end

  // The good-frame gate opens at every frame end, and the error gate also while the silence counter is full, because
  // the CRC check and the comma search behind the events are too deep for a gate enable. The counts take the exact
  // events.
  stx_clock_gate u_good_frames_gate (
    .clk     (clk),
    .enable  (clear_good || frame_end || !rst_n),
    .test_en (test_en),
    .gclk    (good_frames_clk)
  );

  always_ff @(posedge good_frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      good_frames <= '0;
    end else begin
      good_frames <= wrap_count(good_frames, clear_good, good_event);
    end
  end

  stx_clock_gate u_tx_frames_gate (
    .clk     (clk),
    .enable  (clear_tx || frame_event || !rst_n),
    .test_en (test_en),
    .gclk    (tx_frames_clk)
  );

  always_ff @(posedge tx_frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frames <= '0;
    end else begin
      tx_frames <= wrap_count(tx_frames, clear_tx, frame_event);
    end
  end

  stx_clock_gate u_errors_gate (
    .clk     (clk),
    .enable  (clear_errors || frame_end || silence_full || !rst_n),
    .test_en (test_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_errors <= '0;
      crc_errors <= '0;
      losses <= '0;
      drops <= '0;
    end else begin
      code_errors <= saturate_count(code_errors, clear_errors, code_error_event);
      crc_errors <= saturate_count(crc_errors, clear_errors, crc_error_event);
      losses <= saturate_count(losses, clear_errors, lost_event);
      drops <= saturate_count(drops, clear_errors, drop_event);
    end
  end

  // SNAPSHOT
  logic [15:0] stamp_high;
  logic        stamp_high_clk;

  stx_clock_gate u_stamp_high_gate (
    .clk     (clk),
    .enable  ((reading && register_index == REG_STAMP_LO) || !rst_n),
    .test_en (test_en),
    .gclk    (stamp_high_clk)
  );

  always_ff @(posedge stamp_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_high <= '0;
    end else begin
      stamp_high <= stamp[47:32];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (register_index)
      REG_CONTROL:        read_value = {30'd0, echo_enable, enable};
      REG_FRAME_INTERVAL: read_value = {16'd0, frame_interval};
      REG_ECHO_INTERVAL:  read_value = {16'd0, echo_interval};
      REG_STATUS:         read_value = {24'd0, queue_depth, reply_pending, offset, fr_aligned};
      REG_RX_SYMBOLS:     read_value = {16'd0, symbols};
      REG_RX_GOOD:        read_value = {16'd0, good_frames};
      REG_RX_ERRORS:      read_value = {drops, losses, crc_errors, code_errors};
      REG_TX_FRAMES:      read_value = {16'd0, tx_frames};
      REG_STAMP_LO:       read_value = stamp[31:0];
      REG_STAMP_HI:       read_value = {16'd0, stamp_high};
      REG_CAPTURE:        read_value = capture;
      default:            read_value = '0;
    endcase
  end

  assign rb_rdata = reading ? read_value : '0;

endmodule
