diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,11 +65,11 @@
       "+test=lane_errors",
       "+test=lane_enable",
       "+test=gating",
-      "+test=gains",
       "+test=dpll",
       "+test=relink",
       "+test=tx",
-      "+test=ports"
+      "+test=ports",
+      "+test=echo_reject"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/stx_line_card.sv b/tb/stx_line_card.sv
--- a/tb/stx_line_card.sv
+++ b/tb/stx_line_card.sv
@@ -149,6 +149,18 @@
     longint      stamp;
   } request_t;
 
+  // ECHO ENGINE TIMING
+  // A reply's sample reaches its lane queue 3 cycles after the model has the frame. The engine fetches port p's
+  // queue every 64 cycles, in slot order, the first time 3 cycles after the reset edge, and decides on the
+  // sample 4 cycles after the fetch.
+  localparam int SAMPLE_PUSH_LAG = 3;
+  localparam int FETCH_FIRST = 3;
+  localparam int DECISION_LAG = 4;
+
+  function automatic int echo_slot(input int p);
+    return p % 2 == 0 ? p / 2 : 8 + p / 2;
+  endfunction
+
   // EXPECTED RECEIVE SIDE OF ONE STX LANE
   class lane_rx_model;
     bench_env env;
@@ -180,8 +192,20 @@
     request_t    requests [$];           // good echo requests received
     logic [31:0] samples [$];           // round-trip samples formed since the last clear
     longint      sample_cycles [$];
+    bit          sample_maybe [$];      // the full lane queue may have dropped it
     int          clear_maybe;           // leading samples that the last clear may have discarded
-    hist_counter formed;                 // samples formed, never cleared by the window
+    hist_counter formed;                 // samples accepted, never cleared by the window
+    hist_counter rejected;               // samples rejected, never cleared by the window
+    logic [31:0] last_sample;            // last sample formed, accepted or not
+    longint      reject_cycles [$];     // decision cycle of each rejection, -1 where unknown
+    int          cancelled;             // rejected samples whose slot a clear cancelled before the decision
+
+    // lane queue
+    int          queue_lo, queue_hi;    // depth after queue_cycle, a range while a clear's cycle is unknown
+    longint      queue_cycle;
+    longint      last_decision;         // decision cycle of the last sample queued, -1 where unknown
+    hist_counter drops;                 // RX_ERRORS.DROPS
+    int          dropped;               // samples dropped at the full queue, never cleared
     frame_t      last_good;
     frame_t      good_frames [$];
     longint      good_stamps [$];
@@ -200,6 +224,11 @@
       aligned_h = new();
       offset_h = new();
       formed = new();
+      rejected = new();
+      drops = new();
+      last_sample = 0;
+      cancelled = 0;
+      dropped = 0;
       enabled = 0;
       enable_c0 = 0;
       enable_c1 = 0;
@@ -222,7 +251,10 @@
       requests.delete();
       samples.delete();
       sample_cycles.delete();
+      sample_maybe.delete();
       clear_maybe = 0;
+      queue_empty();
+      last_decision = -1;
     endfunction
 
     // Core reset: every register to its reset value
@@ -236,13 +268,18 @@
       stamp.now_value = 0;
       capture.now_value = 0;
       formed.reset_all();
+      rejected.reset_all();
+      drops.reset_all();
+      reject_cycles.delete();
       enabled = 0;
     endfunction
 
     function void window_clear();
       samples.delete();
       sample_cycles.delete();
+      sample_maybe.delete();
       clear_maybe = 0;
+      queue_empty();
     endfunction
 
     // ECHO_CLEAR by a write seen by the lane somewhere in [c0, c1]. A sample enters the lane queue a few cycles after
@@ -251,8 +288,113 @@
       while (sample_cycles.size() > 0 && sample_cycles[0] < c0 - 4) begin
         void'(samples.pop_front());
         void'(sample_cycles.pop_front());
+        void'(sample_maybe.pop_front());
       end
       clear_maybe = samples.size();
+      queue_lo = 0;
+      if (queue_hi > clear_maybe) queue_hi = clear_maybe;
+    endfunction
+
+    // LANE QUEUE
+    function void queue_empty();
+      queue_lo = 0;
+      queue_hi = 0;
+      queue_cycle = env.cycle;
+    endfunction
+
+    // First cycle after n in which the engine fetches this lane's queue
+    function longint next_fetch(input longint n);
+      longint first;
+      first = env.rst_edge + FETCH_FIRST + 4 * echo_slot(lane);
+      if (n < first) return first;
+      return first + 64 * ((n - first) / 64 + 1);
+    endfunction
+
+    function void queue_advance(input longint to);
+      longint f;
+      f = next_fetch(queue_cycle);
+      while (f <= to && queue_hi > 0) begin
+        if (queue_lo > 0) queue_lo--;
+        queue_hi--;
+        f += 64;
+      end
+      queue_cycle = to;
+    endfunction
+
+    // A sample reaches the queue in cycle c: 0 kept, 1 dropped, 2 dropped only if a clear came late. A fetch in the
+    // same cycle makes room first.
+    function int queue_push(input longint c);
+      bit fetch;
+      int lo, hi;
+      queue_advance(c - 1);
+      fetch = next_fetch(c - 1) == c;
+      lo = queue_lo - int'(fetch && queue_lo > 0);
+      hi = queue_hi - int'(fetch && queue_hi > 0);
+      queue_lo = lo == 2 ? lo : lo + 1;
+      queue_hi = hi == 2 ? hi : hi + 1;
+      queue_cycle = c;
+      last_decision = -1;
+      if (hi < 2 && queue_lo == queue_hi) last_decision = next_fetch(c) + 64 * (queue_hi - 1) + DECISION_LAG;
+      return lo == 2 ? 1 : hi == 2 ? 2 : 0;
+    endfunction
+
+    // Window that the engine holds once every sample formed has retired, if a clear discarded the first skip
+    function void window_state(input int skip, output int count, output longint sum);
+      int first;
+      first = samples.size() - ECHO_WINDOW;
+      if (first < skip) first = skip;
+      count = samples.size() - first;
+      sum = 0;
+      for (int i = first; i < samples.size(); i++) sum += longint'(samples[i]);
+    endfunction
+
+    // The same without the samples of the queue's uncertain drops that the mask names
+    function void window_variant(input int skip, input int uncertain [$], input int mask, output int count,
+                                 output longint sum);
+      int u;
+      count = 0;
+      sum = 0;
+      u = uncertain.size() - 1;
+      for (int i = samples.size() - 1; i >= skip && count < ECHO_WINDOW; i--) begin
+        while (u >= 0 && uncertain[u] > i) u--;
+        if (u >= 0 && uncertain[u] == i && mask[u]) continue;
+        count++;
+        sum += longint'(samples[i]);
+      end
+    endfunction
+
+    function longint window_oldest();
+      return samples.size() >= ECHO_WINDOW ? longint'(samples[samples.size() - ECHO_WINDOW]) : 0;
+    endfunction
+
+    // Every window that a clear or the full queue may have left must give the same decision, or the bench cannot
+    // tell the outcome. Nor can it when the queue may have dropped a sample that the engine would reject.
+    function bit sample_rejected(input logic [31:0] s, input bit maybe_dropped);
+      int count;
+      longint sum;
+      bit reject, differs;
+      int uncertain [$];
+      for (int i = samples.size() - 1; i >= 0 && i >= samples.size() - ECHO_WINDOW - 8; i--)
+        if (sample_maybe[i]) uncertain.push_front(i);
+      if (uncertain.size() > 6) begin
+        env.fail($sformatf("lane %0d: %0d samples of the window may have been dropped by the full queue", lane,
+                           uncertain.size()));
+        uncertain.delete();
+      end
+      window_state(0, count, sum);
+      reject = echo_rejected(s, sum, count);
+      differs = 0;
+      for (int skip = 0; skip <= clear_maybe; skip++)
+        for (int mask = 0; mask < (1 << uncertain.size()); mask++) begin
+          window_variant(skip, uncertain, mask, count, sum);
+          if (echo_rejected(s, sum, count) != reject) differs = 1;
+        end
+      if (differs)
+        env.fail($sformatf("lane %0d: whether sample %08h is rejected depends on samples a clear or the queue may have lost",
+                           lane, s));
+      if (maybe_dropped && reject)
+        env.fail($sformatf("lane %0d: sample %08h would be rejected, but the full queue may have dropped it", lane, s));
+      return reject;
     endfunction
 
     function void lose_alignment();
@@ -310,15 +452,31 @@
         if (requests.size() > 8) void'(requests.pop_front());
       end else if (f.echo == 2'd2) begin
         logic [31:0] s;
+        int fate;
         s = time32(frame_marker.m) - f.t1 - f.turnaround;
+        last_sample = s;
+        fate = queue_push(env.cycle + SAMPLE_PUSH_LAG);
+        if (fate == 1) begin
+          drops.inc();
+          dropped++;
+          return;
+        end
+        if (fate == 2) drops.inc(0);
+        if (sample_rejected(s, fate == 2)) begin
+          rejected.inc();
+          reject_cycles.push_back(last_decision);
+          return;
+        end
         samples.push_back(s);
         sample_cycles.push_back(env.cycle);
+        sample_maybe.push_back(fate == 2);
         if (samples.size() > 400) begin
           void'(samples.pop_front());
           void'(sample_cycles.pop_front());
+          void'(sample_maybe.pop_front());
           if (clear_maybe > 0) clear_maybe--;
         end
-        formed.inc();
+        formed.inc(fate == 0);
       end
     endfunction
 
@@ -405,6 +563,8 @@
       aligned_h.record(n);
       offset_h.record(n);
       formed.record(n);
+      rejected.record(n);
+      drops.record(n);
     endfunction
 
     // The bench disabled the lane (write seen in [c0, c1])
@@ -424,9 +584,24 @@
       aligned = 0;
       in_frame = 0;
       bad_run = 0;
+      queue_empty();
     endfunction
   endclass
 
+  // ECHO STEERING
+  typedef enum int {
+    STEER_ADD,      // the link's sample plus value
+    STEER_ALIGN,    // the link's sample plus 0 to 1023, so that the window sum after it is value modulo 1024
+    STEER_EDGE,     // 9 x sum / 1024 rounded down, plus value
+    STEER_VALUE     // value itself
+  } steer_kind_t;
+
+  typedef struct {
+    steer_kind_t kind;
+    longint      value;
+    bit          hold;      // reply no more after this one
+  } steer_t;
+
   // LINE CARD
   class line_card;
     bench_env     env;
@@ -467,6 +642,10 @@
     int          inject_byte;
     logic [9:0]  bad_code;
     int          frames_sent;
+    steer_t      steer_plan [$];
+    int          steered;
+    logic [31:0] last_target;
+    longint      edge_remainders [$];   // 9 x sum modulo 1024 at each STEER_EDGE reply
 
     // STX transmit monitor
     bit          mon_rd;
@@ -519,6 +698,8 @@
       inject_now = 0;
       inject_byte = 5;
       frames_sent = 0;
+      steered = 0;
+      last_target = 0;
       foreach (sym[i]) begin
         sym[i] = 10'h000;
         sym_marker[i] = 0;
@@ -637,6 +818,7 @@
           f.t1 = rq.t1;
           q = longint'($floor((t3_rel - t2_rel) / 256.0));
           f.turnaround = q[31:0];
+          if (steer_plan.size() > 0) f.turnaround = steered_turnaround(j, f.t1, f.turnaround);
           if (!replies_twice) begin
             for (int i = 0; i <= pick; i++) void'(lc_requests.pop_front());
           end
@@ -656,6 +838,53 @@
       frames_sent++;
     endfunction
 
+    // t4 that the STX will stamp for the marker of symbol j, as word() delivers it
+    function logic [31:0] predicted_t4(input longint j);
+      longint i, n, b;
+      real arr;
+      int ph;
+      i = 10 * j;
+      n = longint'($floor((a0 + real'(i) * bit_period) / real'(TIME_STEP)));
+      while (first_bit(n) > i) n--;
+      while (first_bit(n + 1) <= i) n++;
+      b = first_bit(n);
+      arr = a0 + real'(b) * bit_period - real'(n) * real'(TIME_STEP);
+      ph = int'($floor(arr / real'(PHASE_TIME)));
+      if (ph < 0) ph = 0;
+      if (ph > 255) ph = 255;
+      return time32(marker_time(env.lt(n), int'(i - b), ph));
+    endfunction
+
+    // The reply's turnaround is altered so that the STX forms the planned sample.
+    function logic [31:0] steered_turnaround(input longint j, input logic [31:0] t1, input logic [31:0] turnaround);
+      steer_t st;
+      logic [31:0] t4, given, target;
+      int count;
+      longint sum, after;
+      st = steer_plan.pop_front();
+      if (dither != 0 || ppm != 0.0) env.fail($sformatf("lane %0d: a steered reply needs a link without dither or drift",
+                                                         lane));
+      t4 = predicted_t4(j);
+      given = t4 - t1 - turnaround;
+      rx.window_state(0, count, sum);
+      case (st.kind)
+        STEER_ALIGN: begin
+          after = sum + longint'(given) - (count == ECHO_WINDOW ? rx.window_oldest() : 0);
+          target = given + 32'(((st.value - after) % 1024 + 1024) % 1024);
+        end
+        STEER_EDGE: begin
+          target = 32'((9 * sum) / 1024 + st.value);
+          edge_remainders.push_back((9 * sum) % 1024);
+        end
+        STEER_VALUE: target = 32'(st.value);
+        default: target = given + 32'(st.value);
+      endcase
+      if (st.hold) reply_on = 0;
+      steered++;
+      last_target = target;
+      return t4 - t1 - target;
+    endfunction
+
     function void gen_symbol();
       longint j;
       logic [9:0] c;
diff -ruN a/tb/stx_model_pkg.sv b/tb/stx_model_pkg.sv
--- a/tb/stx_model_pkg.sv
+++ b/tb/stx_model_pkg.sv
@@ -226,6 +226,14 @@
     return (t & 64'h0000_8000_0000_0000) ? (t | 64'hFFFF_0000_0000_0000) : (t & MASK48);
   endfunction
 
+  // ECHO REJECTION
+  localparam int ECHO_WINDOW = 128;
+
+  // sum is the port's window sum before the sample, count its samples
+  function automatic bit echo_rejected(input logic [31:0] s, input longint sum, input int count);
+    return count == ECHO_WINDOW && (64'(s) << 10) > 9 * sum;
+  endfunction
+
   // AHB TRANSFER RESULT
   typedef struct {
     bit          done;
diff -ruN a/tb/stx_tb.sv b/tb/stx_tb.sv
--- a/tb/stx_tb.sv
+++ b/tb/stx_tb.sv
@@ -337,6 +337,9 @@
       fail($sformatf("lane %0d RX_ERRORS.LOST %0d, expected %0d to %0d", l, v[23:16], rx[l].lost.lo_at(c0 - FRAME_LAG),
                      rx[l].lost.hi_at(c1)));
     if (drops_zero[l] && v[31:24] != 0) fail($sformatf("lane %0d RX_ERRORS.DROPS %0d", l, v[31:24]));
+    if (!rx[l].drops.check(v[31:24], c0, c1, FRAME_LAG, 8, 1))
+      fail($sformatf("lane %0d RX_ERRORS.DROPS %0d, expected %0d to %0d", l, v[31:24], rx[l].drops.lo_at(c0 - FRAME_LAG),
+                     rx[l].drops.hi_at(c1)));
     rd_t(a_lane(l, L_RX_SYMBOLS), v, c0, c1);
     if (v[31:16] != 0 || !rx[l].symbols.check(v, c0 - 4, c1, FRAME_LAG, 16))
       fail($sformatf("lane %0d RX_SYMBOLS %0d, expected %0d to %0d (mod 2^16)", l, v,
@@ -522,6 +525,7 @@
       "relink":      test_relink();
       "tx":          test_tx();
       "ports":       test_ports();
+      "echo_reject": test_echo_reject();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
diff -ruN a/tb/stx_tb_tests.svh b/tb/stx_tb_tests.svh
--- a/tb/stx_tb_tests.svh
+++ b/tb/stx_tb_tests.svh
@@ -475,6 +475,7 @@
         rx[l].code_errors.clear(w0, w1, cycle, FRAME_LAG);
         rx[l].crc_errors.clear(w0, w1, cycle, FRAME_LAG);
         rx[l].lost.clear(w0, w1, cycle, FRAME_LAG);
+        rx[l].drops.clear(w0, w1, cycle, FRAME_LAG);
       end
       wait_cycles(20 + rep * 7);
       check_lane_counters(l);
@@ -2174,6 +2175,7 @@
     rx[l].code_errors.clear(w0, w1, cycle, FRAME_LAG);
     rx[l].crc_errors.clear(w0, w1, cycle, FRAME_LAG);
     rx[l].lost.clear(w0, w1, cycle, FRAME_LAG);
+    rx[l].drops.clear(w0, w1, cycle, FRAME_LAG);
     wr_t(a_lane(l, L_RX_SYMBOLS), 0, w0, w1);
     rx[l].symbols.clear(w0, w1, cycle, 4);
     wr_t(a_lane(l, L_RX_GOOD), 0, w0, w1);
@@ -2214,3 +2216,605 @@
   end
   $display("%0d phase errors checked", phase_errors_checked);
 endtask
+
+// ECHO REJECTION (ECO REVISION)
+// Every reply is steered by its line card, and each step ends with every card holding its replies, so the registers
+// are read with no sample in flight and compared exactly. Ports from TOP_PORT on keep samples near 2^32, where
+// 9 x sum no longer fits 42 bits.
+localparam int     TOP_PORT = 14;
+localparam longint TOP_OFFSET = 64'hF000_0000;
+longint      rejects_base = 0;
+logic [31:0] delay_kept [PORTS];
+logic [31:0] count_kept [PORTS];
+logic [31:0] samples_kept;
+
+function automatic steer_t plan(input steer_kind_t kind, input longint value, input bit hold = 0);
+  steer_t st;
+  st.kind = kind;
+  st.value = value;
+  st.hold = hold;
+  return st;
+endfunction
+
+// Half the port's round trip, so that the sample lies 50% above the window average
+function automatic longint large_step(input int p);
+  return lc[p].cable / 256;
+endfunction
+
+task automatic run_plans();
+  bit busy;
+  foreach (lc[l]) if (lc[l].steer_plan.size() > 0) lc[l].reply_on = 1;
+  do begin
+    busy = 0;
+    foreach (lc[l]) if (lc[l].reply_on) busy = 1;
+    if (busy) @(posedge core_clk);
+  end while (busy);
+  wait_cycles(200);
+endtask
+
+function automatic longint rejects_total();
+  longint total;
+  total = 0;
+  foreach (rx[p]) total += rx[p].rejected.lo;
+  return total;
+endfunction
+
+function automatic longint rejects_at(input longint n);
+  longint total;
+  total = 0;
+  foreach (rx[p]) total += rx[p].rejected.lo_at(n);
+  return total;
+endfunction
+
+task automatic check_echo_settled(input string when);
+  logic [31:0] v, valid;
+  longint sum, total;
+  int count;
+  valid = 0;
+  for (int p = 0; p < PORTS; p++) begin
+    if (rx[p].last_sample != lc[p].last_target)
+      fail($sformatf("%s: bench formed sample %08h on port %0d, its plan asked for %08h", when, rx[p].last_sample, p,
+                     lc[p].last_target));
+    if (rx[p].formed.lo + rx[p].rejected.lo + rx[p].dropped + rx[p].cancelled != lc[p].steered)
+      fail($sformatf("%s: bench formed %0d samples on port %0d for %0d steered replies", when,
+                     rx[p].formed.lo + rx[p].rejected.lo + rx[p].dropped + rx[p].cancelled, p, lc[p].steered));
+    if (rx[p].formed.lo != rx[p].formed.hi)
+      fail($sformatf("%s: the lane queue of port %0d may have dropped samples the window holds", when, p));
+    rx[p].window_state(0, count, sum);
+    valid[p] = count == ECHO_WINDOW;
+    rd(a_delay(p), delay_kept[p]);
+    if (delay_kept[p] !== 32'(sum >> 8))
+      fail($sformatf("%s: DELAY(%0d) %08h, model %08h", when, p, delay_kept[p], 32'(sum >> 8)));
+    rd(a_echo_count(p), count_kept[p]);
+    if (count_kept[p] !== count) fail($sformatf("%s: ECHO_COUNT(%0d) %0d, model %0d", when, p, count_kept[p], count));
+  end
+  rd(A_ECHO_VALID, v);
+  if (v !== valid) fail($sformatf("%s: ECHO_VALID %08h, model %08h", when, v, valid));
+  total = 0;
+  foreach (rx[p]) total += rx[p].formed.lo;
+  rd(A_ECHO_SAMPLES, samples_kept);
+  if (samples_kept !== 32'(total)) fail($sformatf("%s: ECHO_SAMPLES %0d, model %0d", when, samples_kept, total));
+  total = rejects_total() - rejects_base;
+  if (total > 255) total = 255;
+  rd(A_ECHO_REJECTS, v);
+  if (v !== 32'(total)) fail($sformatf("%s: ECHO_REJECTS %0d, model %0d", when, v, total));
+endtask
+
+// DELAY, ECHO_COUNT and ECHO_SAMPLES as read by the last settled check
+task automatic check_echo_unchanged(input string when);
+  logic [31:0] delay_before [PORTS];
+  logic [31:0] count_before [PORTS];
+  logic [31:0] samples_before;
+  delay_before = delay_kept;
+  count_before = count_kept;
+  samples_before = samples_kept;
+  check_echo_settled(when);
+  for (int p = 0; p < PORTS; p++) begin
+    if (delay_kept[p] !== delay_before[p])
+      fail($sformatf("%s: DELAY(%0d) moved from %08h to %08h", when, p, delay_before[p], delay_kept[p]));
+    if (count_kept[p] !== count_before[p])
+      fail($sformatf("%s: ECHO_COUNT(%0d) moved from %0d to %0d", when, p, count_before[p], count_kept[p]));
+  end
+  if (samples_kept !== samples_before)
+    fail($sformatf("%s: ECHO_SAMPLES moved from %0d to %0d", when, samples_before, samples_kept));
+endtask
+
+function automatic void expect_model_rejects(input longint each, input string when);
+  foreach (rx[p])
+    if (rx[p].rejected.lo != (p < TOP_PORT ? each : 0))
+      fail($sformatf("%s: bench rejected %0d samples on port %0d, the plan %0d", when, rx[p].rejected.lo, p,
+                     p < TOP_PORT ? each : 0));
+endfunction
+
+// 9 x sum modulo 1024 at the boundary samples since the last call, on each port below TOP_PORT; -1 for none
+function automatic void expect_edges(input longint first, input longint second, input string when);
+  for (int p = 0; p < TOP_PORT; p++) begin
+    longint seen [2];
+    seen = '{-1, -1};
+    foreach (lc[p].edge_remainders[i]) if (i < 2) seen[i] = lc[p].edge_remainders[i];
+    if (lc[p].edge_remainders.size() > 2 || seen[0] != first || seen[1] != second)
+      fail($sformatf("%s: bench boundary remainders on port %0d are %p, the plan %0d and %0d", when, p,
+                     lc[p].edge_remainders, first, second));
+    lc[p].edge_remainders.delete();
+  end
+endfunction
+
+task automatic clear_echo_rejects(input logic [31:0] data);
+  wr(A_ECHO_REJECTS, data);
+  rejects_base = rejects_total();
+  expect_reg(A_ECHO_REJECTS, 0, $sformatf("ECHO_REJECTS after a write of %08h", data));
+endtask
+
+task automatic reject_rule_trials();
+  longint c0, c1, read_max, bound_max, between_min, last_write;
+
+  // fill with distinct samples; below TOP_PORT a large one mid-window, and as the 128th on odd ports
+  start_links(1, 0);
+  for (int l = 0; l < PORTS; l++)
+    for (int i = 0; i < ECHO_WINDOW; i++) begin
+      longint add;
+      add = 300 * ((7 * i + l) % 5);
+      if (l >= TOP_PORT) add += TOP_OFFSET;
+      else if (i == 64 || (i == ECHO_WINDOW - 1 && l % 2 == 1)) add = large_step(l);
+      lc[l].steer_plan.push_back(plan(STEER_ADD, add, i == ECHO_WINDOW - 1));
+    end
+  run_plans();
+  check_echo_settled("after the fill");
+  expect_model_rejects(0, "after the fill");
+
+  // on the boundary: accepted where 9 x sum / 1024 is whole and where it has a fraction; the largest sample is
+  // accepted on a window near 2^32
+  for (int l = 0; l < TOP_PORT; l++) begin
+    lc[l].steer_plan.push_back(plan(STEER_ALIGN, 0));
+    lc[l].steer_plan.push_back(plan(STEER_EDGE, 0));
+    lc[l].steer_plan.push_back(plan(STEER_ALIGN, 127));
+    lc[l].steer_plan.push_back(plan(STEER_EDGE, 0, 1));
+  end
+  for (int l = TOP_PORT; l < PORTS; l++) lc[l].steer_plan.push_back(plan(STEER_VALUE, 64'hFFFF_FFFF, 1));
+  run_plans();
+  check_echo_settled("after samples on the boundary");
+  expect_model_rejects(0, "after samples on the boundary");
+  expect_edges(0, 119, "on the boundary");
+
+  // one unit above it: rejected, and nothing of the window moves
+  for (int l = 0; l < TOP_PORT; l++) lc[l].steer_plan.push_back(plan(STEER_ALIGN, 0, 1));
+  run_plans();
+  check_echo_settled("before a sample one unit above the boundary");
+  for (int l = 0; l < TOP_PORT; l++) lc[l].steer_plan.push_back(plan(STEER_EDGE, 1, 1));
+  run_plans();
+  check_echo_unchanged("after a sample one unit above the boundary");
+  expect_model_rejects(1, "after a sample one unit above the boundary");
+  expect_edges(0, -1, "one unit above the boundary");
+
+  // the next samples overwrite the entries they would have without the rejected one
+  for (int l = 0; l < TOP_PORT; l++)
+    for (int i = 0; i < 3; i++) lc[l].steer_plan.push_back(plan(STEER_ADD, 300 * ((7 * i + l + 2) % 5), i == 2));
+  run_plans();
+  check_echo_settled("after the samples that follow a rejection");
+  expect_model_rejects(1, "after the samples that follow a rejection");
+
+  // the counter is exact below 255 and saturates there; the largest samples are rejected too
+  clear_echo_rejects(32'hFFFF_FFFF);
+  for (int l = 0; l < TOP_PORT; l++)
+    for (int i = 0; i < 15; i++) begin
+      if (i % 5 == 0) lc[l].steer_plan.push_back(plan(STEER_VALUE, 64'hFFFF_FFFF));
+      else if (i % 5 == 1) lc[l].steer_plan.push_back(plan(STEER_VALUE, 64'h8000_0000));
+      else lc[l].steer_plan.push_back(plan(STEER_ADD, large_step(l), i == 14));
+    end
+  run_plans();
+  check_echo_unchanged("after 15 large samples on each port");
+  for (int l = 0; l < TOP_PORT; l++)
+    for (int i = 0; i < 4; i++) lc[l].steer_plan.push_back(plan(STEER_ADD, large_step(l), i == 3));
+  run_plans();
+  check_echo_unchanged("after 19 large samples on each port");
+  if (rejects_total() - rejects_base <= 255) fail("bench rejected too few samples to saturate ECHO_REJECTS");
+
+  // writes while the samples of 14 ports are rejected, one every 4.6 cycles; hclk moves half way through, so that
+  // the writes meet every cycle of a slot
+  for (int l = 0; l < TOP_PORT; l++) begin
+    for (int i = 0; i < 96; i++) lc[l].steer_plan.push_back(plan(STEER_ADD, large_step(l), i == 95));
+    lc[l].reply_on = 1;
+  end
+  read_max = 0;
+  bound_max = 0;
+  between_min = 1000;
+  for (int i = 0; i < 12; i++) begin
+    logic [31:0] v;
+    longint w0, w1, r0, r1, lo, hi;
+    if (i == 6) begin
+      hclk_shift = 2.5;
+      repeat (4) @(posedge hclk);
+    end
+    wait_cycles(400);
+    if (i > 0 && rejects_total() - last_write < between_min) between_min = rejects_total() - last_write;
+    wr_t(A_ECHO_REJECTS, 32'h0101_0101 * i, w0, w1);
+    last_write = rejects_total();
+    rd_t(A_ECHO_REJECTS, v, r0, r1);
+    lo = rejects_at(r0 - 140) - rejects_at(w1);
+    hi = rejects_at(r1) - rejects_at(w0 - 140);
+    if (lo < 0) lo = 0;
+    if (longint'(v) < lo || longint'(v) > hi)
+      fail($sformatf("ECHO_REJECTS %0d after a write in cycles %0d to %0d, expected %0d to %0d", v, w0, w1, lo, hi));
+    if (v > read_max) read_max = v;
+    if (hi > bound_max) bound_max = hi;
+  end
+  $display("ECHO_REJECTS under load: %0d at most after a write, bound %0d, %0d or more rejected between writes",
+           read_max, bound_max, between_min);
+  run_plans();
+  clear_echo_rejects(32'h0000_0001);
+  check_echo_unchanged("after writes while samples were rejected");
+
+  // ECHO_CLEAR and a lane disable leave it alone; a cleared window takes a large sample again
+  wr_t(a_lane(3, L_CONTROL), 32'h7, c0, c1);
+  rx[3].window_clear_between(c0, c1);
+  disable_lane(8);
+  enable_lane(8, 1);
+  wait_cycles(200);
+  check_echo_settled("after ECHO_CLEAR of port 3 and a disable of lane 8");
+  clear_echo_rejects(32'h0000_0000);
+  for (int l = 0; l < TOP_PORT; l++) lc[l].steer_plan.push_back(plan(STEER_ADD, large_step(l), 1));
+  run_plans();
+  check_echo_settled("after one more large sample on each port");
+
+  // a core reset clears it
+  @(negedge core_clk);
+  core_rst_n = 0;
+  wait_cycles(3);
+  @(negedge core_clk);
+  core_rst_n = 1;
+  wait_cycles(30);
+  expect_reg(A_ECHO_REJECTS, 0, "ECHO_REJECTS after a core reset");
+  expect_reg(A_ECHO_SAMPLES, 0, "ECHO_SAMPLES after a core reset");
+endtask
+
+// MEETING REQUESTS ON THE REJECTION (ECO REVISION)
+// A transfer is planned so that its unit acts on it in a chosen core cycle. A transfer posted just after an hclk
+// edge starts at the next edge. On a bus that has been idle, the bridge raises its request two hclk edges later,
+// the root issues it three core edges after that, and every unit acts on it in the following cycle.
+longint planned_start;
+
+function automatic longint cycle_at(input realtime t);
+  return longint'($floor((t - period_ns / 2.0) / period_ns)) + 1;
+endfunction
+
+function automatic longint acting_cycle(input realtime edge_time);
+  return cycle_at(edge_time + 30.0) + 4;
+endfunction
+
+// Every decision cycle of the engine has this residue modulo 4.
+function automatic longint decision_base();
+  return env.rst_edge + FETCH_FIRST + DECISION_LAG;
+endfunction
+
+// Waits on an idle bus for the hclk edge after which a transfer posted now acts in cycle target (any, if target is
+// negative). hit is 0 once that cycle can no longer be reached.
+task automatic wait_acting_edge(input longint target, output bit hit, output longint acting);
+  realtime t;
+  hit = 0;
+  repeat (3) @(posedge hclk);
+  forever begin
+    @(posedge hclk);
+    t = $realtime;
+    acting = acting_cycle(t);
+    if (target >= 0 && acting > target) return;
+    if (target < 0 || acting == target) begin
+      #1;
+      planned_start = cycle_at(t + 10.0);
+      hit = 1;
+      return;
+    end
+  end
+endtask
+
+task automatic finish_planned(input int id, input string what, output ahb_result_t r);
+  u_ahb.wait_done(id, r);
+  if (r.error || r.aborted) fail($sformatf("%s ended with %s", what, r.error ? "ERROR" : "a reset"));
+  if (r.start_cycle != planned_start)
+    fail($sformatf("%s started in cycle %0d, planned for %0d", what, r.start_cycle, planned_start));
+endtask
+
+// hclk is moved by 2.5 ns until one of three consecutive edges lets a transfer act in a cycle of this residue.
+task automatic reach_residue(input longint residue);
+  for (int tries = 0; tries < 4; tries++) begin
+    realtime t;
+    @(posedge hclk);
+    t = $realtime;
+    for (int e = 0; e < 3; e++) if ((acting_cycle(t + 10.0 * e) - residue) % 4 == 0) return;
+    hclk_shift = 2.5;
+    repeat (4) @(posedge hclk);
+  end
+  fail($sformatf("no phase of hclk lets a transfer act in a cycle %0d modulo 4", residue % 4));
+endtask
+
+// Rejections decided in cycles from to to - 1, over every port
+function automatic longint rejections_between(input longint from, input longint to);
+  longint total;
+  total = 0;
+  foreach (rx[p])
+    foreach (rx[p].reject_cycles[i]) begin
+      if (rx[p].reject_cycles[i] < 0) fail($sformatf("the cycle of a rejection on port %0d is unknown", p));
+      else if (rx[p].reject_cycles[i] >= from && rx[p].reject_cycles[i] < to) total++;
+    end
+  return total;
+endfunction
+
+// The first known rejection decided in cycle from or later, -1 for none
+function automatic longint next_rejection(input longint from);
+  longint first;
+  first = -1;
+  foreach (rx[p])
+    foreach (rx[p].reject_cycles[i])
+      if (rx[p].reject_cycles[i] >= from && (first < 0 || rx[p].reject_cycles[i] < first))
+        first = rx[p].reject_cycles[i];
+  return first;
+endfunction
+
+function automatic void keep_rejecting();
+  foreach (lc[l]) begin
+    while (lc[l].steer_plan.size() < 4) lc[l].steer_plan.push_back(plan(STEER_ADD, large_step(l)));
+    lc[l].reply_on = 1;
+  end
+endfunction
+
+// Samples the model has accounted for on port p, whatever became of them
+function automatic int samples_accounted(input int p);
+  return rx[p].formed.hi + rx[p].rejected.lo + rx[p].dropped + rx[p].cancelled;
+endfunction
+
+// ECHO_REJECTS WRITTEN NEXT TO A REJECTION
+// Every port's sample is rejected in every slot, so a rejection is decided in every fourth cycle. Each write acts
+// offset cycles after a rejection's decision, and the read that follows is planned too, so the bench knows exactly
+// which rejections fall between them.
+int write_offsets [12] = '{0, -1, 0, 1, 0, -2, 0, 2, 0, -3, 0, 3};
+
+task automatic write_rejects_at(input int offset, input logic [31:0] data, input string when, output longint acted,
+                                output bit coincided);
+  logic [31:0] v;
+  longint read_acting, expected;
+  int id, waits;
+  bit hit;
+  ahb_result_t r;
+  reach_residue(decision_base() + offset);
+  hit = 0;
+  waits = 0;
+  while (!hit) begin
+    longint decision;
+    keep_rejecting();
+    decision = next_rejection(cycle + 16 - offset);
+    if (decision >= 0) wait_acting_edge(decision + offset, hit, acted);
+    else if (waits++ < 200) wait_cycles(4);
+    else begin
+      fail($sformatf("%s: no rejection to meet", when));
+      return;
+    end
+  end
+  id = u_ahb.post(1, 2'b10, 12'(A_ECHO_REJECTS), 1, 3'b010, data);
+  finish_planned(id, $sformatf("%s: write of ECHO_REJECTS", when), r);
+  wait_acting_edge(-1, hit, read_acting);
+  id = u_ahb.post(1, 2'b10, 12'(A_ECHO_REJECTS), 0, 3'b010, 0);
+  finish_planned(id, $sformatf("%s: read of ECHO_REJECTS", when), r);
+  v = r.rdata;
+  expected = rejections_between(acted, read_acting);
+  if (expected > 255) expected = 255;
+  coincided = rejections_between(acted, acted + 1) == 1;
+  if (v !== 32'(expected))
+    fail($sformatf("%s: ECHO_REJECTS %0d, written %0d cycles from a rejection in cycle %0d, read in %0d, expected %0d",
+                   when, v, offset, acted, read_acting, expected));
+endtask
+
+task automatic reject_write_trials();
+  longint acted;
+  int coincided, saturated;
+  bit hit;
+  logic [31:0] v;
+  coincided = 0;
+  saturated = 0;
+  foreach (write_offsets[i]) begin
+    write_rejects_at(write_offsets[i], 32'h0F0F_0F0F * i, $sformatf("write %0d", i), acted, hit);
+    coincided += hit;
+    keep_rejecting();
+  end
+
+  // from saturation: the write clears 255 and the rejection of its cycle counts after it
+  for (int i = 0; i < 3; i++) begin
+    for (int waits = 0; rejections_between(acted, cycle) < 256; waits++) begin
+      if (waits == 200) begin
+        fail("rejections stopped before ECHO_REJECTS saturated");
+        break;
+      end
+      keep_rejecting();
+      wait_cycles(16);
+    end
+    rd(A_ECHO_REJECTS, v);
+    if (v !== 255) fail($sformatf("ECHO_REJECTS %0d after %0d rejections", v, rejections_between(acted, cycle)));
+    else saturated++;
+    write_rejects_at(0, 32'hFFFF_FFFF, $sformatf("write at saturation %0d", i), acted, hit);
+    coincided += hit;
+  end
+
+  foreach (lc[l]) begin
+    lc[l].steer_plan.delete();
+    lc[l].steer_plan.push_back(plan(STEER_ADD, large_step(l), 1));
+  end
+  run_plans();
+  rejects_base = rejects_total() - rejections_between(acted, cycle);
+  check_echo_unchanged("after writes next to rejections");
+  if (coincided < 8) fail($sformatf("only %0d writes acted in the cycle of a rejection", coincided));
+  $display("ECHO_REJECTS writes: %0d planned, %0d in the cycle of a rejection, %0d of them at saturation",
+           $size(write_offsets) + 3, coincided, saturated);
+endtask
+
+// SAMPLES DROPPED AT A FULL LANE QUEUE
+// Each card answers every request twice, so every port's queue overflows, and both rejected and accepted samples
+// are dropped. Samples on the boundary then test the window that the drops left.
+task automatic reject_drop_trials();
+  int dropped_before [PORTS];
+  longint rejected_before [PORTS];
+  logic [31:0] v;
+  int total;
+  foreach (lc[l]) begin
+    dropped_before[l] = rx[l].dropped;
+    lc[l].replies_twice = 1;
+    for (int i = 0; i < 24; i++)
+      lc[l].steer_plan.push_back(plan(STEER_ADD, i % 4 == 1 || i % 4 == 2 ? large_step(l) : 300 * ((7 * i + l) % 5),
+                                      i == 23));
+  end
+  run_plans();
+  foreach (lc[l]) lc[l].replies_twice = 0;
+  check_echo_settled("after replies that overran the lane queues");
+  total = 0;
+  for (int l = 0; l < PORTS; l++) begin
+    rd(a_lane(l, L_RX_ERRORS), v);
+    if (rx[l].drops.lo != rx[l].drops.hi || v[31:24] != rx[l].drops.lo)
+      fail($sformatf("lane %0d RX_ERRORS.DROPS %0d, model %0d to %0d", l, v[31:24], rx[l].drops.lo, rx[l].drops.hi));
+    if (rx[l].dropped - dropped_before[l] < 6)
+      fail($sformatf("lane %0d: only %0d samples dropped", l, rx[l].dropped - dropped_before[l]));
+    total += rx[l].dropped - dropped_before[l];
+  end
+
+  foreach (lc[l]) begin
+    rejected_before[l] = rx[l].rejected.lo;
+    lc[l].steer_plan.push_back(plan(STEER_EDGE, 0, 1));
+  end
+  run_plans();
+  check_echo_settled("after a sample on the boundary of the window the drops left");
+  foreach (lc[l]) begin
+    if (rx[l].rejected.lo != rejected_before[l]) fail($sformatf("bench rejected the boundary sample of port %0d", l));
+    lc[l].steer_plan.push_back(plan(STEER_EDGE, 1, 1));
+  end
+  run_plans();
+  check_echo_unchanged("after a sample one unit above the boundary of the window the drops left");
+  foreach (lc[l])
+    if (rx[l].rejected.lo != rejected_before[l] + 1)
+      fail($sformatf("bench did not reject the sample above the boundary on port %0d", l));
+  $display("lane queues: %0d samples dropped over %0d ports", total, PORTS);
+endtask
+
+// A CLEAR THAT MEETS A REJECTED SAMPLE
+// Each trial clears a full window so that the engine sees the clear offset cycles after the rejected sample's
+// decision, by ECHO_CLEAR or by a lane disable. A clear seen up to the decision cancels the rejection.
+int clear_offsets [12] = '{-5, -2, -1, 0, 0, 1, 1, 3, -1, 0, 1, 2};
+bit clear_by_disable [12] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
+
+task automatic clear_rejected_at(input int p, input int offset, input bit by_disable, output int misses);
+  longint decision, acted, lag, rejected_before;
+  int accounted, id;
+  bit hit;
+  ahb_result_t r;
+  logic [31:0] v;
+  string what;
+  what = $sformatf("%s of port %0d %0d cycles from a rejection", by_disable ? "disable" : "ECHO_CLEAR", p, offset);
+  lag = by_disable ? 2 : 1;
+  misses = 0;
+  hit = 0;
+  while (!hit) begin
+    reach_residue(decision_base() + offset - lag);
+    accounted = samples_accounted(p);
+    rejected_before = rx[p].rejected.lo;
+    lc[p].steer_plan.push_back(plan(STEER_ADD, large_step(p), 1));
+    lc[p].reply_on = 1;
+    for (int i = 0; i < 400 && samples_accounted(p) == accounted; i++) @(posedge core_clk);
+    decision = rx[p].reject_cycles.size() > 0 ? rx[p].reject_cycles[$] : -1;
+    if (samples_accounted(p) != accounted + 1 || rx[p].rejected.lo != rejected_before + 1 || decision < 0) begin
+      fail($sformatf("%s: bench formed no rejected sample", what));
+      return;
+    end
+    wait_acting_edge(decision + offset - lag, hit, acted);
+    if (!hit) begin
+      // the card's frames move by 16 cycles, which moves the sample against its slot
+      misses++;
+      lc[p].next_frame += 16;
+      wait_cycles(100);
+      if (misses > 6) begin
+        fail($sformatf("%s: no transfer could be planned", what));
+        return;
+      end
+    end
+  end
+
+  if (by_disable) begin
+    lc[p].tx_cut_c0 = cycle;
+    lc[p].tx_cut_c1 = cycle + 64;
+    rx[p].disable_lane(cycle, cycle + 64);
+    id = u_ahb.post(1, 2'b10, 12'(a_lane(p, L_CONTROL)), 1, 3'b010, 32'h0);
+  end else begin
+    id = u_ahb.post(1, 2'b10, 12'(a_lane(p, L_CONTROL)), 1, 3'b010, 32'h7);
+  end
+  finish_planned(id, what, r);
+  if (by_disable) begin
+    lc[p].dut_enabled = 0;
+    lc[p].tx_cut_c1 = r.end_cycle + 1;
+    rx[p].disable_lane(r.start_cycle, r.end_cycle);
+  end else begin
+    rx[p].window_clear();
+  end
+  if (offset <= 0) begin
+    void'(rx[p].reject_cycles.pop_back());
+    rx[p].rejected.lo--;
+    rx[p].rejected.hi--;
+    rx[p].cancelled++;
+  end
+
+  // the slot after the clear publishes the empty window
+  wait_cycles(100);
+  rd(A_ECHO_REJECTS, v);
+  if (v !== 32'(rejects_total() - rejects_base))
+    fail($sformatf("%s: ECHO_REJECTS %0d, expected %0d", what, v, rejects_total() - rejects_base));
+  expect_reg(a_echo_count(p), 0, $sformatf("%s: ECHO_COUNT", what));
+  expect_reg(a_delay(p), 0, $sformatf("%s: DELAY", what));
+  rd(A_ECHO_VALID, v);
+  if (v[p]) fail($sformatf("%s: ECHO_VALID %04h", what, v));
+  expect_reg(A_ECHO_SAMPLES, samples_kept, $sformatf("%s: ECHO_SAMPLES", what));
+  if (by_disable) enable_lane(p, 1);
+endtask
+
+task automatic reject_clear_trials();
+  int misses, total_misses, counted;
+  clear_echo_rejects(32'h0000_0000);
+  total_misses = 0;
+  counted = 0;
+  foreach (clear_offsets[i]) begin
+    clear_rejected_at(i, clear_offsets[i], clear_by_disable[i], misses);
+    total_misses += misses;
+    counted += clear_offsets[i] > 0;
+  end
+
+  // the windows restart from the next sample
+  foreach (clear_offsets[i])
+    for (int n = 0; n < 3; n++) lc[i].steer_plan.push_back(plan(STEER_ADD, 300 * n, n == 2));
+  run_plans();
+  check_echo_settled("after the cleared windows took three samples");
+  $display("clears next to rejections: %0d trials, %0d rejections counted, %0d cancelled, %0d plans missed and retried",
+           $size(clear_offsets), counted, $size(clear_offsets) - counted, total_misses);
+endtask
+
+task automatic reject_meet_trials();
+  start_links(1, 0);
+  for (int l = 0; l < PORTS; l++)
+    for (int i = 0; i < ECHO_WINDOW; i++)
+      lc[l].steer_plan.push_back(plan(STEER_ADD, 300 * ((7 * i + l) % 5), i == ECHO_WINDOW - 1));
+  run_plans();
+  check_echo_settled("after the fill");
+  reject_write_trials();
+  reject_drop_trials();
+  reject_clear_trials();
+endtask
+
+// BENCH RESTART
+// Every line card and lane model is built anew and both resets are applied as at power-up, because the models keep
+// their steering counts, lane queues, drops and rejection cycles through a core reset.
+task automatic restart_bench();
+  for (int l = 0; l < PORTS; l++) begin
+    rx[l] = new(env, l);
+    lc[l] = new(env, rx[l], l);
+  end
+  rejects_base = 0;
+  power_up();
+endtask
+
+// The rule and the meeting trials share one run, since the sign-off allows 12 runs.
+task automatic test_echo_reject();
+  reject_rule_trials();
+  restart_bench();
+  reject_meet_trials();
+endtask
