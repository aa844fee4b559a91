package stx_line_card_pkg;
  import stx_model_pkg::*;

  localparam int RING = 4096;

  // SHARED BENCH STATE
  class bench_env;
    longint      cycle;          // number of the core edge now being handled
    longint      rst_edge;       // first edge with core_rst_n high, -1 in reset
    logic [79:0] tod [RING];
    logic        tod_valid [RING];
    int          errors;
    code_table   code;

    function new();
      cycle = 0;
      rst_edge = -1;
      errors = 0;
      code = new();
      foreach (tod[i]) begin
        tod[i] = '0;
        tod_valid[i] = 0;
      end
    endfunction

    function longint lt(input longint n);
      if (rst_edge < 0) return 0;
      return local_time(n, rst_edge);
    endfunction

    function bit in_reset(input longint n);
      return rst_edge < 0 || n <= rst_edge + 1;
    endfunction

    function void fail(input string msg);
      errors++;
      if (errors <= 60) $display("ERROR cycle %0d: %s", cycle, msg);
    endfunction
  endclass

  // COUNTER WITH UNCERTAIN EVENT TIMES
  // lo counts events known to have happened, hi those that may have; a read is checked against both.
  class hist_counter;
    longint lo, hi;
    longint ring_lo [256];
    longint ring_hi [256];

    function new();
      lo = 0;
      hi = 0;
      foreach (ring_lo[i]) begin
        ring_lo[i] = 0;
        ring_hi[i] = 0;
      end
    endfunction

    function void inc(input bit sure = 1);
      hi++;
      if (sure) lo++;
    endfunction

    function void add(input longint n);
      hi += n;
      lo += n;
    endfunction

    function void record(input longint n);
      ring_lo[n & 255] = lo;
      ring_hi[n & 255] = hi;
    endfunction

    function longint lo_at(input longint n);
      return ring_lo[n & 255];
    endfunction

    function longint hi_at(input longint n);
      return ring_hi[n & 255];
    endfunction

    // Clear by a write seen by the unit somewhere in [w0, w1], events lagging up to lag cycles
    function void clear(input longint w0, input longint w1, input longint now, input int lag);
      hi = hi - ring_hi[(w0 - lag) & 255];
      lo = 0;
      for (longint c = w0 - lag; c <= now; c++) begin
        ring_lo[c & 255] = 0;
        ring_hi[c & 255] = hi;
      end
    endfunction

    function void reset_all();
      lo = 0;
      hi = 0;
      foreach (ring_lo[i]) begin
        ring_lo[i] = 0;
        ring_hi[i] = 0;
      end
    endfunction

    // Wrapping counter of the given width, or saturating at 255 when sat is set
    function bit check(input logic [31:0] v, input longint c0, input longint c1, input int lag,
                       input int width = 32, input bit sat = 0);
      longint a, b, x, mask;
      a = lo_at(c0 - lag);
      b = hi_at(c1);
      if (b - a > 4000 || b < a) return 1;   // too wide to judge
      mask = (64'd1 << width) - 1;
      for (x = a; x <= b; x++) begin
        if (sat && v == (x > 255 ? 255 : x)) return 1;
        if (!sat && v == (x & mask)) return 1;
      end
      return 0;
    endfunction
  endclass

  // VALUE WITH A SHORT HISTORY
  class hist_value;
    longint ring [256];
    longint now_value;

    function new();
      now_value = 0;
      foreach (ring[i]) ring[i] = 0;
    endfunction

    function void record(input longint n);
      ring[n & 255] = now_value;
    endfunction

    function bit seen(input longint v, input longint c0, input longint c1, input longint mask);
      for (longint c = c0; c <= c1; c++) if (((ring[c & 255] ^ v) & mask) == 0) return 1;
      return 0;
    endfunction
  endclass

  // MARKER RECORD
  typedef struct {
    longint n;        // cycle the marker's word was at the pins
    int     k;
    int     p;
    longint m;        // stamp
    longint lt_n;     // local time of cycle n
  } marker_t;

  // RECEIVED ECHO REQUEST (at the STX or at the line card)
  typedef struct {
    longint      end_cycle;   // cycle the frame was complete in the model
    longint      marker_cycle;
    logic [31:0] t1;
    longint      stamp;
  } request_t;

  // EXPECTED RECEIVE SIDE OF ONE STX LANE
  class lane_rx_model;
    bench_env env;
    int       lane;

    // control as written by the bench
    bit       enabled;
    longint   enable_c0, enable_c1;     // window in which the last enable took effect

    // alignment and decode
    logic [9:0] w_prev;
    int         p_prev;
    bit         aligned;
    int         offset;
    longint     last_marker;
    int         bad_run;
    bit         in_frame;
    int         pos;
    bit         rd;
    bit         code_err;
    frame_bytes_t fb;
    marker_t    frame_marker;
    bit         frame_inconsistent;

    // results
    hist_counter symbols, good, code_errors, crc_errors, lost;
    hist_value   stamp, capture, aligned_h, offset_h;
    marker_t     markers [$];
    request_t    requests [$];           // good echo requests received
    logic [31:0] samples [$];           // round-trip samples formed since the last clear
    longint      sample_cycles [$];
    int          clear_maybe;           // leading samples that the last clear may have discarded
    hist_counter formed;                 // samples formed, never cleared by the window
    frame_t      last_good;
    frame_t      good_frames [$];
    longint      good_stamps [$];
    longint      good_cycles [$];

    function new(bench_env e, int l);
      env = e;
      lane = l;
      symbols = new();
      good = new();
      code_errors = new();
      crc_errors = new();
      lost = new();
      stamp = new();
      capture = new();
      aligned_h = new();
      offset_h = new();
      formed = new();
      enabled = 0;
      enable_c0 = 0;
      enable_c1 = 0;
      reset_state();
    endfunction

    function void reset_state();
      w_prev = 10'h000;
      p_prev = 0;
      aligned = 0;
      offset = 0;
      last_marker = 0;
      bad_run = 0;
      in_frame = 0;
      pos = 0;
      rd = 0;
      code_err = 0;
      frame_inconsistent = 0;
      markers.delete();
      requests.delete();
      samples.delete();
      sample_cycles.delete();
      clear_maybe = 0;
    endfunction

    // Core reset: every register to its reset value
    function void core_reset();
      reset_state();
      symbols.reset_all();
      good.reset_all();
      code_errors.reset_all();
      crc_errors.reset_all();
      lost.reset_all();
      stamp.now_value = 0;
      capture.now_value = 0;
      formed.reset_all();
      enabled = 0;
    endfunction

    function void window_clear();
      samples.delete();
      sample_cycles.delete();
      clear_maybe = 0;
    endfunction

    // ECHO_CLEAR by a write seen by the lane somewhere in [c0, c1]. A sample enters the lane queue a few cycles after
    // the model forms it, so only those formed before c0 - 4 are surely discarded; the later ones may be kept.
    function void window_clear_between(input longint c0, input longint c1);
      while (sample_cycles.size() > 0 && sample_cycles[0] < c0 - 4) begin
        void'(samples.pop_front());
        void'(sample_cycles.pop_front());
      end
      clear_maybe = samples.size();
    endfunction

    function void lose_alignment();
      aligned = 0;
      in_frame = 0;
      bad_run = 0;
      lost.inc();
      window_clear();
    endfunction

    function void end_frame_bad(input bit count_code, input bit count_crc);
      if (count_code) code_errors.inc();
      if (count_crc) crc_errors.inc();
      in_frame = 0;
      bad_run++;
      if (bad_run >= 4 && aligned) lose_alignment();
    endfunction

    function void end_frame();
      frame_t f;
      logic [15:0] c;
      if (code_err) begin
        end_frame_bad(1, 0);
        return;
      end
      c = frame_crc(fb);
      if (c != {fb[20], fb[21]}) begin
        end_frame_bad(0, 1);
        return;
      end
      if (frame_inconsistent) begin
        end_frame_bad(0, 0);
        return;
      end
      in_frame = 0;
      bad_run = 0;
      good.inc();
      f = unpack_frame(fb);
      last_good = f;
      good_frames.push_back(f);
      good_stamps.push_back(frame_marker.m);
      good_cycles.push_back(env.cycle);
      if (good_frames.size() > 8) begin
        void'(good_frames.pop_front());
        void'(good_stamps.pop_front());
        void'(good_cycles.pop_front());
      end
      if (f.echo == 2'd1) begin
        request_t r;
        r.end_cycle = env.cycle;
        r.marker_cycle = frame_marker.n;
        r.t1 = f.t1;
        r.stamp = frame_marker.m;
        requests.push_back(r);
        if (requests.size() > 8) void'(requests.pop_front());
      end else if (f.echo == 2'd2) begin
        logic [31:0] s;
        s = time32(frame_marker.m) - f.t1 - f.turnaround;
        samples.push_back(s);
        sample_cycles.push_back(env.cycle);
        if (samples.size() > 400) begin
          void'(samples.pop_front());
          void'(sample_cycles.pop_front());
          if (clear_maybe > 0) clear_maybe--;
        end
        formed.inc();
      end
    endfunction

    // One cycle: the word of cycle n is now at the pins; markers starting in word n-1 are now seen.
    function void step(input longint n, input logic [9:0] w, input int p);
      logic [19:0] win;
      int   found_k;
      bit   active;
      active = enabled && !env.in_reset(n - 1) && (n - 1) >= enable_c0;
      win = {w, w_prev};
      found_k = -1;
      if (active) begin
        for (int k = 0; k < 10; k++) begin
          logic [9:0] s;
          s = win[k +: 10];
          if (s == K28_5_RDN || s == K28_5_RDP) begin
            found_k = k;
            break;
          end
        end
      end

      if (active && found_k >= 0 && (n - 1) >= enable_c1 + 8) begin
        marker_t mk;
        bit consistent;
        mk.n = n - 1;
        mk.k = found_k;
        mk.p = p_prev;
        mk.lt_n = env.lt(n - 1);
        mk.m = marker_time(mk.lt_n, found_k, p_prev);
        markers.push_back(mk);
        if (markers.size() > 64) void'(markers.pop_front());
        stamp.now_value = mk.m;
        capture.now_value = env.lt(n + 2);
        consistent = !aligned || found_k == offset || found_k == (offset + 1) % 10 || found_k == (offset + 9) % 10;
        if (in_frame) end_frame_bad(1, 0);
        if (!aligned) aligned = 1;
        offset = found_k;
        last_marker = n - 1;
        in_frame = 1;
        pos = 0;
        rd = (win[found_k +: 10] == K28_5_RDN);
        code_err = 0;
        frame_marker = mk;
        frame_inconsistent = !consistent;
        if (aligned) symbols.inc();
      end else if (active && found_k >= 0) begin
        // marker in the first cycles after the enable: ignored or taken, either is allowed
        marker_t mk;
        mk.n = n - 1;
        mk.k = found_k;
        mk.p = p_prev;
        mk.lt_n = env.lt(n - 1);
        mk.m = marker_time(mk.lt_n, found_k, p_prev);
        markers.push_back(mk);
        good.inc(0);
        symbols.add(0);
        symbols.hi += 40;
      end else if (active && aligned) begin
        symbols.inc((n - 1) - last_marker < 4093);
        if (in_frame) begin
          logic [9:0] s;
          int d;
          s = win[offset +: 10];
          d = env.code.dec(s, rd);
          if (d < 0 || d >= 256) code_err = 1;
          else fb[pos] = d[7:0];
          pos++;
          if (pos == FRAME_BYTES) end_frame();
        end
        if (aligned && (n - 1) - last_marker >= 4099) lose_alignment();
      end
      w_prev = w;
      p_prev = p;
      aligned_h.now_value = aligned;
      offset_h.now_value = offset;
      symbols.record(n);
      good.record(n);
      code_errors.record(n);
      crc_errors.record(n);
      lost.record(n);
      stamp.record(n);
      capture.record(n);
      aligned_h.record(n);
      offset_h.record(n);
      formed.record(n);
    endfunction

    // The bench disabled the lane (write seen in [c0, c1])
    function void disable_lane(input longint c0, input longint c1);
      enabled = 0;
      aligned = 0;
      in_frame = 0;
      bad_run = 0;
      window_clear();
      requests.delete();
    endfunction

    function void enable_lane(input longint c0, input longint c1);
      enabled = 1;
      enable_c0 = c0;
      enable_c1 = c1;
      aligned = 0;
      in_frame = 0;
      bad_run = 0;
    endfunction
  endclass

  // LINE CARD
  class line_card;
    bench_env     env;
    lane_rx_model rx;
    int           lane;

    // link
    real     bit_period;     // 2^-16 ns
    real     a0;             // arrival of stream bit 0 at the STX pins, absolute axis (edge 0 at 0)
    real     ppm;
    longint  cable;          // one-way delay, 2^-16 ns
    int      dither;         // phase code noise, steps
    bit      link_up;

    // symbol stream
    logic [9:0] sym [RING];
    bit         sym_marker [RING];
    longint     nsym;
    bit         rd;

    // frames
    bit          tx_on;
    int          fi_sym;
    longint      next_frame;
    frame_bytes_t cur;
    int          cur_pos;         // -1 idle, 0 marker sent, then bytes
    logic [47:0] sec0;
    logic [31:0] ns0;
    logic [7:0]  seq;
    bit          tod_valid;
    bit          reply_on;
    int          request_every;   // send a request every N frames, 0 never
    int          frame_count;
    bit          replies_twice;   // send a second reply to the same request
    logic [31:0] turnaround_short; // subtracted from every reply's turnaround, so each sample comes out this much longer
    request_t    lc_requests [$]; // requests heard from the STX
    int          inject;          // next frame: 1 code error, 2 CRC, 3 marker inside, 4 wrong disparity, 5 bad 6b block
    int          inject_now;      // the frame being sent
    int          inject_byte;
    logic [9:0]  bad_code;
    int          frames_sent;

    // STX transmit monitor
    bit          mon_rd;
    bit          mon_in_frame;
    int          mon_pos;
    frame_bytes_t mon_fb;
    longint      mon_marker;
    longint      mon_prev_marker;
    bit          mon_seq_known;
    logic [7:0]  mon_seq;
    bit          mon_req_since_enable;
    longint      mon_last_req;
    longint      relax_until;       // fields unchecked for frames that start before this cycle
    int          mon_frames;
    int          mon_requests;
    int          mon_replies;
    bit          dut_enabled;
    bit          dut_echo_enable;
    int          dut_fi;
    int          dut_ei;
    longint      tx_cut_c0, tx_cut_c1;   // a frame may be cut in this window
    longint      tx_cut_seen;           // first idle word of the last cut frame
    hist_counter txf;                 // markers sent by the STX

    function new(bench_env e, lane_rx_model r, int l);
      env = e;
      rx = r;
      lane = l;
      bit_period = real'(BIT_TIME);
      a0 = 0.0;
      ppm = 0.0;
      cable = 0;
      dither = 0;
      link_up = 1;
      nsym = 0;
      rd = 0;
      tx_on = 0;
      fi_sym = 32;
      next_frame = 0;
      cur_pos = -1;
      sec0 = 48'h0000_1234_5678;
      ns0 = 32'd999_000_000;
      seq = 8'h00;
      tod_valid = 1;
      reply_on = 1;
      request_every = 0;
      frame_count = 0;
      replies_twice = 0;
      turnaround_short = 0;
      inject = 0;
      inject_now = 0;
      inject_byte = 5;
      frames_sent = 0;
      foreach (sym[i]) begin
        sym[i] = 10'h000;
        sym_marker[i] = 0;
      end
      // an invalid symbol at either disparity with five ones and no long runs
      bad_code = 10'h000;
      for (int c = 0; c < 1024; c++) begin
        logic [9:0] v;
        bit ok;
        v = c[9:0];
        ok = e.code.dec_index[0][v] < 0 && e.code.dec_index[1][v] < 0 && ones(v) == 5;
        for (int b = 0; b < 7; b++) if (v[b +: 4] == 4'b0000 || v[b +: 4] == 4'b1111) ok = 0;
        if (ok) begin
          bad_code = v;
          break;
        end
      end
      txf = new();
      mon_reset();
      dut_enabled = 0;
      dut_echo_enable = 0;
      dut_fi = 32;
      dut_ei = 64;
      relax_until = 0;
      tx_cut_c0 = -1;
      tx_cut_c1 = -1;
      tx_cut_seen = -1;
    endfunction

    // Place the link: marker boundary at bit k of a word with phase code p, a one-way delay in ps
    function void set_link(input int k, input int p, input longint delay_units, input real ppm_value,
                           input longint from_cycle);
      real t;
      longint j;
      ppm = ppm_value;
      cable = delay_units;
      bit_period = real'(BIT_TIME) / (1.0 + ppm * 1.0e-6);
      // the next symbol to be produced lands at bit k with phase p of the word of cycle from_cycle
      t = real'(from_cycle) * real'(TIME_STEP) + real'(k) * real'(BIT_TIME) + real'(p) * real'(PHASE_TIME);
      a0 = t - real'(nsym) * 10.0 * bit_period;
    endfunction

    // Run on another card's clock: same epoch and rate, own cable
    function void share_clock(input line_card src, input longint delay_units, input longint offset_ns = 0);
      ppm = src.ppm;
      bit_period = src.bit_period;
      cable = delay_units;
      a0 = src.a0 - real'(src.cable) + real'(cable);
      sec0 = src.sec0;
      ns0 = src.ns0 + 32'(offset_ns);
    endfunction

    // Shift the stream by a number of bits at once (bits repeat or vanish at the pins)
    function void shift_bits(input int bits);
      a0 = a0 + real'(bits) * bit_period;
    endfunction

    function real lc_rel(input real t_abs);
      // line-card clock, 2^-16 ns since symbol 0 left
      return (t_abs - (a0 - real'(cable))) * (1.0 + ppm * 1.0e-6);
    endfunction

    function longint first_bit(input longint n);
      real x;
      longint i;
      x = (real'(n) * real'(TIME_STEP) - a0) / bit_period;
      i = longint'($floor(x));
      if (real'(i) < x) i++;
      return i;
    endfunction

    // Bits [b0, b1) reach the pins without a slip
    function bit clean(input longint b0, input longint b1);
      longint n, i, i_next;
      n = longint'($floor((a0 + real'(b0) * bit_period) / real'(TIME_STEP)));
      i = first_bit(n);
      while (i < b1) begin
        i_next = first_bit(n + 1);
        if (i_next - i != 10 && i_next > b0 - 10) return 0;
        n++;
        i = i_next;
      end
      return 1;
    endfunction

    function void start_frame(input longint j);
      frame_t f;
      longint total_ns;
      longint q;
      total_ns = longint'(ns0) + (j * 15) / 2;
      f.seconds = sec0 + 48'(total_ns / BILLION);
      f.nanoseconds = 32'(total_ns % BILLION);
      f.tod_valid = tod_valid;
      f.seq = seq;
      seq++;
      f.echo = 2'd0;
      f.t1 = 32'h0;
      f.turnaround = 32'h0;
      // reply to the newest request the card has fully heard by the time this marker leaves
      if (reply_on && lc_requests.size() > 0) begin
        real dep_abs;
        request_t rq;
        int pick;
        dep_abs = a0 + real'(j) * 10.0 * bit_period - real'(cable);
        pick = -1;
        for (int i = 0; i < lc_requests.size(); i++) begin
          if (real'(lc_requests[i].end_cycle + 2) * real'(TIME_STEP) + real'(cable) + 4.0 * real'(TIME_STEP) <= dep_abs)
            pick = i;
        end
        if (pick >= 0) begin
          real t2_rel, t3_rel;
          rq = lc_requests[pick];
          t2_rel = lc_rel(real'(rq.marker_cycle) * real'(TIME_STEP) + real'(cable));
          t3_rel = real'(j) * real'(TIME_STEP);
          f.echo = 2'd2;
          f.t1 = rq.t1;
          q = longint'($floor((t3_rel - t2_rel) / 256.0));
          f.turnaround = q[31:0];
          if (!replies_twice) begin
            for (int i = 0; i <= pick; i++) void'(lc_requests.pop_front());
          end
        end
      end
      if (f.echo == 2'd2) f.turnaround -= turnaround_short;
      if (f.echo == 2'd0 && request_every > 0 && (frame_count % request_every) == 0) begin
        f.echo = 2'd1;
        q = (j * TIME_STEP) >> 8;
        f.t1 = q[31:0];
      end
      frame_count++;
      cur = pack_frame(f);
      inject_now = inject;
      inject = 0;
      if (inject_now == 2) cur[21] = cur[21] ^ 8'h10;
      cur_pos = 0;
      frames_sent++;
    endfunction

    function void gen_symbol();
      longint j;
      logic [9:0] c;
      bit m;
      j = nsym;
      m = 0;
      if (cur_pos < 0 && tx_on && j >= next_frame && (j % 2) == 0 &&
          clean(10 * j, 10 * (j + 23))) begin
        start_frame(j);
        next_frame = j + fi_sym;
      end
      if (cur_pos == 0) begin
        c = env.code.enc(8'hBC, 1, rd);
        m = 1;
        cur_pos = 1;
      end else if (cur_pos > 0) begin
        if (inject_now == 1 && cur_pos - 1 == inject_byte) begin
          c = bad_code;
          if (ones(c) > 5) rd = 1;
          else if (ones(c) < 5) rd = 0;
        end else if (inject_now == 3 && cur_pos - 1 == inject_byte) begin
          c = env.code.enc(8'hBC, 1, rd);
        end else if (inject_now == 4 && cur_pos - 1 == inject_byte) begin
          bit wrong;
          // the byte's code of the other disparity; the receiver follows the count of ones
          wrong = !rd;
          c = env.code.enc(cur[cur_pos - 1], 0, wrong);
          if (ones(c) > 5) rd = 1;
          else if (ones(c) < 5) rd = 0;
        end else if (inject_now == 5 && cur_pos - 1 == inject_byte) begin
          bit wrong;
          // D.0.1 of the other disparity. Its 4b block 1001 is neutral and valid after either 6b block, so the
          // 6b block alone is in error, and the symbol's count of ones leaves the disparity where it was.
          wrong = !rd;
          c = env.code.enc(8'h20, 0, wrong);
          if (env.code.dec_index[rd][c] >= 0 || env.code.dec_index[!rd][c] != 8'h20)
            env.fail($sformatf("lane %0d: %b is no D.0.1 of the other disparity", lane, c));
          if (ones(c) > 5) rd = 1;
          else if (ones(c) < 5) rd = 0;
        end else begin
          c = env.code.enc(cur[cur_pos - 1], 0, rd);
        end
        cur_pos++;
        if (cur_pos > FRAME_BYTES) begin
          cur_pos = -1;
          inject_now = 0;
        end
      end else begin
        c = env.code.enc(8'h1C, 1, rd);
      end
      sym[j % RING] = c;
      sym_marker[j % RING] = m;
      nsym++;
    endfunction

    function logic stream_bit(input longint i);
      if (i < 0) return 1'b0;
      return sym[(i / 10) % RING][i % 10];
    endfunction

    // Word and phase code at the pins in cycle n
    function void word(input longint n, output logic [9:0] w, output int p);
      longint i;
      real arr;
      int ph;
      if (!link_up) begin
        w = 10'h000;
        p = 0;
        return;
      end
      i = first_bit(n);
      arr = a0 + real'(i) * bit_period - real'(n) * real'(TIME_STEP);
      ph = int'($floor(arr / real'(PHASE_TIME)));
      if (dither != 0) ph += $urandom_range(2 * dither, 0) - dither;
      if (ph < 0) ph = 0;
      if (ph > 255) ph = 255;
      while (nsym * 10 < i + 10) gen_symbol();
      for (int b = 0; b < 10; b++) w[b] = stream_bit(i + b);
      p = ph;
    endfunction

    // STX TRANSMIT MONITOR
    function void mon_reset();
      mon_rd = 0;
      mon_in_frame = 0;
      mon_pos = 0;
      mon_marker = -1;
      mon_prev_marker = -1;
      mon_seq_known = 0;
      mon_req_since_enable = 0;
      mon_last_req = 0;
      mon_frames = 0;
      mon_requests = 0;
      mon_replies = 0;
      lc_requests.delete();
    endfunction

    function void mon_enable();
      mon_reset();
    endfunction

    function void check_frame(input longint m);
      frame_t f;
      logic [79:0] tod_exp;
      bit strict;
      logic [15:0] c;
      c = frame_crc(mon_fb);
      if (c != {mon_fb[20], mon_fb[21]}) begin
        env.fail($sformatf("lane %0d: transmitted frame at %0d has CRC %04h, expected %04h", lane, m,
                           {mon_fb[20], mon_fb[21]}, c));
        return;
      end
      f = unpack_frame(mon_fb);
      strict = m >= relax_until;
      mon_frames++;
      if (mon_fb[0][7:3] != 0) env.fail($sformatf("lane %0d: frame %0d type byte %02h", lane, m, mon_fb[0]));
      tod_exp = tod_add(env.tod[(m - 4) % RING], 30);
      if (strict && ({f.seconds, f.nanoseconds} != tod_exp || f.tod_valid != env.tod_valid[(m - 4) % RING]))
        env.fail($sformatf("lane %0d: frame at %0d carries ToD %0d.%09d valid %0d, expected %0d.%09d valid %0d",
                           lane, m, f.seconds, f.nanoseconds, f.tod_valid, tod_exp[79:32], tod_exp[31:0],
                           env.tod_valid[(m - 4) % RING]));
      if (mon_seq_known && strict && f.seq != mon_seq + 8'd1)
        env.fail($sformatf("lane %0d: frame at %0d sequence %0d after %0d", lane, m, f.seq, mon_seq));
      mon_seq = f.seq;
      mon_seq_known = 1;
      check_echo(m, f, strict);
      if (f.echo == 2'd1) begin
        request_t r;
        r.end_cycle = m + 22;
        r.marker_cycle = m;
        r.t1 = f.t1;
        r.stamp = 0;
        lc_requests.push_back(r);
        if (lc_requests.size() > 4) void'(lc_requests.pop_front());
      end
    endfunction

    // Echo field against the rules of the transmitter
    function void check_echo(input longint m, input frame_t f, input bit strict);
      int sure, maybe;
      longint decide;
      decide = m - 4;
      sure = -1;
      maybe = -1;
      for (int i = 0; i < rx.requests.size(); i++) begin
        if (rx.requests[i].end_cycle + 12 <= decide) sure = i;
        else if (rx.requests[i].end_cycle <= decide + 2) maybe = i;
      end
      if (f.echo == 2'd2) begin
        int hit;
        hit = -1;
        for (int i = 0; i < rx.requests.size(); i++) begin
          logic [31:0] turn;
          if (rx.requests[i].end_cycle > decide + 2) continue;
          turn = time32(env.lt(m)) - time32(rx.requests[i].stamp);
          if (f.t1 == rx.requests[i].t1 && f.turnaround == turn) hit = i;
        end
        if (hit < 0 || (hit < sure && strict))
          env.fail($sformatf("lane %0d: reply at %0d t1 %08h turnaround %08h matches no pending request (%0d held)",
                             lane, m, f.t1, f.turnaround, rx.requests.size()));
        for (int i = 0; i <= hit; i++) void'(rx.requests.pop_front());
        if (hit < 0) rx.requests.delete();
        mon_replies++;
        return;
      end
      if (sure >= 0 && strict)
        env.fail($sformatf("lane %0d: frame at %0d is not the reply owed since cycle %0d", lane, m,
                           rx.requests[sure].end_cycle));
      if (sure >= 0) begin
        for (int i = 0; i <= sure; i++) void'(rx.requests.pop_front());
      end
      if (f.echo == 2'd1) begin
        logic [31:0] t1;
        t1 = time32(env.lt(m));
        if (f.t1 != t1 || f.turnaround != 0)
          env.fail($sformatf("lane %0d: request at %0d t1 %08h turnaround %08h, expected %08h and 0", lane, m,
                             f.t1, f.turnaround, t1));
        if (strict && maybe < 0 && !(dut_echo_enable && (!mon_req_since_enable || m - mon_last_req >= ei_eff())))
          env.fail($sformatf("lane %0d: request at %0d only %0d cycles after the last", lane, m, m - mon_last_req));
        mon_req_since_enable = 1;
        mon_last_req = m;
        mon_requests++;
      end else if (f.echo == 2'd0) begin
        if (f.turnaround != 0)
          env.fail($sformatf("lane %0d: frame at %0d without echo has turnaround %08h", lane, m, f.turnaround));
        if (strict && maybe < 0 && dut_echo_enable && (!mon_req_since_enable || m - mon_last_req >= ei_eff()))
          env.fail($sformatf("lane %0d: frame at %0d should be a request (last at %0d, interval %0d)", lane, m,
                             mon_last_req, ei_eff()));
      end else begin
        env.fail($sformatf("lane %0d: frame at %0d has echo kind 3", lane, m));
      end
    endfunction

    function int ei_eff();
      return dut_ei < 64 ? 64 : dut_ei;
    endfunction

    function int fi_eff();
      return dut_fi < 32 ? 32 : dut_fi;
    endfunction

    // Word transmitted in cycle m
    function void monitor(input longint m, input logic [9:0] w);
      int d;
      bit r;
      bit idle_only;
      logic [9:0] k28_0;
      txf.record(m);
      idle_only = env.in_reset(m) || !dut_enabled;
      if (idle_only) begin
        bit r0;
        if (mon_in_frame) tx_cut_seen = m;
        r0 = 0;
        k28_0 = env.code.enc(8'h1C, 1, r0);
        if (w !== k28_0 && !(m >= tx_cut_c0 && m <= tx_cut_c1))
          env.fail($sformatf("lane %0d: sends %b while idle, expected K28.0 %b", lane, w, k28_0));
        mon_rd = 0;
        mon_in_frame = 0;
        mon_seq_known = 0;
        return;
      end
      if ($isunknown(w)) begin
        env.fail($sformatf("lane %0d: transmit word unknown", lane));
        return;
      end
      if (m >= tx_cut_c0 && m <= tx_cut_c1 + 2) begin
        bit r0;
        r0 = 0;
        k28_0 = env.code.enc(8'h1C, 1, r0);
        if (w == k28_0) begin
          if (mon_in_frame) tx_cut_seen = m;
          mon_in_frame = 0;
          mon_rd = 0;
          return;
        end
      end
      r = mon_rd;
      d = env.code.dec(w, r);
      if (d == 256 + 8'hBC) begin
        if (mon_in_frame && !(m >= tx_cut_c0 && m <= tx_cut_c1 + 2))
          env.fail($sformatf("lane %0d: marker at %0d inside a transmitted frame", lane, m));
        if (mon_prev_marker >= 0 && m >= relax_until && m - mon_prev_marker != fi_eff())
          env.fail($sformatf("lane %0d: marker at %0d is %0d cycles after the last, interval %0d", lane, m,
                             m - mon_prev_marker, fi_eff()));
        mon_prev_marker = m;
        txf.inc();
        mon_marker = m;
        mon_in_frame = 1;
        mon_pos = 0;
        mon_rd = r;
        return;
      end
      if (mon_in_frame) begin
        if (d < 0 || d >= 256) begin
          if (!(m >= tx_cut_c0 && m <= tx_cut_c1 + 2))
            env.fail($sformatf("lane %0d: byte %0d of the frame at %0d is not a data code (%b)", lane, mon_pos,
                               mon_marker, w));
          else tx_cut_seen = m;
          mon_in_frame = 0;
          mon_rd = r;
          return;
        end
        mon_fb[mon_pos] = d[7:0];
        mon_pos++;
        mon_rd = r;
        if (mon_pos == FRAME_BYTES) begin
          mon_in_frame = 0;
          check_frame(mon_marker);
        end
        return;
      end
      if (d != 256 + 8'h1C)
        env.fail($sformatf("lane %0d: between frames sends %b, expected K28.0", lane, w));
      mon_rd = r;
    endfunction
  endclass

endpackage
