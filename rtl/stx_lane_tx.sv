// Lane transmitter: frame schedule, echo requests and replies, frame assembly and 8b/10b encoder.
module stx_lane_tx
  import stx_pkg::*;
  import stx_code_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        test_en,            // clock gate test enable (scan_en)
  input  logic        run,                // enabled, and not the first enabled cycle
  input  logic        echo_enable,
  input  logic [15:0] frame_interval,
  input  logic [15:0] echo_interval,

  // TIME
  input  logic [79:0] tod,                // tbus_tod at the pins in cycle n-2
  input  logic        tod_valid,
  input  logic [39:15] time_now,          // LT(n-1)[39:15] in cycle n; bits [14:8] are 0

  // RECEIVED REQUEST
  input  logic        request,
  input  logic        request_end,        // last byte of a request frame, ahead of its check
  input  logic [31:0] request_t1,
  input  logic [31:0] request_t2,         // the request's marker time, valid with request

  output logic [9:0]  symbol,
  output logic        reply_pending,
  output logic        frame_event
);

  localparam logic [31:0] TOD_ADVANCE  = 32'((48'(TX_TOD_LEAD) * TIME_STEP) >> 16);
  localparam logic [31:0] TOD_ROLLOVER = 32'd1_000_000_000 - TOD_ADVANCE;

  // Steps counted from the decision cycle m-4 of a frame whose marker is at the pins in cycle m.
  localparam logic [15:0] STEP_TOD    = 16'd2;
  localparam logic [15:0] STEP_MARKER = 16'd3;
  localparam logic [15:0] STEP_FIRST  = 16'd4;
  localparam logic [15:0] STEP_TIME   = 16'd5;   // local time input is LT(m)
  localparam logic [15:0] STEP_CRC    = 16'd24;
  localparam logic [15:0] STEP_LAST   = 16'd25;

  // FRAME SCHEDULE
  logic [15:0] elapsed;
  logic        decide;

  assign decide = run && elapsed >= frame_interval && elapsed >= 16'(MIN_FRAME_INTERVAL);

  // All ones after a clear, so the first frame is decided in the first running cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '1;
    end else if (!run) begin
      elapsed <= '1;
    end else if (decide) begin
      elapsed <= 16'd1;
    end else begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // ECHO DECISION
  // The request count is all ones after a clear, so the first frame with the echo enabled is a request.
  logic [15:0] since_request;
  logic        request_due;
  logic [1:0]  next_kind;
  logic [1:0]  kind;
  logic [31:0] pending_t1;
  logic [31:0] pending_t2;
  logic        pending_clk;

  assign request_due = echo_enable && since_request >= echo_interval && since_request >= 16'(MIN_ECHO_INTERVAL);
  assign next_kind = reply_pending ? ECHO_REPLY : request_due ? ECHO_REQUEST : ECHO_NONE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      since_request <= '1;
      reply_pending <= 1'b0;
      kind <= ECHO_NONE;
    end else if (!run) begin
      since_request <= '1;
      reply_pending <= 1'b0;
      kind <= ECHO_NONE;
    end else begin
      if (decide && next_kind == ECHO_REQUEST) begin
        since_request <= 16'd1;
      end else if (since_request != '1) begin
        since_request <= since_request + 16'd1;
      end

      // A request that lands in the decision cycle is answered by the next frame.
      if (request) begin
        reply_pending <= 1'b1;
      end else if (decide) begin
        reply_pending <= 1'b0;
      end

      if (decide) begin
        kind <= next_kind;
      end
    end
  end

  // The gate opens at the end of every request frame, since the CRC check behind request is too deep for its enable.
  stx_clock_gate u_pending_gate (
    .clk     (gclk),
    .enable  (request_end),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (request) begin
      pending_t1 <= request_t1;
      pending_t2 <= request_t2;
    end
  end

  // FRAME FIELDS
  logic [47:0] tod_seconds;
  logic [31:0] tod_nanoseconds;
  logic        tod_ok;
  logic        tod_carry;
  logic        rollover;
  logic [31:0] echo_t1;
  logic [31:0] echo_turn;
  logic [7:0]  sequence_number;
  logic [15:0] crc;
  logic        tod_clk;

  assign rollover = tod[31:0] >= TOD_ROLLOVER;

  stx_clock_gate u_tod_gate (
    .clk     (gclk),
    .enable  (elapsed == STEP_TOD),
    .test_en (test_en),
    .gclk    (tod_clk)
  );

  always_ff @(posedge tod_clk) begin
    tod_seconds <= tod[79:32];
    tod_carry <= rollover;
    tod_nanoseconds <= rollover ? tod[31:0] - TOD_ROLLOVER : tod[31:0] + TOD_ADVANCE;
    tod_ok <= tod_valid;
  end

  // The frame's echo fields are copied at the decision, because a new request may replace the pending one
  // while they are sent. A reply holds t2 until t3 = LT(m) arrives in cycle m+1, long before its bytes.
  logic [31:0] time_echo;
  logic        echo_t1_clk;
  logic        echo_turn_clk;

  assign time_echo = {time_now, 7'd0};

  stx_clock_gate u_echo_t1_gate (
    .clk     (gclk),
    .enable  (decide || (elapsed == STEP_TIME && kind == ECHO_REQUEST)),
    .test_en (test_en),
    .gclk    (echo_t1_clk)
  );

  always_ff @(posedge echo_t1_clk) begin
    if (decide) begin
      echo_t1 <= pending_t1;
    end else begin
      echo_t1 <= time_echo;
    end
  end

  stx_clock_gate u_echo_turn_gate (
    .clk     (gclk),
    .enable  (decide || elapsed == STEP_TIME),
    .test_en (test_en),
    .gclk    (echo_turn_clk)
  );

  always_ff @(posedge echo_turn_clk) begin
    if (decide) begin
      echo_turn <= pending_t2;
    end else begin
      echo_turn <= time_echo - echo_turn;
    end
  end

  // ASSEMBLY
  logic [8*FRAME_BYTES-1:0] fields;
  logic [4:0]   index;
  logic [7:0]   raw_byte;
  logic [7:0]   frame_byte;
  logic [5:0]   carry_into;
  logic         byte_carry;
  logic         in_data;
  logic         echo_shown;
  logic         turn_shown;

  assign echo_shown = kind != ECHO_NONE;
  assign turn_shown = kind == ECHO_REPLY;
  assign fields = {5'd0, tod_ok, kind, sequence_number, tod_seconds, tod_nanoseconds, echo_shown ? echo_t1 : '0,
                   turn_shown ? echo_turn : '0, crc};
  assign in_data = elapsed >= STEP_FIRST && elapsed <= STEP_LAST;
  assign index = 5'(elapsed - STEP_FIRST);

  // The seconds carry of the ToD advance is added as the bytes go out, which takes far fewer cells than a
  // 48-bit incrementer: a byte takes the carry when every byte below it is all ones.
  always_comb begin
    logic carry;
    carry = tod_carry;
    for (int i = 0; i < 6; i++) begin
      carry_into[i] = carry;
      carry = carry && tod_seconds[8 * i +: 8] == 8'hFF;
    end
  end

  always_comb begin
    raw_byte = '0;
    byte_carry = 1'b0;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      if (index == 5'(i)) begin
        raw_byte = fields[8 * (FRAME_BYTES - 1 - i) +: 8];
      end
    end
    for (int i = 2; i < 8; i++) begin
      if (index == 5'(i)) begin
        byte_carry = carry_into[7 - i];
      end
    end
  end

  assign frame_byte = raw_byte + 8'(byte_carry);

  // ENCODER
  logic disparity;

  always_comb begin
    if (elapsed == STEP_MARKER) begin
      symbol = disparity ? K28_5_RDP : K28_5_RDN;
    end else if (in_data) begin
      symbol = encode_data(frame_byte, disparity);
    end else begin
      symbol = disparity ? K28_0_RDP : K28_0_RDN;
    end
  end

  // K28.5 flips the disparity and K28.0 keeps it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
    end else if (!run) begin
      disparity <= 1'b0;
    end else if (elapsed == STEP_MARKER) begin
      disparity <= !disparity;
    end else if (in_data) begin
      disparity <= data_disparity_after(frame_byte, disparity);
    end
  end

  // FRAME CRC
  logic crc_clk;

  stx_clock_gate u_crc_gate (
    .clk     (gclk),
    .enable  ((run && (elapsed == STEP_MARKER || (in_data && elapsed < STEP_CRC))) || !rst_n),
    .test_en (test_en),
    .gclk    (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (elapsed == STEP_MARKER) begin
      crc <= 16'hFFFF;
    end else begin
      crc <= crc16_byte(crc, frame_byte);
    end
  end

  // SEQUENCE NUMBER
  logic sequence_clk;

  stx_clock_gate u_sequence_gate (
    .clk     (gclk),
    .enable  (!run || elapsed == STEP_LAST || !rst_n),
    .test_en (test_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (!run) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  assign frame_event = run && elapsed == STEP_MARKER;

endmodule
