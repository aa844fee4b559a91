// Lane receiver: marker search and stamp, 8b/10b decode, frame check, frame record and echo samples.
module stx_lane_rx
  import stx_pkg::*;
  import stx_code_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        test_en,            // clock gate test enable (scan_en)
  input  logic        run,                // enabled, and not the first enabled cycle
  input  logic        echo_clear,

  // PORT REGISTERS
  input  logic [9:0]  word,
  input  logic [7:0]  phase,
  input  logic [47:15] time_high,        // LT(n-1) in cycle n, whose bits [14:0] are 0

  // ALIGNMENT AND STAMP
  output logic        aligned,
  output logic [3:0]  offset,
  output logic [47:0] stamp,              // also the marker time of the frame record
  output logic [31:0] capture,

  // FRAME RECORD
  output logic [3:0]  tag,
  output logic [31:0] seconds,
  output logic [31:0] nanoseconds,

  // ECHO
  output logic        request,
  output logic [31:0] request_t1,
  output logic [1:0]  queue_depth,
  output logic [31:0] queue_head,
  input  logic        queue_pop,

  // COUNTER EVENTS
  output logic        symbol_event,
  output logic        good_event,
  output logic        code_error_event,
  output logic        crc_error_event,
  output logic        drop_event,
  output logic        lost_event,

  // EARLY EVENTS
  output logic        frame_end,
  output logic        request_end,
  output logic        silence_full
);

  // WINDOW
  logic [9:0]  prev_word;
  logic [7:0]  prev_phase;
  logic [19:0] window;

  always_ff @(posedge gclk) begin
    prev_word <= word;
    prev_phase <= phase;
  end

  assign window = {word, prev_word};

  // COMMA SEARCH
  // The two forms of K28.5 are complements, so a word is either of them when its nine transitions between
  // neighbouring bits are those of K28.5. The transitions are shared by all ten offsets.
  localparam logic [8:0] COMMA_EDGES = K28_5_RDN[8:0] ^ K28_5_RDN[9:1];

  logic [18:0] edges;
  logic [9:0]  comma;
  logic [3:0]  hit_offset;
  logic        ready;
  logic        hit;

  assign edges = window[18:0] ^ window[19:1];

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      comma[k] = edges[k +: 9] == COMMA_EDGES;
    end
  end

  always_comb begin
    hit_offset = '0;
    for (int k = 9; k >= 0; k--) begin
      if (comma[k]) begin
        hit_offset = 4'(k);
      end
    end
  end

  // Markers that reach the pins in the first 8 cycles after the enable are not looked at. The silence
  // counter also times those cycles. It saturates, and a loss fills it, so an unaligned lane takes the
  // next marker.
  localparam logic [11:0] HOLDOFF = 12'd9;

  logic [11:0] silence;

  assign ready = aligned || silence >= HOLDOFF;
  assign hit = run && ready && comma != '0;

  // STAMP
  // The fine part k x 0.75 ns + p x 0.75/256 ns is 192 x (256k + p) units, so bits [5:0] of the stamp are
  // always 0.
  localparam logic [5:0] CAPTURE_HIGH = 6'((48'(MARKER_DEPTH) * TIME_STEP) >> 15);

  logic [19:6] fine;
  logic [47:6] stamp_base;
  logic [47:6] stamp_bits;
  logic [5:0]  capture_lead;
  logic        stamp_clk;

  assign fine = 14'(hit_offset) * 14'(BIT_TIME >> 6) + 14'(prev_phase) * 14'(PHASE_LSB_TIME >> 6);

  // The phase part is added to local time one cycle ahead, while the comma search runs: in cycle n+1 the port
  // registers hold LT(n) and word n's phase code. The search cycle then adds only the offset part k x 0.75 ns,
  // which keeps the priority encoder off the long carry.
  always_ff @(posedge gclk) begin
    stamp_base <= {time_high, 9'd0} + 42'(phase) * 42'(PHASE_LSB_TIME >> 6);
  end

  stx_clock_gate u_stamp_gate (
    .clk     (gclk),
    .enable  (hit || !rst_n),
    .test_en (test_en),
    .gclk    (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_bits <= '0;
      capture_lead <= '0;
    end else begin
      stamp_bits <= stamp_base + 42'(hit_offset) * 42'(BIT_TIME >> 6);
      capture_lead <= CAPTURE_HIGH - 6'(fine[19:15]);
    end
  end

  assign stamp = {stamp_bits, 6'd0};

  // The capture time LT(n+3) is rebuilt from the stamp. It reads 0 until the first marker.
  assign capture = {stamp[31:15] + 17'(capture_lead), 15'd0};

  // ALIGNMENT
  logic        frame_loss;
  logic        timeout;
  logic        consistent;
  logic        next_aligned;
  logic [3:0]  next_offset;
  logic [3:0]  offset_up;
  logic [3:0]  offset_down;

  assign offset_up = offset == 4'd9 ? 4'd0 : offset + 4'd1;
  assign offset_down = offset == 4'd0 ? 4'd9 : offset - 4'd1;
  assign consistent = !aligned || frame_loss || hit_offset == offset || hit_offset == offset_up ||
                      hit_offset == offset_down;
  assign timeout = aligned && !hit && silence == '1;
  assign next_aligned = hit || (aligned && !timeout && !frame_loss);
  assign next_offset = hit ? hit_offset : offset;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      offset <= '0;
      silence <= '0;
    end else if (!run) begin
      aligned <= 1'b0;
      offset <= '0;
      silence <= '0;
    end else begin
      aligned <= next_aligned;
      offset <= next_offset;
      if (hit) begin
        silence <= '0;
      end else if (frame_loss) begin
        silence <= '1;
      end else if (silence != '1) begin
        silence <= silence + 12'd1;
      end
    end
  end

  // ALIGNED SYMBOL
  logic        sym_valid;
  logic        sym_marker;
  logic        sym_consistent;
  logic [9:0]  symbol;
  logic [9:0]  symbol_next;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_marker <= 1'b0;
      sym_consistent <= 1'b0;
    end else begin
      sym_valid <= run && next_aligned;
      sym_marker <= hit;
      sym_consistent <= consistent;
    end
  end

  always_comb begin
    symbol_next = '0;
    for (int k = 0; k < 10; k++) begin
      if (next_offset == 4'(k)) begin
        symbol_next = window[k +: 10];
      end
    end
  end

  always_ff @(posedge gclk) begin
    symbol <= symbol_next;
  end

  // DECODE
  logic        dec_valid;
  logic        dec_marker;
  logic        dec_consistent;
  logic        dec_error;
  logic [7:0]  dec_byte;
  logic        disparity;
  logic [7:0]  decoded;

  assign decoded = decode_data(symbol);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_marker <= 1'b0;
      dec_consistent <= 1'b0;
      disparity <= 1'b0;
    end else if (!run) begin
      dec_valid <= 1'b0;
      dec_marker <= 1'b0;
      dec_consistent <= 1'b0;
      disparity <= 1'b0;
    end else begin
      dec_valid <= sym_valid && !frame_loss;
      dec_marker <= sym_marker;
      dec_consistent <= sym_consistent;
      disparity <= disparity_after(symbol, disparity);
    end
  end

  always_ff @(posedge gclk) begin
    dec_byte <= decoded;
    dec_error <= data_code_error(symbol, disparity);
  end

  // FRAME RECEIVER
  logic        in_frame;
  logic [4:0]  position;
  logic        code_error;
  logic        marker_bad;
  logic [1:0]  bad_frames;
  logic [1:0]  kind;
  logic        tod_valid;                 // frame type bit 2
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [31:0] echo_field;
  logic        cut;
  logic        take;
  logic        last;
  logic        error_seen;
  logic        frame_good;
  logic        frame_bad;
  logic        crc_clk;

  assign cut = dec_valid && dec_marker && in_frame;
  assign take = dec_valid && !dec_marker && in_frame;
  assign last = take && position == 5'd21;
  assign error_seen = code_error || dec_error;
  assign crc_next = crc16_byte(crc, dec_byte);
  assign frame_good = last && !error_seen && crc_next == '0 && !marker_bad;
  assign frame_bad = cut || (last && !frame_good);
  assign frame_loss = frame_bad && bad_frames == 2'd3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      marker_bad <= 1'b0;
      bad_frames <= '0;
      kind <= ECHO_NONE;
      tod_valid <= 1'b0;
    end else if (!run) begin
      in_frame <= 1'b0;
      bad_frames <= '0;
    end else begin
      if (frame_loss || !dec_valid) begin
        in_frame <= 1'b0;
      end else if (dec_marker) begin
        in_frame <= 1'b1;
      end else if (last) begin
        in_frame <= 1'b0;
      end

      if (dec_marker) begin
        marker_bad <= !dec_consistent;
      end else if (take && position == 5'd0) begin
        kind <= dec_byte[1:0];
        tod_valid <= dec_byte[2];
      end

      if (!aligned || frame_good) begin
        bad_frames <= '0;
      end else if (frame_bad) begin
        bad_frames <= bad_frames + 2'd1;
      end
    end
  end

  // FRAME CHECK
  stx_clock_gate u_crc_gate (
    .clk     (gclk),
    .enable  ((run && (dec_marker || take)) || !rst_n),
    .test_en (test_en),
    .gclk    (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      code_error <= 1'b0;
      crc <= '0;
    end else if (dec_marker) begin
      position <= '0;
      code_error <= 1'b0;
      crc <= 16'hFFFF;
    end else begin
      position <= position + 5'd1;
      code_error <= error_seen;
      crc <= crc_next;
    end
  end

  // FIELDS
  // The ToD fields are the frame record itself. The next frame refills them only after its marker is stamped.
  // Both echo kinds subtract their bytes from one register. A reply starts from t4 and ends as the sample
  // t4 - t1 - turnaround; a request starts from all ones and ends as ~t1.
  logic        echo_byte;
  logic        echo_first;
  logic        record_clk;
  logic        echo_clk;

  assign echo_first = take && position == 5'd0;
  assign echo_byte = take && (kind == ECHO_REPLY ? position >= 5'd12 && position < 5'd20 :
                                                   kind == ECHO_REQUEST && position >= 5'd12 && position < 5'd16);

  stx_clock_gate u_record_gate (
    .clk     (gclk),
    .enable  (take && position >= 5'd4 && position < 5'd12),
    .test_en (test_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    {seconds, nanoseconds} <= {seconds[23:0], nanoseconds, dec_byte};
  end

  stx_clock_gate u_echo_gate (
    .clk     (gclk),
    .enable  (echo_first || echo_byte),
    .test_en (test_en),
    .gclk    (echo_clk)
  );

  always_ff @(posedge echo_clk) begin
    if (echo_first) begin
      echo_field <= dec_byte[1:0] == ECHO_REQUEST ? '1 : stamp[39:8];
    end else begin
      echo_field <= echo_field - ({24'd0, dec_byte} << (5'd24 - {position[1:0], 3'b000}));
    end
  end

  // FRAME RECORD
  // The fields above and the stamp are the record, and the tag announces them. A frame whose ToD is not valid
  // leaves the tag alone, so no channel takes it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (run && frame_good && tod_valid) begin
      tag <= tag + 4'd1;
    end
  end

  // ECHO
  logic        sample;
  logic        push;
  logic        pop;
  logic [31:0] queue_tail;
  logic        reply_end;
  logic        head_clk;
  logic        tail_clk;

  assign request = run && frame_good && kind == ECHO_REQUEST;
  assign request_t1 = ~echo_field;
  assign sample = run && frame_good && kind == ECHO_REPLY;
  assign pop = queue_pop && queue_depth != 2'd0;
  assign push = sample && !echo_clear && (queue_depth != 2'd2 || pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_depth <= '0;
    end else if (!run || echo_clear) begin
      queue_depth <= '0;
    end else if (push && !pop) begin
      queue_depth <= queue_depth + 2'd1;
    end else if (pop && !push) begin
      queue_depth <= queue_depth - 2'd1;
    end
  end

  // The queue gates open at the last byte of every reply, since push waits for the CRC check, which is too deep for a
  // gate enable. The registers keep their exact conditions.
  assign reply_end = run && last && kind == ECHO_REPLY;

  stx_clock_gate u_head_gate (
    .clk     (gclk),
    .enable  (pop || reply_end),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop) begin
      queue_head <= queue_tail;
    end
    if (push && (queue_depth == 2'd0 || (queue_depth == 2'd1 && pop))) begin
      queue_head <= echo_field;
    end
  end

  stx_clock_gate u_tail_gate (
    .clk     (gclk),
    .enable  (reply_end),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (push) begin
      queue_tail <= echo_field;
    end
  end

  // COUNTER EVENTS
  // A frame cut by a marker counts as a code error: the marker stands where a data symbol was due.
  assign symbol_event = run && dec_valid;
  assign good_event = run && frame_good;
  assign code_error_event = run && (cut || (last && error_seen));
  assign crc_error_event = run && last && !error_seen && crc_next != '0;
  assign drop_event = sample && !echo_clear && queue_depth == 2'd2 && !pop;
  assign lost_event = run && (timeout || frame_loss);

  // EARLY EVENTS
  // Taken ahead of the CRC and the comma search, for the gate enables of the counters and the pending request. Every
  // frame event falls in a frame end, and a timeout in a cycle with the silence counter full.
  assign frame_end = run && (last || cut);
  assign request_end = run && last && kind == ECHO_REQUEST;
  assign silence_full = run && aligned && silence == '1;

endmodule
