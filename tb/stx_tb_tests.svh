// COMMON CHECKS

bit     crossing_done = 0;
int     phase_errors_checked = 0;

int     freq_steps_checked = 0;
int     predict_port = -1;
int     dpll_settle_cycles = 20000;

// DELAY(p) against the windows the engine may hold around the read; a window that is not full
// publishes its partial sum the same way
function automatic bit delay_matches(input int p, input logic [31:0] v, input longint c0, input longint c1,
                                     input logic [15:0] asym16, output logic [31:0] nearest);
  logic [31:0] asym;
  int n;
  bit ok;
  asym = {{16{asym16[15]}}, asym16};
  n = rx[p].samples.size();
  ok = 0;
  nearest = 32'h0 - asym;
  for (int last = n - 1; last >= -1 && last >= n - 6; last--) begin
    longint sum;
    logic [31:0] d;
    if (last >= 0 && rx[p].sample_cycles[last] > c1) continue;
    // the samples that a clear may have discarded
    for (int skip = 0; skip <= rx[p].clear_maybe; skip++) begin
      sum = 0;
      for (int i = (last - 127 < skip ? skip : last - 127); i <= last; i++) sum += longint'(rx[p].samples[i]);
      sum &= 64'h7F_FFFF_FFFF;
      d = 32'(sum >> 8) - asym;
      if (last == n - 1 && skip == 0) nearest = d;
      if (d == v) ok = 1;
    end
  end
  return ok;
endfunction

logic [15:0] asym_value [PORTS] = '{default: 16'h0};
longint echo_samples_base = 0;

task automatic check_delay(input int p, input bit expect_valid);
  logic [31:0] v, nearest;
  longint c0, c1;
  longint cable_256;
  rd_t(a_delay(p), v, c0, c1);
  if (!delay_matches(p, v, c0, c1, asym_value[p], nearest))
    fail($sformatf("DELAY(%0d) %08h, model %08h over the last 128 samples", p, v, nearest));
  cable_256 = lc[p].cable / 256;
  if (expect_valid && asym_value[p] == 0 && lc[p].ppm == 0.0 && (longint'(signed'(v)) > cable_256 + 2 || longint'(signed'(v)) < cable_256 - 2))
    fail($sformatf("DELAY(%0d) %0d/256 ns, cable %0d/256 ns", p, signed'(v), cable_256));
endtask

task automatic check_echo_counts(input int p);
  logic [31:0] v;
  longint c0, c1, lo, hi;
  rd_t(a_echo_count(p), v, c0, c1);
  hi = rx[p].samples.size();
  lo = 0;
  foreach (rx[p].sample_cycles[i]) if (i >= rx[p].clear_maybe && rx[p].sample_cycles[i] + 140 <= c0) lo++;
  if (hi > 128) hi = 128;
  if (lo > 128) lo = 128;
  if (longint'(v) > hi || longint'(v) < lo) fail($sformatf("ECHO_COUNT(%0d) %0d, expected %0d to %0d", p, v, lo, hi));
endtask

task automatic check_echo_samples_total(input longint extra_hi);
  logic [31:0] v;
  longint c0, c1, lo, hi;
  rd_t(A_ECHO_SAMPLES, v, c0, c1);
  lo = 0;
  hi = extra_hi;
  for (int l = 0; l < PORTS; l++) begin
    lo += rx[l].formed.lo_at(c0 - 140);
    hi += rx[l].formed.hi_at(c1);
  end
  if (longint'(v) < lo - echo_samples_base || longint'(v) > hi - echo_samples_base)
    fail($sformatf("ECHO_SAMPLES %0d, expected %0d to %0d", v, lo - echo_samples_base, hi - echo_samples_base));
endtask



task automatic check_tx_frames(input int l);
  logic [31:0] v;
  longint c0, c1;
  rd_t(a_lane(l, L_TX_FRAMES), v, c0, c1);
  if (longint'(v) < lc[l].txf.lo_at(c0 - 40) - 1 || longint'(v) > lc[l].txf.hi_at(c1) + 1)
    fail($sformatf("lane %0d TX_FRAMES %0d, transmitted %0d to %0d", l, v, lc[l].txf.lo_at(c0 - 40),
                   lc[l].txf.hi_at(c1)));
endtask

// Standard link of the workload: every offset, varied phases, a cable per port
task automatic start_links(input bit echo, input int dither);
  for (int l = 0; l < PORTS; l++) begin
    int ph;
    ph = (l * 37 + 11) % 256;
    if (ph < 2) ph = 2;
    if (ph > 253) ph = 253;
    lc[l].set_link(l % 10, ph, ns_units(40.0 + 12.8125 * l), 0.0, cycle + 4);
    lc[l].dither = dither;
    lc[l].reply_on = 1;
    lc[l].fi_sym = 32;
    lc[l].next_frame = lc[l].nsym + 2 * l;
  end
  for (int l = 0; l < PORTS; l++) begin
    set_intervals(l, 32, 64);
    enable_lane(l, echo);
  end
  for (int l = 0; l < PORTS; l++) lc[l].tx_on = 1;
endtask

// WORKLOAD
task automatic test_workload();
  logic [31:0] sym0 [PORTS];
  logic [31:0] sym1 [PORTS];
  longint s0a [PORTS], s0b [PORTS], s1a [PORTS], s1b [PORTS];
  logic [31:0] es0, es1, v;
  longint e0a, e0b, e1a, e1b;
  longint fill_start;
  real words, echo_rate;
  int nphases;

  for (int l = 0; l < PORTS; l++) drops_zero[l] = 1;
  start_links(1, 1);
  fill_start = cycle;
  wait_cycles(400);

  // throughput windows open
  for (int l = 0; l < PORTS; l++) rd_t(a_lane(l, L_RX_SYMBOLS), sym0[l], s0a[l], s0b[l]);
  rd_t(A_ECHO_SAMPLES, es0, e0a, e0b);

  // stamps, counters and status of every lane while the windows fill
  for (int round = 0; round < 3; round++) begin
    for (int l = 0; l < PORTS; l++) begin
      check_lane_stamp(l);
      check_lane_status(l);
    end
    for (int l = 0; l < PORTS; l++) check_lane_counters(l);
    check_local_time();
  end

  while (cycle < fill_start + 128 * 64 + 900) begin
    if (!crossing_done && cycle > env.rst_edge + 8739 - 120) check_lt_crossing();
    for (int l = 0; l < PORTS; l += 5) check_echo_counts(l);
    check_lane_stamp(cycle % PORTS);
    check_local_time();
  end

  // throughput windows close
  for (int l = 0; l < PORTS; l++) rd_t(a_lane(l, L_RX_SYMBOLS), sym1[l], s1a[l], s1b[l]);
  rd_t(A_ECHO_SAMPLES, es1, e1a, e1b);
  words = 0.0;
  for (int l = 0; l < PORTS; l++)
    words += real'(16'(sym1[l] - sym0[l])) / (real'(s1a[l] + s1b[l] - s0a[l] - s0b[l]) / 2.0);
  echo_rate = (real'(e1a + e1b - e0a - e0b) / 2.0) / real'(es1 - es0);

  // windows are full: published delays, valid flags and drops
  rd(A_ECHO_VALID, v);
  if (v !== 32'h0000_FFFF) fail($sformatf("ECHO_VALID %08h, expected 0000ffff", v));
  for (int p = 0; p < PORTS; p++) check_delay(p, 1);
  for (int l = 0; l < PORTS; l++) begin
    check_echo_counts(l);
    check_tx_frames(l);
    check_lane_counters(l);
    if (lc[l].mon_requests < 100) fail($sformatf("lane %0d sent only %0d requests", l, lc[l].mon_requests));
  end
  check_echo_samples_total(0);

  // asymmetry moves the published delay at once
  for (int p = 0; p < PORTS; p += 3) begin
    asym_value[p] = 16'(p * 1000 - 7000);
    wr(a_asym(p), {16'hA5A5, asym_value[p]});
    check_delay(p, 1);
    expect_reg(a_asym(p), {16'h0, asym_value[p]}, "ASYM");
  end
  rd(A_ECHO_REJECTS, v);
  if (v !== 0) fail($sformatf("ECHO_REJECTS %08h", v));

  for (int k = 0; k < 10; k++) if (!offsets_seen[k]) fail($sformatf("no stamp checked at bit offset %0d", k));
  nphases = phases_seen.num();
  if (nphases < 8) fail($sformatf("stamps checked at only %0d phase codes", nphases));

  $display("FIGURE lane_words_per_cycle %0.2f", words);
  $display("FIGURE echo_cycles_per_sample %0.2f", echo_rate);
  $display("FIGURE marker_latency_cycles %0d", marker_latency_max);
  $display("FIGURE marker_latency_spread_cycles %0d", marker_latency_max - marker_latency_min);
endtask

// AHB-LITE SLAVE
task automatic test_ahb();
  logic [31:0] v, w;
  int ids [8];
  ahb_result_t r;
  int id;

  // identity and reset values
  expect_reg(A_ID, 32'h5354_0001, "ID");
  expect_reg(A_CONFIG, CONFIG_VALUE, "CONFIG");
  expect_reg(A_ACTIVE, 0, "ACTIVE");
  expect_reg(A_ECHO_VALID, 0, "ECHO_VALID");
  expect_reg(A_ECHO_REJECTS, 0, "ECHO_REJECTS");
  expect_reg(A_ECHO_SAMPLES, 0, "ECHO_SAMPLES");
  for (int c = 0; c < CHANNELS; c++) begin
    expect_reg(a_chan(c, C_CONTROL), 0, "channel CONTROL");
    expect_reg(a_chan(c, C_KP), 0, "KP");
    expect_reg(a_chan(c, C_KI), 0, "KI");
    expect_reg(a_chan(c, C_HOLDOVER), 32'h0001_0000, "HOLDOVER_LIMIT");
    expect_reg(a_chan(c, C_STATUS), 0, "channel STATUS");
    expect_reg(a_chan(c, C_FREQ), 0, "FREQ");
    expect_reg(a_chan(c, C_TIME_LO), 0, "TIME_LO");
    expect_reg(a_chan(c, C_TIME_HI), 0, "TIME_HI");
    expect_reg(a_chan(c, C_PHASE_ERROR), 0, "PHASE_ERROR");
    expect_reg(a_chan(c, C_ACCEPTED), 0, "ACCEPTED");
    expect_reg(a_chan(c, C_JUMPS), 0, "JUMPS");
  end
  for (int l = 0; l < PORTS; l += 5) begin
    expect_reg(a_lane(l, L_CONTROL), 0, "lane CONTROL");
    expect_reg(a_lane(l, L_FRAME_INTERVAL), 32, "FRAME_INTERVAL");
    expect_reg(a_lane(l, L_ECHO_INTERVAL), 64, "ECHO_INTERVAL");
    for (int off = 'h0C; off <= 'h3C; off += 4) expect_reg(a_lane(l, off), 0, "lane register or hole");
  end
  for (int p = 0; p < PORTS; p++) begin
    expect_reg(a_delay(p), 0, "DELAY");
    expect_reg(a_asym(p), 0, "ASYM");
    expect_reg(a_echo_count(p), 0, "ECHO_COUNT");
  end

  // write then read, fields that are not listed read 0
  for (int p = 0; p < PORTS; p++) begin
    logic [31:0] w32;
    w32 = $urandom;
    asym_value[p] = w32[15:0];
    wr(a_asym(p), w32);
  end
  for (int p = 0; p < PORTS; p++) expect_reg(a_asym(p), {16'h0, asym_value[p]}, "ASYM");
  for (int p = 0; p < PORTS; p++) begin
    wr(a_asym(p), 0);
    asym_value[p] = 0;
  end
  for (int c = 0; c < CHANNELS; c++) begin
    w = $urandom;
    wr(a_chan(c, C_KP), w);
    expect_reg(a_chan(c, C_KP), {16'h0, w[15:0]}, "KP");
    w = $urandom;
    wr(a_chan(c, C_KI), w);
    expect_reg(a_chan(c, C_KI), {16'h0, w[15:0]}, "KI");
    w = $urandom;
    wr(a_chan(c, C_HOLDOVER), w);
    expect_reg(a_chan(c, C_HOLDOVER), w, "HOLDOVER_LIMIT");
    wr(a_chan(c, C_CONTROL), 32'hFFFF_FF06 | (c << 4));
    expect_reg(a_chan(c, C_CONTROL), 32'h0000_0006 | (c << 4), "channel CONTROL");
    wr(a_chan(c, C_CONTROL), 0);
    wr(a_chan(c, C_STATUS), 32'hFFFF_FFFF);
    wr(a_chan(c, C_FREQ), 32'h1234_5678);
    wr(a_chan(c, C_TIME_LO), 32'h1234_5678);
    wr(a_chan(c, C_PHASE_ERROR), 32'h1234_5678);
    expect_reg(a_chan(c, C_STATUS), 0, "channel STATUS after a write");
    expect_reg(a_chan(c, C_FREQ), 0, "FREQ after a write");
    expect_reg(a_chan(c, C_PHASE_ERROR), 0, "PHASE_ERROR after a write");
    wr(a_chan(c, C_HOLDOVER), 32'h0001_0000);
  end

  // every channel has its own block: all written, then all read
  for (int c = 0; c < CHANNELS; c++) begin
    wr(a_chan(c, C_KP), 16'h1100 + c);
    wr(a_chan(c, C_KI), 16'h2200 + c);
    wr(a_chan(c, C_HOLDOVER), 32'h0004_0000 + c);
    wr(a_chan(c, C_CONTROL), {24'h0, 4'(c + 9), 1'b0, 2'(c + 1), 1'b0});
  end
  for (int c = 0; c < CHANNELS; c++) begin
    expect_reg(a_chan(c, C_KP), 16'h1100 + c, $sformatf("channel %0d KP beside the other channels", c));
    expect_reg(a_chan(c, C_KI), 16'h2200 + c, $sformatf("channel %0d KI beside the other channels", c));
    expect_reg(a_chan(c, C_HOLDOVER), 32'h0004_0000 + c,
               $sformatf("channel %0d HOLDOVER_LIMIT beside the other channels", c));
    expect_reg(a_chan(c, C_CONTROL), {24'h0, 4'(c + 9), 1'b0, 2'(c + 1), 1'b0},
               $sformatf("channel %0d CONTROL beside the other channels", c));
  end
  for (int c = 0; c < CHANNELS; c++) begin
    wr(a_chan(c, C_KP), 0);
    wr(a_chan(c, C_KI), 0);
    wr(a_chan(c, C_HOLDOVER), 32'h0001_0000);
    wr(a_chan(c, C_CONTROL), 0);
  end
  for (int l = 0; l < PORTS; l += 3) begin
    wr(a_lane(l, L_FRAME_INTERVAL), 32'hABCD_0123);
    expect_reg(a_lane(l, L_FRAME_INTERVAL), 32'h0000_0123, "FRAME_INTERVAL");
    wr(a_lane(l, L_ECHO_INTERVAL), 32'hABCD_0045);
    expect_reg(a_lane(l, L_ECHO_INTERVAL), 32'h0000_0045, "ECHO_INTERVAL");
    wr(a_lane(l, L_FRAME_INTERVAL), 32);
    wr(a_lane(l, L_ECHO_INTERVAL), 64);
    wr(a_lane(l, L_STATUS), 32'hFFFF_FFFF);
    wr(a_lane(l, L_RX_STAMP_LO), 32'hFFFF_FFFF);
    wr(a_lane(l, L_RX_CAPTURE), 32'hFFFF_FFFF);
    wr(a_lane(l, 'h30), 32'hFFFF_FFFF);
    expect_reg(a_lane(l, L_STATUS), 0, "lane STATUS after a write");
    expect_reg(a_lane(l, L_RX_STAMP_LO), 0, "RX_STAMP_LO after a write");
    expect_reg(a_lane(l, L_RX_CAPTURE), 0, "RX_CAPTURE after a write");
    expect_reg(a_lane(l, 'h30), 0, "lane hole after a write");
  end
  wr(A_ID, 32'hFFFF_FFFF);
  expect_reg(A_ID, 32'h5354_0001, "ID after a write");
  wr(A_CONFIG, 0);
  expect_reg(A_CONFIG, CONFIG_VALUE, "CONFIG after a write");
  wr(A_ECHO_VALID, 32'hFFFF_FFFF);
  wr(A_ECHO_REJECTS, 32'hFFFF_FFFF);
  wr(a_delay(4), 32'h1111_1111);
  wr(a_echo_count(4), 32'h11);
  expect_reg(A_ECHO_VALID, 0, "ECHO_VALID after a write");
  expect_reg(A_ECHO_REJECTS, 0, "ECHO_REJECTS after a write");
  expect_reg(a_delay(4), 0, "DELAY after a write");
  expect_reg(a_echo_count(4), 0, "ECHO_COUNT after a write");

  // unmapped words read 0 and ignore writes
  begin
    int holes [15] = '{'h014, 'h018, 'h07C, 'h08C, 'h0FC, 'h1C0, 'h1FC, 'h22C, 0, 0, 0, 'h2FC, 'h300, 'h3FC, 'h7FC};
    holes[8] = a_chan(CHANNELS - 1, 'h3C);
    holes[9] = a_chan(CHANNELS, C_CONTROL);
    holes[10] = a_chan(CHANNELS, C_ACCEPTED);
    foreach (holes[i]) begin
      wr(holes[i], 32'hDEAD_BEEF);
      expect_reg(holes[i], 0, "unmapped word");
    end
  end

  // ACTIVE keeps any value, three selects channel 0
  for (int a = 0; a < 4; a++) begin
    wr(A_ACTIVE, 32'hFFFF_FFFC | a);
    expect_reg(A_ACTIVE, a, "ACTIVE");
    wait_cycles(4);
    if (tbus_status_q[1:0] !== active_channel(a))
      fail($sformatf("tbus_status channel %0d with ACTIVE %0d", tbus_status_q[1:0], a));
  end
  wr(A_ACTIVE, 0);

  // back-to-back transfers: reads and writes issued without idle cycles
  for (int i = 0; i < 8; i++) ids[i] = u_ahb.post(1, 2'b10, 12'(a_asym(i)), 1, 3'b010, 32'hA000_0000 + 7 * i);
  for (int i = 0; i < 8; i++) u_ahb.wait_done(ids[i], r);
  for (int i = 0; i < 8; i++) ids[i] = u_ahb.post(1, 2'b10, 12'(a_asym(i)), 0, 3'b010, 0);
  for (int i = 0; i < 8; i++) begin
    u_ahb.wait_done(ids[i], r);
    if (r.error || r.rdata !== 7 * i)
      fail($sformatf("back-to-back read %0d: %08h error %0d", i, r.rdata, r.error));
  end
  for (int i = 0; i < 8; i++) ids[i] = u_ahb.post(1, 2'b10, 12'(a_chan(i % CHANNELS, C_HOLDOVER)), i < 4, 3'b010,
                                                  32'hB000_0000 + i);
  for (int i = 0; i < 8; i++) begin
    int last;
    u_ahb.wait_done(ids[i], r);
    last = -1;
    for (int j = 0; j < 4; j++) if (j % CHANNELS == i % CHANNELS) last = j;
    if (i >= 4 && last >= 0 && r.rdata !== 32'hB000_0000 + last)
      fail($sformatf("back-to-back HOLDOVER_LIMIT read %0d: %08h, expected %08h", i, r.rdata, 32'hB000_0000 + last));
  end
  // write and read of one register back to back
  for (int i = 0; i < 4; i++) begin
    ids[0] = u_ahb.post(1, 2'b10, 12'(a_chan(1, C_HOLDOVER)), 1, 3'b010, 32'h5A5A_0000 + 17 * i);
    ids[1] = u_ahb.post(1, 2'b10, 12'(a_chan(1, C_HOLDOVER)), 0, 3'b010, 0);
    u_ahb.wait_done(ids[0], r);
    u_ahb.wait_done(ids[1], r);
    if (r.rdata !== 32'h5A5A_0000 + 17 * i) fail($sformatf("read after write gives %08h, expected %08h", r.rdata,
                                                          32'h5A5A_0000 + 17 * i));
  end
  // other slaves' transfers between ours, with wait states
  u_ahb.other_wait_max = 3;
  for (int i = 0; i < 8; i++) begin
    ids[0] = u_ahb.post(0, 2'b10, 12'(a_asym(10)), 1, 3'b010, 32'hFFFF_0000);
    ids[1] = u_ahb.post(1, 2'b10, 12'(a_asym(10)), 1, 3'b010, 32'h0BAD_0000 + 3 * i);
    ids[2] = u_ahb.post(0, 2'b10, 12'(a_asym(10)), 1, 3'b010, 32'hFFFF_0001);
    ids[3] = u_ahb.post(1, 2'b10, 12'(a_asym(10)), 0, 3'b010, 0);
    for (int k = 0; k < 3; k++) u_ahb.wait_done(ids[k], r);
    u_ahb.wait_done(ids[3], r);
    if (r.rdata !== 3 * i) fail($sformatf("ASYM(10) %08h after transfers to another slave", r.rdata));
  end

  // byte, halfword and unaligned transfers: ERROR, never performed
  wr(a_asym(11), 32'h0000_9BDF);
  begin
    logic [2:0]  sizes [6] = '{3'b000, 3'b001, 3'b010, 3'b010, 3'b011, 3'b000};
    logic [11:0] addrs [6] = '{12'h16C, 12'h16C, 12'h16E, 12'h16D, 12'h16C, 12'h16F};
    for (int i = 0; i < 6; i++) begin
      id = u_ahb.post(1, 2'b10, addrs[i], 1, sizes[i], 32'hFFFF_FFFF);
      u_ahb.wait_done(id, r);
      if (!r.error) fail($sformatf("write of size %0d at 0x%03h not answered with ERROR", sizes[i], addrs[i]));
      id = u_ahb.post(1, 2'b10, addrs[i], 0, sizes[i], 0);
      u_ahb.wait_done(id, r);
      if (!r.error) fail($sformatf("read of size %0d at 0x%03h not answered with ERROR", sizes[i], addrs[i]));
    end
  end
  wait_cycles(30);
  expect_reg(a_asym(11), 32'h0000_9BDF, "ASYM after refused writes");
  // a SEQ beat is a transfer of its own
  id = u_ahb.post(1, 2'b11, 12'(a_asym(12)), 1, 3'b010, 32'h2468_ACE0);
  u_ahb.wait_done(id, r);
  expect_reg(a_asym(12), 32'h0000_ACE0, "ASYM written by a SEQ beat");
  for (int p = 0; p < PORTS; p++) begin
    wr(a_asym(p), 0);
    asym_value[p] = 0;
  end

  // an enabled channel with no frame runs at exactly 7.5 ns a cycle from zero
  begin
    logic [31:0] lo, hi;
    set_channel(1, 1, 1, 7);
    set_active(1);
    enabled_expected = 1;
    step_tolerance = 0;
    watch_steps = 1;
    wait_cycles(300);
    rd(a_chan(1, C_TIME_LO), lo);
    rd(a_chan(1, C_TIME_HI), hi);
    if ({hi[15:0], lo} % TIME_STEP != 0 || {hi, lo} == 0)
      fail($sformatf("free-running channel TIME %04h_%08h is not a whole number of cycles", hi, lo));
    check_channel_time(1);
    watch_steps = 0;
    step_tolerance = 256;
    expect_reg(a_chan(1, C_FREQ), 0, "FREQ of a channel with no frame");
    expect_reg(a_chan(1, C_JUMPS), 0, "JUMPS of a channel with no frame");
    rd(a_chan(1, C_STATUS), v);
    if (v[0] || v[2]) fail($sformatf("channel 1 STATUS %02h with an unqualified port", v));
    enabled_expected = -1;
    set_channel(1, 0, 1, 7);
    set_active(0);
    enabled_expected = 0;
    wait_cycles(20);
    enabled_expected = -1;
    active_expected = -1;
  end

  // snapshots of local time
  for (int i = 0; i < 4; i++) check_local_time();
  test_snapshots();

  // counters cleared while counting
  test_counter_clears();
endtask

// LOCAL_TIME_LO read just before local time reaches 2^32 units, its HI just after

task automatic check_lt_crossing();
  logic [31:0] lo, hi, x;
  longint c0, c1, t, edge_cycle;
  bit hit;
  crossing_done = 1;
  edge_cycle = env.rst_edge + 1 + 8739;     // first cycle with LT[47:32] = 1
  while (cycle < edge_cycle - 18) @(posedge core_clk);
  rd_t(A_LOCAL_TIME_LO, lo, c0, c1);
  rd(a_lane(3, L_RX_STAMP_LO), x);
  rd(A_LOCAL_TIME_HI, hi);
  t = {hi[15:0], lo};
  hit = 0;
  for (longint c = c0; c <= c1; c++) if (env.lt(c) == t) hit = 1;
  if (!hit) fail($sformatf("LOCAL_TIME %04h_%08h read across the high word's change is no local time in %0d..%0d",
                           hi, lo, c0, c1));
  check_local_time();
endtask

// A snapshot belongs to its unit: another unit's low word does not disturb it
task automatic test_snapshots();
  logic [31:0] lo, hi, lo2, hi2, x;
  longint c0, c1;
  rd_t(A_LOCAL_TIME_LO, lo, c0, c1);
  rd(a_lane(0, L_RX_STAMP_LO), x);
  rd(a_chan(1, C_TIME_LO), x);
  rd(A_LOCAL_TIME_HI, hi);
  begin
    bit hit;
    hit = 0;
    for (longint c = c0; c <= c1; c++) if (env.lt(c) == {hi[15:0], lo}) hit = 1;
    if (!hit) fail($sformatf("LOCAL_TIME snapshot %04h_%08h disturbed by other units' reads", hi, lo));
  end
  rd(A_LOCAL_TIME_LO, lo2);
  rd(A_LOCAL_TIME_HI, hi2);
  if ({hi2, lo2} <= {hi, lo}) fail("second LOCAL_TIME_LO read did not take a new snapshot");
endtask

task automatic test_counter_clears();
  logic [31:0] v;
  longint c0, c1, w0, w1;
  // two lanes with traffic
  for (int l = 0; l < 2; l++) begin
    lc[l].set_link(3 + l, 100, ns_units(40.0), 0.0, cycle + 4);
    lc[l].fi_sym = 32;
    lc[l].next_frame = lc[l].nsym;
  end
  for (int l = 0; l < 2; l++) enable_lane(l, 1);
  for (int l = 0; l < 2; l++) lc[l].tx_on = 1;
  wait_cycles(300);
  for (int l = 0; l < 2; l++) check_lane_counters(l);
  for (int rep = 0; rep < 4; rep++) begin
    for (int l = 0; l < 2; l++) begin
      wr_t(a_lane(l, L_RX_SYMBOLS), 32'hFFFF_FFFF, w0, w1);
      rx[l].symbols.clear(w0, w1, cycle, 4);
      rd_t(a_lane(l, L_RX_SYMBOLS), v, c0, c1);
      if (longint'(v) > c1 - w0 + 4 || longint'(v) < c0 - w1 - 4 || v == 0 || v[31:16] != 0)
        fail($sformatf("lane %0d RX_SYMBOLS %0d after a clear in %0d..%0d read in %0d..%0d", l, v, w0, w1, c0, c1));
      wr_t(a_lane(l, L_RX_GOOD), 0, w0, w1);
      rx[l].good.clear(w0, w1, cycle, FRAME_LAG);
      wr_t(a_lane(l, L_TX_FRAMES), 0, w0, w1);
      lc[l].txf.clear(w0, w1, cycle, 40);
      if (rep == 2) begin
        lc[l].inject = 1;
        wait_cycles(40);
        wr_t(a_lane(l, L_RX_ERRORS), 0, w0, w1);
        rx[l].code_errors.clear(w0, w1, cycle, FRAME_LAG);
        rx[l].crc_errors.clear(w0, w1, cycle, FRAME_LAG);
        rx[l].lost.clear(w0, w1, cycle, FRAME_LAG);
      end
      wait_cycles(20 + rep * 7);
      check_lane_counters(l);
      check_tx_frames(l);
    end
  end
  // ECHO_SAMPLES cleared while samples are retired
  wait_cycles(600);
  wr_t(A_ECHO_SAMPLES, 0, w0, w1);
  begin
    longint lo;
    lo = 0;
    for (int l = 0; l < PORTS; l++) lo += rx[l].formed.lo_at(w0 - 140);
    echo_samples_base = lo;
  end
  wait_cycles(300);
  rd(A_ECHO_SAMPLES, v);
  if (v < 2 || v > 20) fail($sformatf("ECHO_SAMPLES %0d 300 cycles after a clear with two lanes echoing", v));
  for (int l = 0; l < 2; l++) begin
    check_lane_stamp(l);
    check_lane_status(l);
  end
endtask

// RESET OF THE CORE DOMAIN ALONE
task automatic start_few_links(input int n);
  for (int l = 0; l < n; l++) begin
    lc[l].set_link((l * 3) % 10, 40 + 20 * l, ns_units(40.0 + 5.0 * l), 0.0, cycle + 4);
    lc[l].fi_sym = 32;
    lc[l].reply_on = 1;
    lc[l].next_frame = lc[l].nsym + 2 * l;
  end
  for (int l = 0; l < n; l++) enable_lane(l, 1);
  for (int l = 0; l < n; l++) lc[l].tx_on = 1;
endtask

// Wait until a posted transfer is in its address phase, then a number of hclk cycles more
task automatic wait_started(input int id, input int hclks);
  while (u_ahb.results[id].start_cycle < 0 && !u_ahb.results[id].done) @(posedge hclk);
  repeat (hclks) @(posedge hclk);
endtask

task automatic test_core_reset();
  ahb_result_t r;
  int id, id2;
  logic [31:0] v;
  for (int round = 0; round < 8; round++) begin
    int offset;
    offset = round % 4;
    start_few_links(3);
    wait_cycles(200 + 37 * round);
    for (int l = 0; l < 3; l++) check_lane_counters(l);

    // a write caught by the core reset, 0 to 3 hclk cycles into it
    id = u_ahb.post(1, 2'b10, 12'(round < 4 ? a_asym(2) : a_lane(1, L_FRAME_INTERVAL)), round >= 4 ? 1 : 1,
                    3'b010, 32'h0000_0077 + round);
    wait_started(id, offset);
    #(1.3 + 0.9 * round);
    core_rst_n = 0;
    repeat (6 + round) @(posedge core_clk);
    u_ahb.wait_done(id, r);
    if (!r.error) fail($sformatf("write caught by a core reset %0d hclk cycles in ended OKAY", offset));
    repeat (2 + round % 3) @(posedge core_clk);

    // an access in the first hclk cycle after the reset ends
    @(negedge hclk);
    #(0.4 * round);
    core_rst_n = 1;
    id2 = u_ahb.post(1, 2'b10, 12'(a_asym(3)), 1, 3'b010, 32'h0000_0055 + round);
    u_ahb.wait_done(id2, r);
    if (!r.error) fail("write in the first cycle after a core reset ended OKAY; the flag is still set then");
    wait_cycles(20);
    rd(a_asym(3), v);
    if (r.error && v !== 0) fail($sformatf("write refused after the core reset was performed: ASYM(3) %08h", v));
    if (!r.error && v !== 32'h0000_0055 + round) fail($sformatf("write accepted after the core reset reads %08h", v));
    expect_reg(a_asym(2), 0, "ASYM(2) after a write caught by the core reset");
    expect_reg(a_lane(1, L_FRAME_INTERVAL), 32, "FRAME_INTERVAL after a write caught by the core reset");
    expect_reg(a_lane(0, L_CONTROL), 0, "lane CONTROL after the core reset");
    expect_reg(A_ECHO_SAMPLES, 0, "ECHO_SAMPLES after the core reset");
    for (int l = 0; l < 3; l++) begin
      lc[l].tx_on = 0;
      lc[l].dut_fi = 32;
      lc[l].dut_ei = 64;
      check_lane_counters(l);
    end
    check_local_time();
    wait_cycles(40);
  end
  // short pulses: the core leaves reset while the request may still be high
  for (int round = 0; round < 6; round++) begin
    wr(a_chan(1, C_KP), 32'h11);
    id = u_ahb.post(1, 2'b10, 12'(a_chan(1, C_KP)), 1, 3'b010, 32'h0000_2200 + round);
    wait_started(id, round % 4);
    #(0.7 + 1.1 * round);
    core_rst_n = 0;
    repeat (1 + round % 3) @(posedge core_clk);
    #(1.9);
    core_rst_n = 1;
    u_ahb.wait_done(id, r);
    wait_cycles(30);
    rd(a_chan(1, C_KP), v);
    if (r.error && v !== 0) fail($sformatf("KP %08h after a write that ended with ERROR in a short core reset", v));
    if (!r.error && v !== 32'h0000_2200 + round)
      fail($sformatf("KP %08h after a write that ended OKAY across a short core reset", v));
  end
  // transfers that start while the core is held in reset
  core_rst_n = 0;
  wait_cycles(3);
  for (int i = 0; i < 3; i++) begin
    id = u_ahb.post(1, 2'b10, 12'(i == 1 ? A_ID : a_asym(4)), i != 1, 3'b010, 32'h44);
    u_ahb.wait_done(id, r);
    if (!r.error) fail($sformatf("transfer %0d started in core reset ended OKAY", i));
  end
  @(negedge core_clk);
  core_rst_n = 1;
  wait_cycles(30);
  expect_reg(a_asym(4), 0, "ASYM(4) after writes refused in core reset");

  // a read caught by the core reset, then normal traffic again
  wr(a_asym(6), 32'hCAFE_0006);
  id = u_ahb.post(1, 2'b10, 12'(a_asym(6)), 0, 3'b010, 0);
  wait_started(id, 2);
  core_rst_n = 0;
  u_ahb.wait_done(id, r);
  if (!r.error) fail("read caught by a core reset ended OKAY");
  wait_cycles(5);
  @(negedge core_clk);
  core_rst_n = 1;
  wait_cycles(30);
  expect_reg(a_asym(6), 0, "ASYM(6) after the core reset");
  start_few_links(3);
  wait_cycles(400);
  for (int l = 0; l < 3; l++) begin
    check_lane_counters(l);
    check_lane_stamp(l);
    check_lane_status(l);
  end
  check_local_time();
  test_mode_resets();
endtask

// RESET BYPASS OF TEST MODE
// With test_mode high and scan_en low the reset synchronizers are bypassed, so both resets act on every unit straight
// from their pins. Local time is only bounded here, since the bench counts it from a synchronized release.
task automatic test_mode_resets();
  logic [31:0] lo, hi;
  longint c0, c1, release_cycle;
  for (int l = 0; l < 3; l++) begin
    disable_lane(l);
    lc[l].tx_on = 0;
  end
  test_mode = 1;
  wait_cycles(8);

  // a register in every unit
  wr(A_ACTIVE, 1);
  for (int p = 0; p < PORTS; p += 5) wr(a_asym(p), 16'h0A00 + p);
  for (int c = 0; c < CHANNELS; c++) begin
    wr(a_chan(c, C_KP), 16'h0100 + c);
    wr(a_chan(c, C_KI), 16'h0200 + c);
    wr(a_chan(c, C_HOLDOVER), 32'h0003_0000 + c);
  end
  for (int l = 0; l < PORTS; l++) begin
    wr(a_lane(l, L_FRAME_INTERVAL), 100 + l);
    wr(a_lane(l, L_ECHO_INTERVAL), 200 + l);
  end
  expect_reg(A_ACTIVE, 1, "ACTIVE in test mode");
  for (int p = 0; p < PORTS; p += 5) expect_reg(a_asym(p), 16'h0A00 + p, "ASYM in test mode");
  for (int c = 0; c < CHANNELS; c++) expect_reg(a_chan(c, C_KP), 16'h0100 + c, "KP in test mode");
  for (int l = 0; l < PORTS; l++) expect_reg(a_lane(l, L_FRAME_INTERVAL), 100 + l, "FRAME_INTERVAL in test mode");

  // core reset straight from the pin
  @(negedge core_clk);
  core_rst_n = 0;
  wait_cycles(2);
  @(negedge core_clk);
  core_rst_n = 1;
  release_cycle = cycle;
  wait_cycles(40);
  expect_reg(A_ACTIVE, 0, "ACTIVE after a core reset in test mode");
  for (int p = 0; p < PORTS; p += 5) expect_reg(a_asym(p), 0, "ASYM after a core reset in test mode");
  for (int c = 0; c < CHANNELS; c++) begin
    expect_reg(a_chan(c, C_KP), 0, "KP after a core reset in test mode");
    expect_reg(a_chan(c, C_KI), 0, "KI after a core reset in test mode");
    expect_reg(a_chan(c, C_HOLDOVER), 32'h0001_0000, "HOLDOVER_LIMIT after a core reset in test mode");
  end
  for (int l = 0; l < PORTS; l++) begin
    expect_reg(a_lane(l, L_FRAME_INTERVAL), 32, "FRAME_INTERVAL after a core reset in test mode");
    expect_reg(a_lane(l, L_ECHO_INTERVAL), 64, "ECHO_INTERVAL after a core reset in test mode");
  end
  rd_t(A_LOCAL_TIME_LO, lo, c0, c1);
  rd(A_LOCAL_TIME_HI, hi);
  if (hi != 0 || longint'(lo) > (c1 - release_cycle + 2) * TIME_STEP ||
      longint'(lo) < (c0 - release_cycle - 4) * TIME_STEP)
    fail($sformatf("LOCAL_TIME %04h_%08h read %0d to %0d cycles after a core reset in test mode", hi, lo,
                   c0 - release_cycle, c1 - release_cycle));

  // fabric reset straight from the pin: the core keeps its registers, the first transfer waits 24 cycles or more
  wr(a_chan(1, C_KP), 32'h4321);
  wr(a_lane(9, L_FRAME_INTERVAL), 77);
  @(posedge hclk);
  #2.1;
  hresetn = 0;
  repeat (2) @(posedge hclk);
  #0.3;
  hresetn = 1;
  expect_reg(a_chan(1, C_KP), 32'h4321, "KP after hresetn in test mode");
  expect_reg(a_lane(9, L_FRAME_INTERVAL), 77, "FRAME_INTERVAL after hresetn in test mode");

  // functional mode again, after a reset the bench counts from
  test_mode = 0;
  wait_cycles(4);
  @(negedge core_clk);
  core_rst_n = 0;
  wait_cycles(3);
  @(negedge core_clk);
  core_rst_n = 1;
  wait_cycles(30);
  expect_reg(a_chan(1, C_KP), 0, "KP after a core reset in functional mode");
  check_local_time();
endtask

// RESET OF THE FABRIC DOMAIN ALONE
task automatic test_hclk_reset();
  ahb_result_t r;
  int id;
  logic [31:0] v, previous;
  int offsets [10] = '{0, 1, 2, 3, 5, 7, 9, 10, 11, 12};
  start_few_links(2);
  wait_cycles(200);
  previous = 32'h0001_0000;
  for (int i = 0; i < 10; i++) begin
    logic [31:0] caught, fresh;
    caught = 32'hC0C0_0000 + 32'h101 * i;
    fresh = 32'hF0F0_0000 + 32'h10101 * (i + 1);
    id = u_ahb.post(1, 2'b10, 12'(a_chan(0, C_HOLDOVER)), 1, 3'b010, caught);
    wait_started(id, offsets[i]);
    #(2.1);
    hresetn = 0;
    repeat (1 + i % 3) @(posedge hclk);
    #0.3;
    hresetn = 1;
    // a new write in the first cycle after the reset: performed, and read back
    if (i % 3 == 1) begin
      rd(a_chan(0, C_HOLDOVER), v);
      if (v !== caught && v !== previous)
        fail($sformatf("HOLDOVER_LIMIT %08h after a write caught by hresetn, expected %08h or %08h", v, previous, caught));
    end
    wr(a_chan(0, C_HOLDOVER), fresh);
    rd(a_chan(0, C_HOLDOVER), v);
    if (v !== fresh) fail($sformatf("write after hresetn at offset %0d reads back %08h, expected %08h", offsets[i],
                                    v, fresh));
    wait_cycles(40);
    rd(a_chan(0, C_HOLDOVER), v);
    if (v !== fresh) fail($sformatf("HOLDOVER_LIMIT changed to %08h after the write that followed hresetn", v));
    // a read caught by the reset, then a read right after it
    if (i % 2 == 0) begin
      id = u_ahb.post(1, 2'b10, 12'(a_chan(0, C_HOLDOVER)), 0, 3'b010, 0);
      wait_started(id, offsets[i]);
      // off the edge: a change at the edge itself races the design's flops
      #(2.1);
      hresetn = 0;
      @(posedge hclk);
      #0.3;
      hresetn = 1;
      rd(a_asym(7), v);
      if (v !== 0) fail($sformatf("read after hresetn returns %08h from ASYM(7), expected 0", v));
      rd(a_chan(0, C_HOLDOVER), v);
      if (v !== fresh) fail($sformatf("read after hresetn returns %08h from HOLDOVER_LIMIT, expected %08h", v,
                                      fresh));
    end
    previous = fresh;
  end
  // the core ran on through every fabric reset
  for (int l = 0; l < 2; l++) begin
    check_lane_counters(l);
    check_lane_stamp(l);
  end
  check_local_time();
endtask

// LINE ERRORS AND ALIGNMENT
task automatic test_lane_errors();
  logic [31:0] v;
  logic [31:0] count7, count8;
  int offsets7 [$];
  // lanes 0 to 6 at 0 ppm, lane 7 at +20 ppm, lane 8 at -20 ppm
  for (int l = 0; l < 7; l++) begin
    lc[l].set_link((l * 7) % 10, 30 + 31 * l, ns_units(60.0 + 3.0 * l), 0.0, cycle + 4);
    lc[l].fi_sym = 32;
    lc[l].next_frame = lc[l].nsym + 2 * l;
  end
  lc[7].set_link(0, 12, ns_units(55.0), 20.0, cycle + 4);
  lc[8].set_link(9, 243, ns_units(35.0), -20.0, cycle + 4);
  for (int l = 7; l < 9; l++) begin
    lc[l].fi_sym = 34;
    lc[l].next_frame = lc[l].nsym;
  end
  for (int l = 0; l < 9; l++) enable_lane(l, 1);
  for (int l = 0; l < 9; l++) lc[l].tx_on = 1;
  wait_cycles(300);

  // single faults: code error, CRC error, marker inside a frame, wrong disparity
  for (int rep = 0; rep < 3; rep++) begin
    lc[0].inject = 1;
    lc[0].inject_byte = 3 + 7 * rep;
    lc[1].inject = 2;
    lc[2].inject = 3;
    lc[2].inject_byte = 6 + 4 * rep;
    lc[6].inject = 4;
    lc[6].inject_byte = 1 + 5 * rep;
    wait_cycles(150);
    for (int l = 0; l < 3; l++) check_lane_counters(l);
    check_lane_counters(6);
  end
  for (int l = 0; l < 7; l++) begin
    check_lane_status(l);
    check_lane_stamp(l);
  end
  if (rx[0].code_errors.lo < 3) fail("lane 0: the model saw fewer than three code errors");
  if (rx[1].crc_errors.lo < 3) fail("lane 1: the model saw fewer than three CRC errors");

  // four bad frames in a row lose alignment; the lane aligns again at the next marker
  for (int rep = 0; rep < 4; rep++) begin
    lc[3].inject = rep % 2 == 0 ? 1 : 2;
    while (lc[3].inject != 0) @(posedge core_clk);
  end
  wait_cycles(100);
  check_lane_counters(3);
  check_lane_status(3);
  if (rx[3].lost.lo != 1) fail($sformatf("lane 3: model lost alignment %0d times after four bad frames",
                                         rx[3].lost.lo));
  check_echo_counts(3);

  // markers that jump by three bits: inconsistent, four of them lose alignment
  for (int rep = 0; rep < 5; rep++) begin
    while (lc[5].cur_pos >= 0) @(posedge core_clk);
    wait_cycles(2);
    lc[5].shift_bits(3);
    wait_cycles(40);
  end
  check_lane_counters(5);
  check_lane_status(5);

  // 4096 cycles without a marker
  lc[4].tx_on = 0;
  for (int i = 0; i < 9; i++) begin
    wait_cycles(500);
    rd(a_lane(7, L_STATUS), v);
    if (v[0]) offsets7.push_back(v[4:1]);
    rd(a_echo_count(7), v);
    if (i > 0 && v < count7) fail($sformatf("ECHO_COUNT(7) fell from %0d to %0d at +20 ppm", count7, v));
    count7 = v;
    rd(a_echo_count(8), v);
    if (i > 0 && v < count8) fail($sformatf("ECHO_COUNT(8) fell from %0d to %0d at -20 ppm", count8, v));
    count8 = v;
    check_lane_status(7);
    check_lane_status(8);
  end
  check_lane_counters(4);
  check_lane_status(4);
  if (rx[4].lost.lo != 1) fail("lane 4: the model did not lose alignment after 4096 cycles");
  lc[4].tx_on = 1;
  wait_cycles(150);
  check_lane_status(4);
  check_lane_stamp(4);

  // the slots off frequency kept alignment while their offsets moved
  for (int l = 7; l < 9; l++) begin
    check_lane_counters(l);
    check_lane_stamp(l);
    rd(a_lane(l, L_RX_ERRORS), v);
    if (v[23:16] != 0) fail($sformatf("lane %0d lost alignment %0d times at 20 ppm", l, v[23:16]));
    if (rx[l].lost.hi != 0) fail($sformatf("lane %0d: model lost alignment at 20 ppm", l));
  end
  if (offsets7.size() < 2 || offsets7[0] == offsets7[offsets7.size() - 1])
    fail("lane 7: marker offset did not move during the run");
  if (count7 < 60 || count8 < 60) fail($sformatf("ECHO_COUNT at 20 ppm only %0d and %0d", count7, count8));
  for (int l = 0; l < 9; l++) begin
    check_tx_frames(l);
  end
endtask

// LANE DISABLE AND ENABLE
task automatic test_lane_enable();
  logic [31:0] v, s0, s1;
  int id;
  ahb_result_t r;
  longint latency;
  int deltas [8] = '{-2, 0, 1, 2, 4, 8, 9, 12};
  // one lane, replies twice to each request so its queue fills
  lc[3].set_link(6, 77, ns_units(45.0), 0.0, cycle + 4);
  lc[3].fi_sym = 32;
  lc[3].next_frame = lc[3].nsym;
  lc[3].replies_twice = 1;
  enable_lane(3, 1);
  lc[3].tx_on = 1;
  wait_cycles(700);
  check_lane_counters(3);
  begin
    int depth_max;
    depth_max = 0;
    for (int i = 0; i < 6; i++) begin
      rd(a_lane(3, L_STATUS), v);
      if (v[7:6] > depth_max) depth_max = v[7:6];
    end
    if (depth_max < 1) fail("lane 3: sample queue never seen holding a sample");
  end
  rd(a_lane(3, L_RX_ERRORS), v);
  if (v[31:24] == 0) fail("lane 3: no sample dropped while replies came twice as fast as slots");

  latency = -1;
  for (int i = 0; i < 8; i++) begin
    // disable in the middle of a transmitted frame, with samples queued
    while (!(lc[3].mon_in_frame && lc[3].mon_pos == 2)) @(posedge core_clk);
    lc[3].tx_cut_seen = -1;
    disable_lane(3);
    if (lc[3].tx_cut_seen >= 0) latency = lc[3].tx_cut_seen - lc[3].tx_cut_c0;
    wait_cycles(30);
    rd(A_ECHO_SAMPLES, s0);
    rd(a_lane(3, L_STATUS), v);
    if (v[7:0] != 0) fail($sformatf("lane 3 STATUS %02h after the disable, expected idle", v[7:0]));
    expect_reg(a_echo_count(3), 0, "ECHO_COUNT of a disabled lane");
    rd(A_ECHO_VALID, v);
    if (v[3]) fail("ECHO_VALID(3) set after the disable");
    wait_cycles(150);
    rd(A_ECHO_SAMPLES, s1);
    if (s1 != s0) fail($sformatf("%0d stale samples retired after the lane was disabled", s1 - s0));

    // enable with a marker near the first cycle
    lc[3].dut_enabled = 1;
    lc[3].dut_echo_enable = 1;
    lc[3].mon_enable();
    rx[3].enable_lane(cycle, cycle + 64);
    id = u_ahb.post(1, 2'b10, 12'(a_lane(3, L_CONTROL)), 1, 3'b010, 32'h3);
    wait_started(id, 0);
    if (latency > 0) begin
      longint target;
      target = u_ahb.results[id].start_cycle + latency + deltas[i];
      lc[3].next_frame = lc[3].nsym + (target - cycle) - 1;
      if (lc[3].next_frame % 2) lc[3].next_frame++;
    end
    u_ahb.wait_done(id, r);
    rx[3].enable_c0 = r.start_cycle;
    rx[3].enable_c1 = r.end_cycle;
    wait_cycles(120);
    check_lane_stamp(3);
    check_lane_counters(3);
    check_lane_status(3);
    check_echo_counts(3);
  end
  if (latency < 0) fail("no transmitted frame was seen cut by the disable");
  wait_cycles(300);
  check_lane_counters(3);
  check_tx_frames(3);
endtask

// DPLL CHANNELS
localparam int DPLL_PORT = 5;
localparam int DPLL_PORT2 = 9;
localparam int DEAD_PORT = 12;
localparam int OFFSET_PORT = 10;

task automatic set_channel(input int c, input bit enable, input int role, input int port);
  wr(a_chan(c, C_CONTROL), {24'h0, 4'(port), 1'b0, 2'(role), enable});
endtask

task automatic set_active(input int a);
  active_expected = -1;
  wr(A_ACTIVE, a);
  wait_cycles(3);
  active_expected = active_channel(a);
endtask

// CHECKS OF EACH CHANNEL
bit channel_locked [CHANNELS];
int channel_time_checks [CHANNELS];
int channel_freq_checks [CHANNELS];
int channel_corrections [CHANNELS];      // frames checked with a correction of at least one unit a cycle

// TIME_LO/HI of the channel on the time bus: its accumulator appears on tbus_time two cycles later
task automatic check_channel_time(input int c);
  logic [31:0] lo, hi;
  longint c0, c1, t;
  bit hit;
  int blamed;
  blamed = blamed_channel;
  blamed_channel = c;
  rd_t(a_chan(c, C_TIME_LO), lo, c0, c1);
  rd(a_chan(c, C_TIME_HI), hi);
  t = {hi[15:0], lo};
  hit = 0;
  for (longint k = c0; k <= c1; k++) if (longint'(tbus_hist[(k + 2) & 255]) == t) hit = 1;
  if (!hit || hi[31:16] != 0)
    fail($sformatf("channel %0d TIME %04h_%08h is not on tbus_time two cycles after any cycle in %0d..%0d", c, hi, lo,
                   c0, c1));
  channel_time_checks[c]++;
  blamed_channel = blamed;
endtask

// FREQ of the channel on the time bus against tbus_freq around the read
task automatic check_freq_word(input int c);
  logic [31:0] v;
  longint c0, c1;
  bit hit;
  rd_t(a_chan(c, C_FREQ), v, c0, c1);
  hit = 0;
  for (longint k = c0; k <= c1 + 4; k++) if (tbus_freq_hist[k & 255] === v) hit = 1;
  if (!hit) fail($sformatf("channel %0d FREQ %08h is not on tbus_freq in cycles %0d..%0d", c, v, c0, c1 + 4));
endtask

// Least distance from a phase error to the one that a recent frame of the port gives, from the frame's fields, the
// port's delay and tbus_time
function automatic longint phase_error_distance(input int port, input longint taken_cycle, input logic [31:0] pe,
                                                input logic [31:0] dly);
  longint best;
  best = 64'h7FFF_FFFF_FFFF;
  for (int i = rx[port].good_frames.size() - 1; i >= 0; i--) begin
    longint r, am, e, n, d;
    if (rx[port].good_cycles[i] >= taken_cycle) continue;
    n = rx[port].good_cycles[i] + 4;
    r = ({16'h0, tod_linear(rx[port].good_frames[i].seconds, rx[port].good_frames[i].nanoseconds), 16'h0} +
         (longint'(signed'(dly)) <<< 8)) & MASK48;
    am = (rx[port].good_stamps[i] + longint'(tbus_hist[(n + 2) & 255]) - env.lt(n)) & MASK48;
    e = sext48((r + 2 * TIME_STEP - am) & MASK48);
    if (e > 64'sh7FFF_FFFF) e = 64'sh7FFF_FFFF;
    if (e < -64'sh8000_0000) e = -64'sh8000_0000;
    d = e - longint'(signed'(pe));
    if (d < 0) d = -d;
    if (d < best) best = d;
  end
  return best;
endfunction

// Phase error of the last frame taken
task automatic check_phase_error(input int c, input int port, input longint taken_cycle, input logic [31:0] pe,
                                 input logic [31:0] dly);
  longint best;
  int blamed;
  blamed = blamed_channel;
  blamed_channel = c;
  best = phase_error_distance(port, taken_cycle, pe, dly);
  if (best > 64)
    fail($sformatf("channel %0d PHASE_ERROR %0d units, no recent frame of port %0d predicts it (closest %0d off)", c,
                   signed'(pe), port, best));
  phase_errors_checked++;
  blamed_channel = blamed;
endtask


// The phase correction and the frequency word's share, summed over the steps of tbus_time around a frame
logic [15:0] kp_now = 0;
int          corrections_checked = 0;

function automatic longint correction_per_cycle(input logic [31:0] pe);
  return (longint'(signed'(pe)) * longint'(kp_now) + (64'sd1 <<< 20)) >>> 21;
endfunction

task automatic check_correction(input longint change, input logic [31:0] pe, input logic [31:0] f0,
                                input logic [31:0] f1);
  longint total, expected, corr, frac, d;
  while (cycle < change + 50) @(posedge core_clk);
  total = sext48((longint'(tbus_hist[(change + 48) & 255]) - longint'(tbus_hist[(change - 8) & 255])) & MASK48) -
          56 * TIME_STEP;
  corr = correction_per_cycle(pe);
  frac = (8 * longint'(signed'(f0)) + 48 * longint'(signed'(f1))) >>> 24;
  expected = 32 * corr + frac;
  d = total - expected;
  if (d > 3 || d < -3)
    fail($sformatf("tbus_time advanced %0d units beyond 56 x 7.5 ns around a frame; correction %0d x 32 and frequency %0d expected",
                   total, corr, frac));
  corrections_checked++;
endtask

// Every change of tbus_freq must be the integral step of the phase error just recorded

function automatic logic [31:0] integral_step(input logic [31:0] f, input logic [31:0] pe, input logic [15:0] ki);
  longint expected;
  expected = longint'(signed'(f)) + ((longint'(signed'(pe)) * longint'(ki) + 128) >>> 8);
  if (expected > 64'sh7FFF_FFFF) expected = 64'sh7FFF_FFFF;
  if (expected < -64'sh8000_0000) expected = -64'sh8000_0000;
  return expected[31:0];
endfunction

task automatic check_freq_steps(input int c, input int frames, input logic [15:0] ki);
  logic [31:0] f_before, f_after, pe, expected;
  logic [31:0] dly;
  int blamed;
  blamed = blamed_channel;
  blamed_channel = c;
  if (predict_port >= 0) rd(a_delay(predict_port), dly);
  for (int i = 0; i < frames; i++) begin
    f_before = tbus_freq_q;
    for (int w = 0; w < 400 && tbus_freq_q == f_before; w++) @(posedge core_clk);
    if (tbus_freq_q == f_before) begin
      fail($sformatf("channel %0d: tbus_freq did not step in 400 cycles", c));
      break;
    end
    f_after = tbus_freq_q;
    rd(a_chan(c, C_PHASE_ERROR), pe);
    if (predict_port >= 0) check_phase_error(c, predict_port, cycle, pe, dly);
    if (kp_now != 0) check_correction(freq_change_cycle, pe, f_before, f_after);
    if (kp_now != 0 && correction_per_cycle(pe) != 0) channel_corrections[c]++;
    expected = integral_step(f_before, pe, ki);
    if (f_after !== expected)
      fail($sformatf("channel %0d FREQ %08h after %08h and phase error %08h, expected %08h", c, f_after, f_before,
                     pe, expected));
    freq_steps_checked++;
    channel_freq_checks[c]++;
  end
  blamed_channel = blamed;
endtask

// LOCK OF ONE CHANNEL
// Qualified, not in holdover, stepped the given number of times, near +1 ppm and within 10 ps of the reference
task automatic expect_locked(input int c, input logic [31:0] jumps, input string when);
  logic [31:0] v;
  real ppm;
  int faults;
  blamed_channel = c;
  faults = channel_faults[c];
  rd(a_chan(c, C_STATUS), v);
  if (v[1:0] !== 2'b01) fail($sformatf("channel %0d STATUS %02h %s, expected qualified", c, v, when));
  expect_reg(a_chan(c, C_JUMPS), jumps, $sformatf("channel %0d JUMPS %s", c, when));
  rd(a_chan(c, C_FREQ), v);
  ppm = real'(longint'(signed'(v))) / (7.5 * 1099511627776.0) * 1.0e6;
  if (ppm < 0.9 || ppm > 1.1) fail($sformatf("channel %0d FREQ %0.4f ppm %s, expected 1.0 +- 0.1", c, ppm, when));
  rd(a_chan(c, C_PHASE_ERROR), v);
  if (longint'(signed'(v)) > 655 || longint'(signed'(v)) < -655)
    fail($sformatf("channel %0d phase error %0d units %s", c, signed'(v), when));
  if (channel_faults[c] == faults) channel_locked[c] = 1;
  blamed_channel = -1;
endtask

// One steering channel on the time bus: its frequency steps against its phase errors, its time and frequency words,
// and the reference. A locked channel's correction rounds to 0, so the channel moves to DPLL_PORT2 with that port's
// delay 2/256 ns short, and its first frames there carry a correction.
task automatic check_on_bus(input int c, input logic [15:0] ki);
  int corrections;
  blamed_channel = c;
  set_active(c);
  wait_cycles(4);
  if (tbus_status_q[4:2] !== 3'b011) fail($sformatf("tbus_status %02h with channel %0d on the bus", tbus_status_q, c));
  asym_value[DPLL_PORT2] = 16'd2;
  wr(a_asym(DPLL_PORT2), asym_value[DPLL_PORT2]);
  set_channel(c, 1, 2, DPLL_PORT2);
  corrections = channel_corrections[c];
  predict_port = DPLL_PORT2;
  check_freq_steps(c, 4, ki);
  if (channel_corrections[c] == corrections) fail($sformatf("channel %0d: no frame checked with a correction", c));
  asym_value[DPLL_PORT2] = 16'd0;
  wr(a_asym(DPLL_PORT2), 0);
  set_channel(c, 1, 2, DPLL_PORT);
  predict_port = DPLL_PORT;
  check_freq_steps(c, 4, ki);
  predict_port = -1;
  check_freq_word(c);
  for (int i = 0; i < 2; i++) check_channel_time(c);
  ref_card = DPLL_PORT;
  wait_cycles(200);
  ref_card = -1;
  blamed_channel = -1;
endtask

// CONTROL.PORT CHANGED WHILE A FRAME IS TAKEN
// The channel steers on the time bus, so each change of tbus_freq ends the sequence of a frame. DPLL_PORT and
// DPLL_PORT2 carry one clock over cables 57.25 ns apart, so a frame judged with the other port's delay would be that
// far off. Trial i posts the change 4i cycles after the last step of the frequency word, or as soon as the read of that
// step allows, so the changes land before the next take, and the old port's frame is discarded, or after it, and the
// frame completes. Where the transfer has ended before the frequency word moves, the change landed while the frame
// was processed.
localparam int MONITOR = CHANNELS - 1;   // monitor on channel 0's port in the switch trials

task automatic port_change_trials(input int c, input logic [15:0] ki);
  logic [31:0] f0, f1, pe, jumps;
  logic [31:0] dly [2];
  int ports [2];
  int on, in_flight, discarded, id;
  longint last_step, gap, best;
  ahb_result_t r;
  ports = '{DPLL_PORT, DPLL_PORT2};
  blamed_channel = c;
  set_active(c);
  rd(a_delay(DPLL_PORT), dly[0]);
  rd(a_delay(DPLL_PORT2), dly[1]);
  rd(a_chan(c, C_JUMPS), jumps);
  in_flight = 0;
  discarded = 0;
  on = 0;
  f0 = tbus_freq_q;
  for (int w = 0; w < 400 && tbus_freq_q == f0; w++) @(posedge core_clk);
  last_step = freq_change_cycle;
  for (int i = 0; i < 16; i++) begin
    while (cycle < last_step + 4 * i) @(posedge core_clk);
    f0 = tbus_freq_q;
    on = 1 - on;
    id = u_ahb.post(1, 2'b10, 12'(a_chan(c, C_CONTROL)), 1, 3'b010, {24'h0, 4'(ports[on]), 1'b0, 2'd2, 1'b1});
    u_ahb.wait_done(id, r);
    while (tbus_freq_q == f0 && cycle < last_step + 300) @(posedge core_clk);
    if (tbus_freq_q == f0) begin
      fail($sformatf("channel %0d took no frame after its port changed to %0d", c, ports[on]));
      break;
    end
    f1 = tbus_freq_q;
    gap = freq_change_cycle - last_step;
    last_step = freq_change_cycle;
    if (gap < 48) fail($sformatf("channel %0d took a frame %0d cycles after the last, inside its busy time", c, gap));
    rd(a_chan(c, C_PHASE_ERROR), pe);
    if (gap < 80) begin
      best = phase_error_distance(ports[1 - on], cycle, pe, dly[1 - on]);
      if (r.end_cycle <= freq_change_cycle) in_flight++;
    end else begin
      best = phase_error_distance(ports[on], cycle, pe, dly[on]);
      discarded++;
    end
    if (best > 64)
      fail($sformatf("channel %0d PHASE_ERROR %0d units after a port change, %0d off the frame of its own port",
                     c, signed'(pe), best));
    if (f1 !== integral_step(f0, pe, ki))
      fail($sformatf("channel %0d FREQ %08h after %08h and phase error %08h, expected %08h", c, f1, f0, pe,
                     integral_step(f0, pe, ki)));
    phase_errors_checked++;
    freq_steps_checked++;
    channel_freq_checks[c]++;
  end
  if (on != 0) set_channel(c, 1, 2, DPLL_PORT);
  if (in_flight == 0 || discarded == 0)
    fail($sformatf("channel %0d: %0d port changes landed while a frame was processed, %0d before the take; both needed",
                   c, in_flight, discarded));
  expect_reg(a_chan(c, C_JUMPS), jumps, $sformatf("channel %0d JUMPS after port changes", c));
  $display("channel %0d port changes: %0d while a frame was processed, %0d before the take", c, in_flight, discarded);
  blamed_channel = -1;
endtask

// ACTIVE written while frames are taken
// Status, frequency and time move to the new channel in one cycle. The monitor keeps its frequency word, so its time
// steps by exactly 7.5 ns and that word's share, and the cycle in which its values start or end on the bus is seen.
int active_switches = 0;
longint switch_jumps [$];                // tbus_time step beyond 7.5 ns where it moves onto the monitor

task automatic switch_active(input int a, input logic [31:0] monitor_freq);
  int from, to, changes;
  longint start, stop, k, step, low;
  from = active_expected;
  to = active_channel(a);
  active_expected = -1;
  start = cycle;
  wr(A_ACTIVE, a);
  wait_cycles(10);
  stop = cycle - 2;
  low = TIME_STEP + (longint'(signed'(monitor_freq)) >>> 24);
  changes = 0;
  k = -1;
  for (longint n = start + 1; n <= stop; n++)
    if (tbus_status_hist[n & 255] !== tbus_status_hist[(n - 1) & 255]) begin
      changes++;
      k = n;
    end
  if (changes != 1 || tbus_status_hist[(k - 1) & 255][1:0] !== 2'(from) || tbus_status_hist[k & 255][1:0] !== 2'(to))
    fail($sformatf("ACTIVE %0d: tbus_status changed %0d times in cycles %0d..%0d, expected once from %0d to %0d", a,
                   changes, start, stop, from, to));
  else begin
    if ((tbus_freq_hist[k & 255] === monitor_freq) != (to == MONITOR) ||
        (tbus_freq_hist[(k - 1) & 255] === monitor_freq) != (from == MONITOR))
      fail($sformatf("ACTIVE %0d: tbus_freq %08h then %08h where tbus_status moves from %0d to %0d, monitor %08h", a,
                     tbus_freq_hist[(k - 1) & 255], tbus_freq_hist[k & 255], from, to, monitor_freq));
    for (longint n = start + 1; n <= stop; n++) begin
      step = sext48((longint'(tbus_hist[n & 255]) - longint'(tbus_hist[(n - 1) & 255])) & MASK48);
      if (n == k) switch_jumps.push_back(to == MONITOR ? step - TIME_STEP : TIME_STEP - step);
      else if ((to == MONITOR ? n > k : n < k) && (step < low || step > low + 1))
        fail($sformatf("ACTIVE %0d: tbus_time steps by %0d units in cycle %0d while it shows the monitor", a, step, n));
      else if ((to == MONITOR ? n < k : n > k) && (step < TIME_STEP - 256 || step > TIME_STEP + 256))
        fail($sformatf("ACTIVE %0d: tbus_time steps by %0d units in cycle %0d while it shows channel 0", a, step, n));
    end
    active_switches++;
  end
  active_expected = to;
  expect_reg(A_ACTIVE, a, "ACTIVE");
endtask

// THE LAST CHANNEL AS A MONITOR ON CHANNEL 0'S PORT
// ACTIVE moves the time bus between the two and to 3, which shows channel 0 whatever the channel count, while both
// take every other frame of the port. The monitor is disabled for a few cycles first, so that its time lags channel
// 0's by some hundred nanoseconds and the time bus shows which channel it carries.
task automatic monitor_switch_trials(input logic [15:0] ki);
  logic [31:0] fm, jm, j0, am0, am1, a0, a1, pe, dly, v;
  longint w0, w1, w2, w3;
  int order [4];
  order = '{MONITOR, 3, MONITOR, 0};
  set_active(0);
  set_channel(MONITOR, 0, 3, DPLL_PORT);
  set_channel(MONITOR, 1, 3, DPLL_PORT);
  wait_cycles(100);
  rd(a_chan(MONITOR, C_FREQ), fm);
  rd(a_chan(MONITOR, C_JUMPS), jm);
  rd(a_chan(0, C_JUMPS), j0);
  rd(a_delay(DPLL_PORT), dly);
  rd_t(a_chan(MONITOR, C_ACCEPTED), am0, w0, w1);
  for (int round = 0; round < 2; round++)
    foreach (order[i]) begin
      blamed_channel = active_channel(order[i]);
      switch_active(order[i], fm);
      if (active_channel(order[i]) == MONITOR) begin
        for (int f = 0; f < 2; f++) begin
          rd(a_chan(MONITOR, C_ACCEPTED), a0);
          for (int tries = 0; tries < 10; tries++) begin
            rd(a_chan(MONITOR, C_ACCEPTED), a1);
            if (a1 != a0) break;
          end
          if (a1 == a0) fail("the monitor took no frame");
          rd(a_chan(MONITOR, C_PHASE_ERROR), pe);
          check_phase_error(MONITOR, DPLL_PORT, cycle, pe, dly);
        end
        check_channel_time(MONITOR);
        expect_reg(a_chan(MONITOR, C_FREQ), fm, "monitor FREQ");
        if (tbus_freq_q !== fm) fail($sformatf("tbus_freq %08h with the monitor on the bus, FREQ %08h", tbus_freq_q,
                                               fm));
        else channel_freq_checks[MONITOR]++;
      end else begin
        predict_port = DPLL_PORT;
        check_freq_steps(0, 2, ki);
        predict_port = -1;
        check_channel_time(0);
      end
    end
  // every move onto the monitor and off it steps tbus_time by the same lag
  blamed_channel = MONITOR;
  foreach (switch_jumps[i])
    if (switch_jumps[i] > -64'sd1000000 || switch_jumps[i] - switch_jumps[0] > 600 ||
        switch_jumps[0] - switch_jumps[i] > 600)
      fail($sformatf("tbus_time moved %0d units off 7.5 ns at switch %0d, %0d at the first, for a lag of over 15 ns",
                     switch_jumps[i], i, switch_jumps[0]));
  $display("monitor lag on the time bus: %0d units at the first switch, %0d switches", switch_jumps[0],
           switch_jumps.size());
  rd_t(a_chan(MONITOR, C_ACCEPTED), am1, w2, w3);
  if (longint'(am1 - am0) > (w3 - w0) / 64 + 1 || longint'(am1 - am0) < (w2 - w1) / 64 - 1)
    fail($sformatf("monitor took %0d frames in %0d to %0d cycles, one every 64 expected", am1 - am0, w2 - w1, w3 - w0));
  expect_reg(a_chan(MONITOR, C_JUMPS), jm, "monitor JUMPS after the switches");
  blamed_channel = 0;
  expect_reg(a_chan(0, C_JUMPS), j0, "channel 0 JUMPS after the switches");

  // back to standby: held off long enough that its lag passes 1024 ns, so that it steps onto the reference at once
  blamed_channel = MONITOR;
  set_channel(MONITOR, 0, 2, DPLL_PORT);
  wait_cycles(200);
  set_channel(MONITOR, 1, 2, DPLL_PORT);
  wait_cycles(400);
  expect_locked(MONITOR, jm + 1, "after it steered again");
endtask

// ONE CHANNEL DISABLED WHILE THE OTHERS RUN
// Channel 1 stops and keeps its state, and the others take frames in their own turns and stay locked. Enabled again,
// channel 1 has stood still for the time it was off, so its first frame steps it back onto the reference.
localparam int STOPPED = 1;

task automatic one_channel_disabled(input logic [15:0] ki);
  logic [31:0] lo0, hi0, lo1, hi1, f_stop, v;
  logic [31:0] jumps [CHANNELS];
  logic [31:0] taken [CHANNELS];
  longint w0 [CHANNELS];
  longint w1 [CHANNELS];
  longint c0, c1;
  blamed_channel = STOPPED;
  set_channel(STOPPED, 0, 2, DPLL_PORT);
  for (int c = 0; c < CHANNELS; c++) begin
    rd(a_chan(c, C_JUMPS), jumps[c]);
    rd_t(a_chan(c, C_ACCEPTED), taken[c], w0[c], w1[c]);
  end
  rd(a_chan(STOPPED, C_TIME_LO), lo0);
  rd(a_chan(STOPPED, C_TIME_HI), hi0);
  rd(a_chan(STOPPED, C_FREQ), f_stop);
  wait_cycles(600);

  // the others run on
  for (int c = 0; c < CHANNELS; c++) begin
    if (c == STOPPED) continue;
    blamed_channel = c;
    rd_t(a_chan(c, C_ACCEPTED), v, c0, c1);
    if (longint'(v - taken[c]) > (c1 - w0[c]) / 64 + 1 || longint'(v - taken[c]) < (c0 - w1[c]) / 64 - 1)
      fail($sformatf("channel %0d took %0d frames in %0d cycles with channel %0d disabled", c, v - taken[c],
                     c0 - w0[c], STOPPED));
    expect_locked(c, jumps[c], $sformatf("with channel %0d disabled", STOPPED));
    blamed_channel = c;
    set_active(c);
    predict_port = DPLL_PORT;
    check_freq_steps(c, 2, ki);
    predict_port = -1;
    check_channel_time(c);
  end

  // the stopped channel kept its state
  blamed_channel = STOPPED;
  rd(a_chan(STOPPED, C_TIME_LO), lo1);
  rd(a_chan(STOPPED, C_TIME_HI), hi1);
  if ({hi1, lo1} !== {hi0, lo0}) fail($sformatf("disabled channel %0d TIME moved from %04h_%08h to %04h_%08h", STOPPED,
                                                hi0, lo0, hi1, lo1));
  expect_reg(a_chan(STOPPED, C_FREQ), f_stop, $sformatf("FREQ of the disabled channel %0d", STOPPED));
  expect_reg(a_chan(STOPPED, C_ACCEPTED), taken[STOPPED], $sformatf("ACCEPTED of the disabled channel %0d", STOPPED));
  expect_reg(a_chan(STOPPED, C_JUMPS), jumps[STOPPED], $sformatf("JUMPS of the disabled channel %0d", STOPPED));

  // enabled again: one step back onto the reference
  set_channel(STOPPED, 1, 2, DPLL_PORT);
  wait_cycles(400);
  expect_locked(STOPPED, jumps[STOPPED] + 1, "after its enable");
  set_active(0);
  blamed_channel = -1;
endtask

// COUNTERS OF ONE CHANNEL CLEARED WHILE ALL COUNT
// The registers give a channel no reset of its own. A clear of its counters leaves every other channel's alone.
task automatic clear_one_channel();
  logic [31:0] v;
  longint w0, w1, c0, c1;
  logic [31:0] jumps [CHANNELS];
  logic [31:0] taken [CHANNELS];
  for (int c = 0; c < CHANNELS; c++) begin
    rd(a_chan(c, C_JUMPS), jumps[c]);
    rd(a_chan(c, C_ACCEPTED), taken[c]);
  end
  wr(a_chan(MONITOR, C_JUMPS), 32'h0);
  wr_t(a_chan(MONITOR, C_ACCEPTED), 32'hFFFF_FFFF, w0, w1);
  blamed_channel = MONITOR;
  rd_t(a_chan(MONITOR, C_ACCEPTED), v, c0, c1);
  if (longint'(v) > (c1 - w0) / 64 + 1)
    fail($sformatf("channel %0d ACCEPTED %0d, cleared %0d to %0d cycles before", MONITOR, v, c0 - w1, c1 - w0));
  for (int c = 0; c < CHANNELS; c++) begin
    blamed_channel = c;
    rd(a_chan(c, C_ACCEPTED), v);
    if (c != MONITOR && v < taken[c])
      fail($sformatf("channel %0d ACCEPTED %0d after channel %0d's clear, %0d before", c, v, MONITOR, taken[c]));
    expect_reg(a_chan(c, C_JUMPS), c == MONITOR ? 0 : jumps[c], $sformatf("channel %0d JUMPS after channel %0d's clear",
                                                                          c, MONITOR));
  end
  blamed_channel = -1;
endtask

// Channels locked and checked without a mismatch
task automatic report_channels();
  int n;
  n = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    if (!channel_locked[c]) fail($sformatf("channel %0d was never seen locked", c));
    if (channel_time_checks[c] < 2 || channel_freq_checks[c] < 4)
      fail($sformatf("channel %0d: only %0d time and %0d frequency words checked", c, channel_time_checks[c],
                     channel_freq_checks[c]));
    if (channel_faults[c] > 0) $display("channel %0d: %0d mismatches", c, channel_faults[c]);
    if (channel_locked[c] && channel_time_checks[c] >= 2 && channel_freq_checks[c] >= 4 && channel_faults[c] == 0) n++;
  end
  $display("%0d ACTIVE switches checked", active_switches);
  $display("FIGURE dpll_channels %0d", n);
endtask

task automatic test_dpll();
  logic [31:0] v, freq, pe, acc0, acc1, jumps;
  longint c0, c1;
  longint f_true;
  real ppm_seen;
  logic [15:0] kp, ki;
  kp = 16'd8192;
  ki = 16'd65535;
  kp_now = kp;
  f_true = longint'(1.0e-6 * 7.5 * 1099511627776.0);

  // slot 5 runs +1 ppm; slot 9 is another cable from the same card clock; slot 12 has no link
  lc[DPLL_PORT].set_link(3, 50, ns_units(40.0), 1.0, cycle + 4);
  lc[DPLL_PORT2].share_clock(lc[DPLL_PORT], ns_units(97.25));
  lc[OFFSET_PORT].share_clock(lc[DPLL_PORT], ns_units(71.5), 300);
  lc[DEAD_PORT].link_up = 0;
  foreach (lc[l]) if (l == DPLL_PORT || l == DPLL_PORT2 || l == OFFSET_PORT) begin
    lc[l].fi_sym = 32;
    lc[l].next_frame = (lc[l].nsym + 8) & ~64'd1;
  end
  ref_base48 = longint'({tod_linear(lc[DPLL_PORT].sec0, lc[DPLL_PORT].ns0), 16'h0});
  enable_lane(DPLL_PORT, 1);
  enable_lane(DPLL_PORT2, 1);
  enable_lane(DEAD_PORT, 1);
  enable_lane(OFFSET_PORT, 1);
  lc[DPLL_PORT].tx_on = 1;
  lc[DPLL_PORT2].tx_on = 1;
  lc[OFFSET_PORT].tx_on = 1;

  for (int c = 0; c < CHANNELS; c++) begin
    wr(a_chan(c, C_KP), kp);
    wr(a_chan(c, C_KI), ki);
    wr(a_chan(c, C_HOLDOVER), 600);
  end
  set_channel(0, 1, 1, DPLL_PORT);
  for (int c = 1; c < CHANNELS; c++) set_channel(c, 1, 2, DPLL_PORT);
  set_active(0);
  enabled_expected = 1;

  // no frame is taken before the port's delay is valid
  wait_cycles(2000);
  expect_reg(a_chan(0, C_ACCEPTED), 0, "ACCEPTED before the delay is valid");
  rd(a_chan(0, C_STATUS), v);
  if (v[0]) fail("channel 0 qualified before the delay is valid");
  while (cycle < 9600) begin
    check_local_time();
    wait_cycles(200);
  end
  rd(A_ECHO_VALID, v);
  if (v[DPLL_PORT] !== 1'b1 || v[DPLL_PORT2] !== 1'b1) fail($sformatf("ECHO_VALID %04h before locking", v));
  check_delay(DPLL_PORT, 1);
  check_delay(DPLL_PORT2, 1);

  // lock: first a step, then the loop; FREQ steps follow the phase errors exactly
  wait_cycles(300);
  rd(a_chan(0, C_JUMPS), jumps);
  if (jumps != 1) fail($sformatf("channel 0 stepped %0d times onto the reference, expected once", jumps));
  rd(a_chan(0, C_STATUS), v);
  if (v[0] !== 1'b1) fail($sformatf("channel 0 STATUS %02h, expected qualified", v));
  if (tbus_status_q !== 8'b0000_1100) fail($sformatf("tbus_status %02h while channel 0 runs", tbus_status_q));
  predict_port = DPLL_PORT;
  check_freq_steps(0, 6, ki);
  for (int i = 0; i < 4; i++) check_channel_time(0);
  wait_cycles(dpll_settle_cycles);
  check_freq_steps(0, 6, ki);
  predict_port = -1;
  // frames taken every other one, busy in between
  begin
    logic [31:0] a0v, a1v;
    longint w0, w1, w2, w3;
    int busy_seen [2];
    busy_seen = '{0, 0};
    rd_t(a_chan(0, C_ACCEPTED), a0v, w0, w1);
    for (int i = 0; i < 14; i++) begin
      rd(a_chan(0, C_STATUS), v);
      busy_seen[v[2]]++;
      wait_cycles(3 + i % 5);
    end
    rd_t(a_chan(0, C_ACCEPTED), a1v, w2, w3);
    if (longint'(a1v - a0v) > (w3 - w0) / 64 + 1 || longint'(a1v - a0v) < (w2 - w1) / 64 - 1)
      fail($sformatf("channel 0 took %0d frames in %0d to %0d cycles, one every 64 expected", a1v - a0v, w2 - w1,
                     w3 - w0));
    if (busy_seen[0] == 0 || busy_seen[1] == 0)
      fail($sformatf("channel 0 STATUS busy seen %0d times clear and %0d set", busy_seen[0], busy_seen[1]));
  end

  // settled: frequency, phase error and the time bus against the reference
  begin
    real mean;
    mean = 0.0;
    for (int i = 0; i < 8; i++) begin
      rd(a_chan(0, C_FREQ), freq);
      ppm_seen = real'(longint'(signed'(freq))) / (7.5 * 1099511627776.0) * 1.0e6;
      mean += ppm_seen / 8.0;
      if (ppm_seen < 0.9 || ppm_seen > 1.1) fail($sformatf("channel 0 FREQ %0.4f ppm, expected 1.0 +- 0.1", ppm_seen));
      wait_cycles(400);
    end
    $display("channel 0 FREQ %0.4f ppm on average", mean);
    if (mean < 0.95 || mean > 1.05) fail($sformatf("channel 0 FREQ %0.4f ppm on average, expected 1.0 +- 0.05", mean));
  end
  rd(a_chan(0, C_PHASE_ERROR), pe);
  if (longint'(signed'(pe)) > 655 || longint'(signed'(pe)) < -655)
    fail($sformatf("channel 0 phase error %0d units after lock", signed'(pe)));
  for (int c = 1; c < CHANNELS; c++) begin
    rd(a_chan(c, C_FREQ), v);
    if (v !== freq && (longint'(signed'(v)) - longint'(signed'(freq)) > f_true / 10 ||
                       longint'(signed'(freq)) - longint'(signed'(v)) > f_true / 10))
      fail($sformatf("standby channel %0d FREQ %08h far from the active one's %08h", c, v, freq));
  end
  for (int c = 0; c < CHANNELS; c++) expect_locked(c, 1, "after the lock");
  ref_card = DPLL_PORT;
  watch_steps = 1;
  wait_cycles(400);
  $display("tbus_time within %0d units of the reference", ref_worst);

  // every channel on the time bus, then the limits and mode changes
  watch_steps = 0;
  for (int c = 1; c < CHANNELS; c++) check_on_bus(c, ki);
  set_active(0);
  port_change_trials(MONITOR, ki);
  monitor_switch_trials(ki);
  one_channel_disabled(ki);
  clear_one_channel();
  set_active(0);
  ref_card = DPLL_PORT;
  watch_steps = 1;

  // port changes: to another cable of the same clock, to a dead port, back
  set_channel(0, 1, 1, DPLL_PORT2);
  wait_cycles(300);
  rd(a_chan(0, C_ACCEPTED), acc0);
  set_channel(0, 1, 1, DEAD_PORT);
  wait_cycles(600);
  rd(a_chan(0, C_ACCEPTED), acc1);
  if (acc1 > acc0 + 1) fail($sformatf("channel 0 took %0d frames from a port with no link", acc1 - acc0));
  rd(a_chan(0, C_STATUS), v);
  if (v[0]) fail("channel 0 qualified on a port with no link");
  if (tbus_status_q[3]) fail("tbus_status qualified on a port with no link");
  // right after a taken frame
  for (int i = 0; i < 4; i++) begin
    logic [31:0] f0;
    set_channel(0, 1, 1, i % 2 ? DPLL_PORT : DPLL_PORT2);
    f0 = tbus_freq_q;
    while (tbus_freq_q == f0) @(posedge core_clk);
    repeat (1 + i) @(posedge core_clk);
    set_channel(0, 1, 1, i % 2 ? DPLL_PORT2 : DPLL_PORT);
    wait_cycles(150);
  end
  rd(a_chan(0, C_PHASE_ERROR), pe);
  if (longint'(signed'(pe)) > 655 || longint'(signed'(pe)) < -655)
    fail($sformatf("channel 0 phase error %0d units after port changes", signed'(pe)));
  rd(a_chan(0, C_JUMPS), v);
  if (v != jumps) fail($sformatf("channel 0 stepped %0d times during port changes", v - jumps));

  // holdover: the frames stop, FREQ stays
  lc[DPLL_PORT].tx_on = 0;
  lc[DPLL_PORT2].tx_on = 0;
  wait_cycles(200);
  rd(a_chan(0, C_FREQ), freq);
  // the other channels took their last frames up to 64 cycles from channel 0's
  while (cycle < freq_change_cycle + 600 - 200) @(posedge core_clk);
  for (int c = 1; c < CHANNELS; c++) begin
    rd(a_chan(c, C_STATUS), v);
    if (v[1]) fail($sformatf("channel %0d in holdover before HOLDOVER_LIMIT cycles without a frame", c));
  end
  while (cycle < freq_change_cycle + 600 - 120) @(posedge core_clk);
  rd(a_chan(0, C_STATUS), v);
  if (v[1]) fail("channel 0 in holdover before HOLDOVER_LIMIT cycles without a frame");
  if (tbus_status_q[4]) fail("tbus_status shows holdover too early");
  while (cycle < freq_change_cycle + 600 + 100) @(posedge core_clk);
  rd(a_chan(0, C_STATUS), v);
  if (!v[1]) fail("channel 0 not in holdover after HOLDOVER_LIMIT cycles without frames");
  if (!tbus_status_q[4]) fail("tbus_status does not show holdover");
  for (int c = 1; c < CHANNELS; c++) begin
    rd(a_chan(c, C_STATUS), v);
    if (!v[1]) fail($sformatf("channel %0d not in holdover after HOLDOVER_LIMIT cycles without frames", c));
  end
  rd(a_chan(0, C_FREQ), v);
  if (v !== freq) fail($sformatf("FREQ moved in holdover: %08h to %08h", freq, v));
  if (tbus_freq_q !== freq) fail("tbus_freq differs from FREQ in holdover");
  ref_tolerance = 6554;
  step_sum = 0;
  step_count = 0;
  wait_cycles(400);
  begin
    longint expect_sum;
    expect_sum = (step_count * longint'(signed'(freq))) >>> 24;
    if (step_sum - expect_sum > 1 || step_sum - expect_sum < -1)
      fail($sformatf("in holdover tbus_time gained %0d units over %0d cycles, FREQ %08h gives %0d", step_sum,
                     step_count, freq, expect_sum));
  end
  lc[DPLL_PORT].tx_on = 1;
  lc[DPLL_PORT2].tx_on = 1;
  wait_cycles(300);
  for (int c = 0; c < CHANNELS; c++) begin
    rd(a_chan(c, C_STATUS), v);
    if (v[1]) fail($sformatf("channel %0d still in holdover with frames back", c));
  end

  // ACTIVE: the time bus changes channel between two cycles
  ref_card = -1;
  watch_steps = 0;
  for (int a = 1; a <= 3; a++) begin
    set_active(a);
    wait_cycles(10);
    if (tbus_status_q[1:0] !== active_channel(a))
      fail($sformatf("tbus_status %02h with ACTIVE %0d", tbus_status_q, a));
  end
  set_active(1);
  wait_cycles(10);
  ref_card = DPLL_PORT;
  wait_cycles(200);
  ref_card = -1;
  check_channel_time(1);

  // a monitor records phase errors and takes frames, but neither steers nor changes FREQ
  begin
    logic [31:0] f1, a1, p1, a2;
    set_channel(1, 1, 3, DPLL_PORT);
    wait_cycles(100);
    rd(a_chan(1, C_FREQ), f1);
    rd(a_chan(1, C_ACCEPTED), a1);
    lc[DPLL_PORT].shift_bits(0);
    step_tolerance = 1;
    watch_steps = 1;
    wait_cycles(700);
    watch_steps = 0;
    step_tolerance = 256;
    rd(a_chan(1, C_FREQ), v);
    if (v !== f1) fail($sformatf("monitor channel FREQ moved from %08h to %08h", f1, v));
    rd(a_chan(1, C_ACCEPTED), a2);
    if (a2 <= a1) fail("monitor channel took no frame");
    rd(a_chan(1, C_PHASE_ERROR), p1);
    if (p1 == 0) fail("monitor channel records no phase error");
    set_channel(1, 1, 2, DPLL_PORT);
  end
  // a 300 ns offset inside the loop's range saturates the standby channel's frequency word
  set_channel(1, 1, 2, OFFSET_PORT);
  wait_cycles(400);
  rd(a_chan(1, C_FREQ), v);
  if (v !== 32'h7FFF_FFFF) fail($sformatf("standby channel FREQ %08h after a +300 ns error, expected saturation", v));
  rd(a_chan(1, C_PHASE_ERROR), v);
  if (longint'(signed'(v)) < 64'sd3000000 || longint'(signed'(v)) > 64'sd25000000)
    fail($sformatf("standby channel phase error %0d units for a reference 300 ns ahead", signed'(v)));
  // after a select change the frame the lane already holds is only recorded; the next new one is taken
  begin
    logic [31:0] a0v, a1v, a2v;
    int n0;
    lc[DPLL_PORT].fi_sym = 80;
    set_channel(1, 1, 2, DEAD_PORT);
    wait_cycles(300);
    rd(a_chan(1, C_ACCEPTED), a0v);
    n0 = rx[DPLL_PORT].good_cycles.size();
    while (rx[DPLL_PORT].good_cycles[rx[DPLL_PORT].good_cycles.size() - 1] < cycle - 1) @(posedge core_clk);
    set_channel(1, 1, 2, DPLL_PORT);
    rd(a_chan(1, C_ACCEPTED), a1v);
    if (a1v != a0v) fail($sformatf("channel 1 took the frame its new port held before the select changed (%0d to %0d)",
                                   a0v, a1v));
    wait_cycles(100);
    rd(a_chan(1, C_ACCEPTED), a2v);
    if (a2v != a0v + 1) fail($sformatf("channel 1 took %0d frames after its select changed, expected 1", a2v - a0v));
    lc[DPLL_PORT].fi_sym = 32;
    // counters clear on a write
    wr(a_chan(1, C_ACCEPTED), 0);
    wr(a_chan(1, C_JUMPS), 32'hFFFF_FFFF);
    rd(a_chan(1, C_ACCEPTED), v);
    if (v > 1) fail($sformatf("channel 1 ACCEPTED %0d after a clear", v));
    expect_reg(a_chan(1, C_JUMPS), 0, "JUMPS after a clear");
    // role 0 acts as a monitor
    rd(a_chan(1, C_FREQ), a0v);
    set_channel(1, 1, 0, DPLL_PORT);
    wait_cycles(300);
    rd(a_chan(1, C_FREQ), a1v);
    if (a1v !== a0v) fail($sformatf("channel 1 with role 0 changed FREQ from %08h to %08h", a0v, a1v));
    rd(a_chan(1, C_ACCEPTED), v);
    if (v < 3) fail($sformatf("channel 1 with role 0 took only %0d frames", v));
    set_channel(1, 1, 2, DPLL_PORT);
  end

  // a disabled channel stops and keeps its state
  enabled_expected = -1;
  set_channel(1, 0, 2, DPLL_PORT);
  enabled_expected = 0;
  wait_cycles(10);
  begin
    logic [47:0] t0;
    t0 = tbus_time_q[0];
    wait_cycles(20);
    if (tbus_time_q[0] !== t0) fail("tbus_time of a disabled channel still runs");
    if (tbus_status_q[2]) fail("tbus_status shows a disabled channel enabled");
  end
  enabled_expected = -1;
  set_active(0);
  enabled_expected = 1;
  check_channel_time(0);

  check_local_time();
  $display("%0d frequency steps, %0d phase errors and %0d corrections checked, %0d tbus_time steps",
           freq_steps_checked, phase_errors_checked, corrections_checked, steps_checked);
  report_channels();
endtask

// ECHO_CLEAR AND LANE DISABLE AT EVERY OFFSET OF A SLOT
// Trials on one port are 265 hclk cycles apart, which walks the 48 hclk edges of a 64-cycle slot period. A write
// lands only on a core cycle that follows an hclk edge, so a second round runs with hclk moved by 2.5 ns.
int sweep_ports [5] = '{0, 2, 3, 4, 5};     // the last is disabled and enabled again
localparam int SWEEP_SPACING = 53;      // hclk cycles between trials

function automatic bit sweep_refilled();
  foreach (sweep_ports[i]) if (rx[sweep_ports[i]].samples.size() < 134) return 0;
  return 1;
endfunction

task automatic echo_clear_sweep();
  logic [31:0] v;
  longint c0, c1, base;
  int late, full_before;
  for (int l = 4; l < 6; l++) begin
    lc[l].set_link(l + 2, 30 + 50 * l, ns_units(51.0 + 7.5 * l), 0.0, cycle + 4);
    lc[l].fi_sym = 32;
    lc[l].reply_on = 1;
    lc[l].next_frame = lc[l].nsym + 2 * l;
  end
  for (int l = 4; l < 6; l++) enable_lane(l, 1);
  for (int l = 4; l < 6; l++) lc[l].tx_on = 1;
  wait_cycles(500);
  late = 0;
  full_before = 0;
  for (int round = 0; round < 2; round++) begin
    if (round == 1) begin
      hclk_shift = 2.5;
      repeat (4) @(posedge hclk);
    end
    base = hclk_count + 2;
    for (int i = 0; i < 5 * 48; i++) begin
      int p;
      p = sweep_ports[i % 5];
      if (hclk_count >= base + SWEEP_SPACING * i) late++;
      while (hclk_count < base + SWEEP_SPACING * i) @(posedge hclk);
      #1;
      if (p == 5) begin
        disable_lane(p);
        rd(a_echo_count(p), v);
        if (v != 0) fail($sformatf("ECHO_COUNT(%0d) %0d right after the lane was disabled", p, v));
        enable_lane(p, 1);
      end else begin
        rd(a_echo_count(p), v);
        if (v >= 2) full_before++;
        wr_t(a_lane(p, L_CONTROL), 32'h7, c0, c1);
        rx[p].window_clear_between(c0, c1);
        // one slot of the port at most can write back before the read
        rd(a_echo_count(p), v);
        if (v > 1)
          fail($sformatf("ECHO_COUNT(%0d) %0d right after ECHO_CLEAR in round %0d, trial %0d", p, v, round, i));
      end
    end
  end
  // back to the first phase against core_clk
  hclk_shift = 27.5;
  if (late != 0) fail($sformatf("%0d clear trials started late, so some slot offsets were missed", late));
  if (full_before < 4 * 2 * 48 - 8)
    fail($sformatf("only %0d of %0d cleared windows held two samples or more", full_before, 4 * 2 * 48));
  $display("clear sweep: %0d trials, %0d windows held two samples or more when cleared", 5 * 2 * 48, full_before);
endtask

// RELINK AND ECHO_CLEAR
task automatic test_relink();
  logic [31:0] v;
  longint old_cable;
  for (int l = 0; l < 4; l++) begin
    lc[l].set_link(2 * l + 1, 60 + 40 * l, ns_units(33.0 + 10.0 * l), 0.0, cycle + 4);
    lc[l].fi_sym = 32;
    lc[l].next_frame = lc[l].nsym + 2 * l;
  end
  for (int l = 0; l < 4; l++) enable_lane(l, 1);
  for (int l = 0; l < 4; l++) lc[l].tx_on = 1;
  while (cycle < 128 * 64 + 1200) wait_cycles(200);
  rd(A_ECHO_VALID, v);
  if (v[3:0] !== 4'hF) fail($sformatf("ECHO_VALID %04h before the relink", v));
  for (int p = 0; p < 4; p++) check_delay(p, 1);

  // port 1 relinks one word later: the line goes quiet, then returns 7.5 ns further away
  old_cable = lc[1].cable;
  lc[1].link_up = 0;
  wait_cycles(4096 + 200);
  rd(A_ECHO_VALID, v);
  if (v[1]) fail("ECHO_VALID(1) still set after the lane lost alignment");
  check_delay(1, 0);
  check_lane_counters(1);
  lc[1].set_link(3, 100, old_cable + TIME_STEP, 0.0, cycle + 4);
  lc[1].next_frame = lc[1].nsym + 4;
  lc[1].link_up = 1;

  // ECHO_CLEAR on port 2 during its traffic, several times
  for (int i = 0; i < 6; i++) begin
    longint c0, c1;
    wait_cycles(97 + 13 * i);
    wr_t(a_lane(2, L_CONTROL), 32'h7, c0, c1);
    rx[2].window_clear();
    expect_reg(a_lane(2, L_CONTROL), 32'h3, "lane CONTROL after ECHO_CLEAR");
    rd(a_echo_count(2), v);
    if (v > 2) fail($sformatf("ECHO_COUNT(2) %0d right after ECHO_CLEAR", v));
  end

  echo_clear_sweep();

  while (rx[1].samples.size() < 134 || rx[2].samples.size() < 134 || !sweep_refilled()) begin
    check_echo_counts(1);
    check_echo_counts(2);
    foreach (sweep_ports[i]) check_echo_counts(sweep_ports[i]);
    wait_cycles(300);
  end
  rd(A_ECHO_VALID, v);
  if (v[3:0] !== 4'hF) fail($sformatf("ECHO_VALID %04h after the relink", v));
  foreach (sweep_ports[i]) if (!v[sweep_ports[i]]) fail($sformatf("ECHO_VALID %04h after the clear sweep", v));
  for (int p = 0; p < 4; p++) check_delay(p, 1);
  foreach (sweep_ports[i]) if (sweep_ports[i] >= 4) check_delay(sweep_ports[i], 1);
  for (int p = 0; p < 6; p++) begin
    check_lane_counters(p);
  end
endtask

// TOD CARRY AT THE FRAME'S SAMPLE
// In cycle m-4 of a planned frame of each lane the time bus is set a few nanoseconds before the end of a second: once
// so that the 30 ns advance carries into the seconds, once to end at 999 999 999 ns. The seconds end in up to four
// bytes of ones, so the carry ripples through them.
function automatic logic [47:0] carry_seconds(input int l);
  case (l % 5)
    0: return 48'h0000_1234_5678;
    1: return 48'h0000_1234_56FF;
    2: return 48'h0000_1234_FFFF;
    3: return 48'h0000_12FF_FFFF;
    default: return 48'h00FF_FFFF_FFFF;
  endcase
endfunction

task automatic tx_tod_carry();
  longint      seen [PORTS];
  longint      planned [PORTS];   // marker cycle of the planned frame, -1 none
  logic [79:0] sample [PORTS];
  int          trials [PORTS];
  int          remaining, carries;
  longint      limit;
  for (int l = 0; l < PORTS; l++) begin
    seen[l] = lc[l].mon_prev_marker;
    planned[l] = -1;
    trials[l] = 0;
  end
  remaining = 2 * PORTS;
  carries = 0;
  limit = cycle + 3000;
  while (remaining > 0 && cycle < limit) begin
    next_edge();
    for (int l = 0; l < PORTS; l++) begin
      // the planned frame as received
      if (planned[l] >= 0 && lc[l].mon_marker == planned[l] && !lc[l].mon_in_frame) begin
        frame_t f;
        logic [79:0] expected;
        f = unpack_frame(lc[l].mon_fb);
        expected = tod_add(sample[l], 30);
        if (env.tod[(planned[l] - 4) % RING] !== sample[l])
          fail($sformatf("lane %0d: the ToD of cycle %0d was not set; the case is not set up", l, planned[l] - 4));
        if ({f.seconds, f.nanoseconds} !== expected)
          fail($sformatf("lane %0d: frame at %0d carries ToD %012h.%09d, sampled at %012h.%09d, expected %012h.%09d", l,
                         planned[l], f.seconds, f.nanoseconds, sample[l][79:32], sample[l][31:0], expected[79:32],
                         expected[31:0]));
        if (expected[79:32] != sample[l][79:32]) carries++;
        planned[l] = -1;
        trials[l]++;
        remaining--;
      end else if (planned[l] >= 0 && cycle > planned[l] + 40) begin
        fail($sformatf("lane %0d: no frame received from the marker planned at %0d", l, planned[l]));
        planned[l] = -1;
        trials[l]++;
        remaining--;
      end

      // plan the frame after the marker just seen, clear of other lanes' planned samples
      if (lc[l].mon_prev_marker != seen[l]) begin
        seen[l] = lc[l].mon_prev_marker;
        if (planned[l] < 0 && trials[l] < 2) begin
          longint at;
          bit clash;
          int before_end;
          at = seen[l] + lc[l].fi_eff() - 4;
          clash = 0;
          foreach (tod_set[c]) if (c > at - 8 && c < at + 8) clash = 1;
          if (!clash) begin
            before_end = trials[l] == 0 ? 30 - (7 * l) % 30 : 31;
            sample[l] = {carry_seconds(l), 32'(BILLION - before_end)};
            tod_set[at] = sample[l];
            planned[l] = at + 4;
          end
        end
      end
    end
  end
  if (remaining != 0) fail($sformatf("%0d planned ToD frames not received", remaining));
  if (carries != PORTS) fail($sformatf("%0d frames carried into the seconds, expected %0d", carries, PORTS));
  $display("ToD near the end of a second: %0d frames checked, %0d carried into the seconds", 2 * PORTS - remaining,
           carries);
endtask

// REQUESTS THAT FAIL THEIR CHECK
// Between two frames of its lane each card sends a good request and then a request with a CRC error (even lanes) or a
// code error (odd lanes). The bad request is dropped, so the reply must carry the good one's t1 and the turnaround
// from its marker.
task automatic tx_bad_requests();
  int       state [PORTS];       // 0 wait for a marker, 1 good request, 2 bad request, 3 reply, 4 done
  longint   seen [PORTS];
  longint   decide [PORTS];
  int       sent [PORTS];
  longint   bad [PORTS];
  longint   bad_end [PORTS];
  bit       taken [PORTS];
  request_t good [PORTS];
  int       remaining;
  longint   limit;
  for (int l = 0; l < PORTS; l++) begin
    state[l] = 0;
    seen[l] = lc[l].mon_prev_marker;
    taken[l] = 0;
  end
  remaining = PORTS;
  limit = cycle + 2000;
  while (remaining > 0 && cycle < limit) begin
    next_edge();
    for (int l = 0; l < PORTS; l++) begin
      longint errors;
      errors = rx[l].code_errors.lo + rx[l].crc_errors.lo;
      case (state[l])
        // the good request starts about 110 cycles before the decision, the bad one 48 after it
        0: if (lc[l].mon_prev_marker != seen[l]) begin
          decide[l] = lc[l].mon_prev_marker + lc[l].fi_eff() - 4;
          sent[l] = lc[l].frames_sent;
          bad[l] = errors;
          bad_end[l] = -1;
          lc[l].reply_on = 0;
          lc[l].request_every = 1;
          lc[l].fi_sym = 48;
          lc[l].next_frame = lc[l].nsym + (decide[l] - 110 - cycle);
          state[l] = 1;
        end
        1: if (lc[l].frames_sent != sent[l]) begin
          lc[l].inject = l % 2 ? 1 : 2;
          lc[l].inject_byte = 2 + l;
          state[l] = 2;
        end
        2: if (lc[l].frames_sent == sent[l] + 2) begin
          lc[l].tx_on = 0;
          state[l] = 3;
        end
        3: begin
          if (bad_end[l] < 0 && errors != bad[l]) bad_end[l] = cycle;
          if (!taken[l] && cycle >= decide[l]) begin
            taken[l] = 1;
            if (rx[l].requests.size() == 0 || errors != bad[l] + 1 || bad_end[l] < 0 || bad_end[l] > decide[l] - 20 ||
                rx[l].requests[rx[l].requests.size() - 1].end_cycle > bad_end[l] - 24) begin
              fail($sformatf("lane %0d: no good request followed by a bad one before the decision at %0d", l,
                             decide[l]));
              good[l].t1 = 'x;
            end else begin
              good[l] = rx[l].requests[rx[l].requests.size() - 1];
            end
          end
          if (taken[l] && lc[l].mon_marker == decide[l] + 4 && !lc[l].mon_in_frame) begin
            frame_t f;
            logic [31:0] turn;
            f = unpack_frame(lc[l].mon_fb);
            turn = time32(env.lt(decide[l] + 4)) - time32(good[l].stamp);
            if (f.echo != 2'd2 || f.t1 !== good[l].t1 || f.turnaround !== turn)
              fail($sformatf("lane %0d: frame at %0d after a bad request: echo %0d t1 %08h turnaround %08h, expected 2 %08h %08h",
                             l, decide[l] + 4, f.echo, f.t1, f.turnaround, good[l].t1, turn));
            lc[l].reply_on = 1;
            lc[l].request_every = 3;
            lc[l].fi_sym = 32;
            lc[l].next_frame = lc[l].nsym + 2;
            lc[l].tx_on = 1;
            state[l] = 4;
            remaining--;
          end else if (cycle > decide[l] + 40) begin
            fail($sformatf("lane %0d: no frame received from the marker at %0d", l, decide[l] + 4));
            state[l] = 4;
            remaining--;
          end
        end
        default: ;
      endcase
    end
  end
  if (remaining != 0) fail($sformatf("%0d lanes did not finish the bad request case", remaining));
  wait_cycles(100);
  for (int l = 0; l < PORTS; l++) check_lane_counters(l);
endtask

// TRANSMITTER: REPLIES, REQUEST RULES, INTERVAL CHANGES, TOD VALID
task automatic test_tx();
  logic [31:0] v;
  int pending_seen;
  for (int l = 0; l < 6; l++) begin
    lc[l].set_link((l * 3 + 1) % 10, 20 + 37 * l, ns_units(25.0 + 9.0 * l), 0.0, cycle + 4);
    lc[l].fi_sym = 32 + 2 * l;
    lc[l].next_frame = lc[l].nsym + 2 * l;
    lc[l].request_every = l < 4 ? 2 : 0;
    lc[l].reply_on = 1;
    lc[l].tod_valid = l % 2;
  end
  for (int l = 0; l < 6; l++) enable_lane(l, l != 2 && l != 3);
  for (int l = 0; l < 6; l++) lc[l].tx_on = 1;
  wait_cycles(500);

  // interval changes while frames are sent
  set_intervals(0, 40, 64);
  set_intervals(1, 32, 100);
  set_intervals(2, 10, 10);
  set_intervals(4, 33, 200);
  pending_seen = 0;
  for (int i = 0; i < 30; i++) begin
    if (i == 10) tod_valid_now = 0;
    if (i == 20) tod_valid_now = 1;
    for (int l = 0; l < 6; l++) begin
      rd(a_lane(l, L_STATUS), v);
      if (v[5]) pending_seen++;
    end
    if (i % 6 == 5) begin
      for (int l = 0; l < 6; l++) begin
        check_lane_counters(l);
        check_tx_frames(l);
      end
    end
  end
  set_intervals(0, 32, 64);
  set_intervals(4, 64, 64);
  wait_cycles(600);
  // echo enable switched off and on again
  lc[1].dut_echo_enable = 0;
  lc[1].relax_until = cycle + 200;
  wr(a_lane(1, L_CONTROL), 32'h1);
  wait_cycles(500);
  lc[1].relax_until = cycle + 200;
  wr(a_lane(1, L_CONTROL), 32'h3);
  lc[1].dut_echo_enable = 1;
  wait_cycles(500);
  for (int l = 0; l < 6; l++) begin
    check_lane_counters(l);
    check_tx_frames(l);
    check_lane_stamp(l);
    if (lc[l].mon_frames < 50) fail($sformatf("lane %0d: only %0d frames checked", l, lc[l].mon_frames));
    if (l < 4 && lc[l].mon_replies < 10) fail($sformatf("lane %0d: only %0d replies sent", l, lc[l].mon_replies));
    if ((l == 2 || l == 3) && lc[l].mon_requests != 0) fail($sformatf("lane %0d: requests with echo disabled", l));
  end
  if (pending_seen == 0) fail("STATUS never showed a reply pending");

  // long frame intervals on every lane: the cards send frames without a request between a request and its reply,
  // and every reply must carry the turnaround from the request's own marker
  begin
    int replies [PORTS];
    for (int l = 0; l < PORTS; l++) begin
      if (l >= 6) begin
        lc[l].set_link((l * 7 + 3) % 10, 15 + 14 * l, ns_units(22.0 + 6.5 * l), 0.0, cycle + 4);
        lc[l].next_frame = lc[l].nsym + 2 * l;
      end
      lc[l].fi_sym = 32;
      lc[l].reply_on = 1;
    end
    for (int l = 6; l < PORTS; l++) enable_lane(l, l % 3 != 0);
    for (int l = 6; l < PORTS; l++) lc[l].tx_on = 1;
    for (int l = 0; l < PORTS; l++) set_intervals(l, 150 + 10 * l, 64);
    // requests only once the new lanes are aligned, since a marker right after the enable may or may not be taken
    for (int l = 0; l < PORTS; l++) lc[l].request_every = 3;
    for (int l = 0; l < PORTS; l++) replies[l] = lc[l].mon_replies;
    wait_cycles(2700);
    for (int l = 0; l < PORTS; l++) begin
      check_lane_counters(l);
      check_tx_frames(l);
      if (lc[l].mon_replies - replies[l] < 5)
        fail($sformatf("lane %0d: only %0d replies at FRAME_INTERVAL %0d", l, lc[l].mon_replies - replies[l],
                       150 + 10 * l));
    end
  end

  // the same long intervals: ToD near the end of a second, bad requests before a reply
  tx_tod_carry();
  tx_bad_requests();
endtask

// CLOCK GATING: DISABLED UNITS ON THE REGISTER BUS
// A disabled lane or channel still takes writes, clears and snapshots, adds nothing to another unit's read data, and
// comes back from its enable in the state the specification gives.
localparam int GATE_LANE = 3;
localparam int SWEEP_LANE = 6;
localparam int QUIET_LANE = 7;
localparam int GATE_FRAME_INTERVAL = 100;
localparam int GATE_ECHO_INTERVAL = 150;
localparam int TAKE_LAG = 24;          // model frame end to the channel's ACCEPTED, at most

logic [31:0] gate_kp1 = 32'h0000_3C5A;
logic [15:0] gate_snapshot_hi = 16'hFFFF;   // RX_STAMP_HI of the gate lane at its last low-word read
int          sweep_hist [2][-8:12];        // trials by kind (clear, disable) and cycles from the calibrated pop

// Just after the next core edge, once the bench's per-cycle work has run
task automatic next_edge();
  @(posedge core_clk);
  #0.1;
endtask

function automatic logic [7:0] sat8(input longint x);
  return x > 255 ? 8'hFF : x[7:0];
endfunction

// STATUS of a lane with no sample in its queue; the offset field is not judged while unaligned
function automatic logic [31:0] settled_status(input int l);
  return {26'h0, rx[l].requests.size() > 0, rx[l].aligned ? 4'(rx[l].offset) : 4'h0, rx[l].aligned};
endfunction

task automatic expect_settled_status(input int l, input string when);
  logic [31:0] v, x, mask;
  rd(a_lane(l, L_STATUS), v);
  x = settled_status(l);
  mask = x[0] ? 32'hFFFF_FFFF : 32'hFFFF_FFE1;
  if ((v & mask) !== (x & mask)) fail($sformatf("lane %0d STATUS %02h %s, model %02h", l, v, when, x));
endtask

// Lane counters while the model knows every event exactly. Idle symbols decoded while a disable was in flight are
// counted by the lane but not by the model, which stops at once: up to symbol_slack of them are allowed.
task automatic expect_counters_exact(input int l, input string when, input int symbol_slack = 0);
  logic [31:0] v, x;
  longint c0, c1;
  rd_t(a_lane(l, L_RX_ERRORS), v, c0, c1);
  if (rx[l].code_errors.lo_at(c0 - FRAME_LAG) != rx[l].code_errors.hi_at(c1) ||
      rx[l].crc_errors.lo_at(c0 - FRAME_LAG) != rx[l].crc_errors.hi_at(c1) ||
      rx[l].lost.lo_at(c0 - FRAME_LAG) != rx[l].lost.hi_at(c1))
    fail($sformatf("lane %0d: model error counts unsettled %s", l, when));
  x = {8'h00, sat8(rx[l].lost.hi_at(c1)), sat8(rx[l].crc_errors.hi_at(c1)), sat8(rx[l].code_errors.hi_at(c1))};
  if (v !== x) fail($sformatf("lane %0d RX_ERRORS %08h %s, model %08h", l, v, when, x));
  rd_t(a_lane(l, L_RX_SYMBOLS), v, c0, c1);
  if (rx[l].symbols.lo_at(c0 - FRAME_LAG) != rx[l].symbols.hi_at(c1))
    fail($sformatf("lane %0d: model symbol count unsettled %s", l, when));
  x = 32'(rx[l].symbols.hi_at(c1) & 64'hFFFF);
  if (16'(v - x) > symbol_slack || v[31:16] != 0)
    fail($sformatf("lane %0d RX_SYMBOLS %0d %s, model %0d and up to %0d more", l, v, when, x, symbol_slack));
  rd_t(a_lane(l, L_RX_GOOD), v, c0, c1);
  if (rx[l].good.lo_at(c0 - FRAME_LAG) != rx[l].good.hi_at(c1))
    fail($sformatf("lane %0d: model frame count unsettled %s", l, when));
  x = 32'(rx[l].good.hi_at(c1) & 64'hFFFF);
  if (v !== x) fail($sformatf("lane %0d RX_GOOD_FRAMES %0d %s, model %0d", l, v, when, x));
  rd_t(a_lane(l, L_TX_FRAMES), v, c0, c1);
  if (lc[l].txf.lo_at(c0 - 40) != lc[l].txf.hi_at(c1))
    fail($sformatf("lane %0d: transmitted frame count unsettled %s", l, when));
  x = 32'(lc[l].txf.hi_at(c1) & 64'hFFFF);
  if (v !== x) fail($sformatf("lane %0d TX_FRAMES %0d %s, model %0d", l, v, when, x));
endtask

// DELAY(p) of a window that holds fewer than 128 samples
function automatic logic [31:0] partial_delay(input int p);
  longint sum;
  sum = 0;
  foreach (rx[p].samples[i]) sum += longint'(rx[p].samples[i]);
  sum &= 64'h7F_FFFF_FFFF;
  return 32'(sum >> 8) - {{16{asym_value[p][15]}}, asym_value[p]};
endfunction

// Count, delay and valid flag of a port with no sample in flight
task automatic expect_window(input int p, input string when);
  logic [31:0] v;
  int n;
  n = rx[p].samples.size();
  if (rx[p].clear_maybe != 0 || n >= 128) begin
    fail($sformatf("port %0d: the model cannot give its window exactly %s", p, when));
    return;
  end
  rd(a_echo_count(p), v);
  if (v !== n) fail($sformatf("ECHO_COUNT(%0d) %0d %s, model %0d", p, v, when, n));
  rd(a_delay(p), v);
  if (v !== partial_delay(p)) fail($sformatf("DELAY(%0d) %08h %s, model %08h", p, v, when, partial_delay(p)));
  rd(A_ECHO_VALID, v);
  if (v[p]) fail($sformatf("ECHO_VALID(%0d) set %s with %0d samples", p, when, n));
endtask

task automatic disable_lane_timed(input int l, output longint c0, output longint c1);
  lc[l].tx_cut_c0 = cycle;
  lc[l].tx_cut_c1 = cycle + 64;
  rx[l].disable_lane(cycle, cycle + 64);
  wr_t(a_lane(l, L_CONTROL), 32'h0, c0, c1);
  lc[l].dut_enabled = 0;
  lc[l].tx_cut_c1 = c1 + 1;
  rx[l].disable_lane(c0, c1);
endtask

// Exact reads of other units and of an unmapped word
task automatic expect_other_units(input string after);
  expect_reg(A_ID, 32'h5354_0001, {"ID ", after});
  expect_reg(a_asym(9), {16'h0, asym_value[9]}, {"ASYM(9) ", after});
  expect_reg('h014, 32'h0, {"unmapped word ", after});
  expect_reg(a_lane(GATE_LANE, L_FRAME_INTERVAL), lc[GATE_LANE].dut_fi, {"lane FRAME_INTERVAL ", after});
  expect_reg(a_chan(1, C_KP), gate_kp1, {"channel 1 KP ", after});
endtask

// NO STALE READ DATA FROM A UNIT DISABLED AFTER IT ANSWERED
task automatic gating_read_data();
  asym_value[9] = 16'h1234;
  wr(a_asym(9), 32'hFFFF_1234);
  wr(a_chan(1, C_KP), gate_kp1);

  // channel 0 answers a read, then is disabled
  set_channel(0, 1, 3, 15);
  wr(a_chan(0, C_HOLDOVER), 32'hFFFF_FFFF);
  expect_reg(a_chan(0, C_HOLDOVER), 32'hFFFF_FFFF, "HOLDOVER_LIMIT of channel 0");
  wr(a_chan(0, C_CONTROL), 32'h0000_00F6);
  expect_other_units("after channel 0 was disabled");
  expect_reg(a_chan(0, C_CONTROL), 32'h0000_00F6, "CONTROL of the disabled channel 0");
  expect_reg(a_chan(0, C_HOLDOVER), 32'hFFFF_FFFF, "HOLDOVER_LIMIT of the disabled channel 0");
  expect_other_units("after a read of the disabled channel 0");
  wr(a_chan(0, C_HOLDOVER), 32'h0001_0000);

  // a lane answers a read, then is disabled
  lc[QUIET_LANE].link_up = 0;
  enable_lane(QUIET_LANE, 0);
  set_intervals(QUIET_LANE, 'h1FF, 'hFFFF);
  expect_reg(a_lane(QUIET_LANE, L_ECHO_INTERVAL), 32'h0000_FFFF, "ECHO_INTERVAL of lane 7");
  disable_lane(QUIET_LANE);
  expect_other_units("after lane 7 was disabled");
  expect_reg(a_lane(QUIET_LANE, L_FRAME_INTERVAL), 32'h0000_01FF, "FRAME_INTERVAL of the disabled lane 7");
  expect_other_units("after a read of the disabled lane 7");
endtask

// CONFIGURE AND CLEAR WHILE DISABLED
task automatic gating_configure();
  longint w0, w1, last, limit;
  longint markers [$];
  int spacing_faults;
  wait_cycles(300);
  lc[GATE_LANE].inject = 1;
  lc[GATE_LANE].inject_byte = 9;
  wait_cycles(120);
  check_lane_counters(GATE_LANE);
  check_tx_frames(GATE_LANE);
  if (rx[GATE_LANE].code_errors.lo == 0 || rx[GATE_LANE].good.lo == 0)
    fail("lane 3: the model counted no error or no frame before the clears");
  lc[GATE_LANE].tx_on = 0;
  wait_cycles(30);
  disable_lane(GATE_LANE);
  wait_cycles(20);

  wr(a_lane(GATE_LANE, L_FRAME_INTERVAL), GATE_FRAME_INTERVAL);
  wr(a_lane(GATE_LANE, L_ECHO_INTERVAL), GATE_ECHO_INTERVAL);
  lc[GATE_LANE].dut_fi = GATE_FRAME_INTERVAL;
  lc[GATE_LANE].dut_ei = GATE_ECHO_INTERVAL;
  wr_t(a_lane(GATE_LANE, L_RX_ERRORS), 32'hFFFF_FFFF, w0, w1);
  rx[GATE_LANE].code_errors.clear(w0, w1, cycle, FRAME_LAG);
  rx[GATE_LANE].crc_errors.clear(w0, w1, cycle, FRAME_LAG);
  rx[GATE_LANE].lost.clear(w0, w1, cycle, FRAME_LAG);
  wr_t(a_lane(GATE_LANE, L_RX_SYMBOLS), 32'h0, w0, w1);
  rx[GATE_LANE].symbols.clear(w0, w1, cycle, 4);
  wr_t(a_lane(GATE_LANE, L_RX_GOOD), 32'h0, w0, w1);
  rx[GATE_LANE].good.clear(w0, w1, cycle, FRAME_LAG);
  wr_t(a_lane(GATE_LANE, L_TX_FRAMES), 32'h0, w0, w1);
  lc[GATE_LANE].txf.clear(w0, w1, cycle, 40);
  expect_reg(a_lane(GATE_LANE, L_FRAME_INTERVAL), GATE_FRAME_INTERVAL, "FRAME_INTERVAL written while disabled");
  expect_reg(a_lane(GATE_LANE, L_ECHO_INTERVAL), GATE_ECHO_INTERVAL, "ECHO_INTERVAL written while disabled");
  expect_counters_exact(GATE_LANE, "after clears while disabled");
  expect_settled_status(GATE_LANE, "while disabled");

  // the intervals govern the first frames after the enable; the card starts again after the cycles in which markers
  // are ignored, so the model's counts stay exact
  enable_lane(GATE_LANE, 1);
  wait_cycles(12);
  lc[GATE_LANE].tx_on = 1;
  last = lc[GATE_LANE].mon_prev_marker;
  limit = cycle + 8 * GATE_FRAME_INTERVAL;
  while (markers.size() < 7 && cycle < limit) begin
    next_edge();
    if (lc[GATE_LANE].mon_prev_marker != last) begin
      last = lc[GATE_LANE].mon_prev_marker;
      markers.push_back(last);
    end
  end
  spacing_faults = 0;
  for (int i = 1; i < markers.size(); i++)
    if (markers[i] - markers[i - 1] != lc[GATE_LANE].fi_eff()) spacing_faults++;
  if (markers.size() < 7 || spacing_faults != 0)
    fail($sformatf("lane 3: %0d markers after the enable, %0d spaced otherwise than %0d cycles", markers.size(),
                   spacing_faults, lc[GATE_LANE].fi_eff()));
  check_lane_counters(GATE_LANE);
  check_tx_frames(GATE_LANE);
  check_lane_status(GATE_LANE);
  if (rx[GATE_LANE].good.lo < 4) fail("lane 3: the model counted fewer than four frames after the enable");
  $display("lane 3 enabled after configuration: %0d markers checked against FRAME_INTERVAL %0d", markers.size(),
           lc[GATE_LANE].fi_eff());
endtask

// DISABLE AND ENABLE WITH A STAMP AND A REPLY PENDING
task automatic gating_reenable();
  logic [31:0] lo, hi;
  longint m, asked, c0, c1;
  int frames, replies0;
  asym_value[GATE_LANE] = 16'h0040;
  wr(a_asym(GATE_LANE), asym_value[GATE_LANE]);
  lc[GATE_LANE].reply_on = 0;
  lc[GATE_LANE].request_every = 1;
  set_intervals(GATE_LANE, 2 * GATE_FRAME_INTERVAL, GATE_ECHO_INTERVAL);
  wait_cycles(300);
  check_lane_stamp(GATE_LANE);

  // the card's next frame after a transmitted marker is its last: a request, whose reply waits for the next frame
  m = lc[GATE_LANE].mon_prev_marker;
  while (lc[GATE_LANE].mon_prev_marker == m) next_edge();
  m = lc[GATE_LANE].mon_prev_marker;
  frames = lc[GATE_LANE].frames_sent;
  while (lc[GATE_LANE].frames_sent == frames) next_edge();
  lc[GATE_LANE].tx_on = 0;
  while (rx[GATE_LANE].requests.size() == 0 ||
         rx[GATE_LANE].requests[rx[GATE_LANE].requests.size() - 1].end_cycle < m) next_edge();
  wait_cycles(4);
  replies0 = lc[GATE_LANE].mon_replies;
  expect_settled_status(GATE_LANE, "with a reply owed");
  asked = cycle;
  disable_lane_timed(GATE_LANE, c0, c1);
  if (lc[GATE_LANE].mon_replies != replies0 || cycle >= m + lc[GATE_LANE].fi_eff() - 4)
    fail("lane 3: the owed reply could be sent before the disable; the case is not set up");
  wait_cycles(30);

  // after the enable, with the line quiet; the first frame sent is a request, since nothing is owed and none was
  // sent since the enable
  enable_lane(GATE_LANE, 1);
  wait_cycles(10);
  expect_settled_status(GATE_LANE, "after the enable");
  while (lc[GATE_LANE].mon_frames == 0) next_edge();
  if (lc[GATE_LANE].mon_requests != 1 || lc[GATE_LANE].mon_replies != 0)
    fail($sformatf("lane 3: the first frame after the enable is not a request (%0d requests, %0d replies)",
                   lc[GATE_LANE].mon_requests, lc[GATE_LANE].mon_replies));
  rd(a_lane(GATE_LANE, L_RX_STAMP_LO), lo);
  rd(a_lane(GATE_LANE, L_RX_STAMP_HI), hi);
  gate_snapshot_hi = hi[15:0];
  if ({hi, lo} !== {16'h0, rx[GATE_LANE].stamp.now_value[47:0]})
    fail($sformatf("lane 3 RX_STAMP %04h_%08h after the enable, model %012h", hi, lo, rx[GATE_LANE].stamp.now_value));
  expect_reg(a_lane(GATE_LANE, L_RX_CAPTURE), rx[GATE_LANE].capture.now_value[31:0],
             "lane 3 RX_CAPTURE after the enable");
  expect_counters_exact(GATE_LANE, "after the enable", int'(c1 - asked) + 4);
  expect_window(GATE_LANE, "after the enable");

  // traffic again: requests from the card are answered
  lc[GATE_LANE].request_every = 2;
  lc[GATE_LANE].reply_on = 1;
  lc[GATE_LANE].tx_on = 1;
  while (lc[GATE_LANE].mon_frames < 7) next_edge();
  if (lc[GATE_LANE].mon_replies == 0) fail("lane 3 sent no reply after the enable");
  check_lane_counters(GATE_LANE);
  check_tx_frames(GATE_LANE);
  check_lane_status(GATE_LANE);
endtask

// STAMP READ ON A DISABLED LANE ACROSS A CHANGE OF ITS HIGH WORD
task automatic gating_stamp();
  logic [31:0] lo, hi, cap;
  longint m;
  while (cycle < env.rst_edge + 8740 + 200) wait_cycles(50);
  while (rx[GATE_LANE].stamp.now_value[47:32] == gate_snapshot_hi) wait_cycles(20);
  lc[GATE_LANE].tx_on = 0;
  wait_cycles(30);
  while (rx[GATE_LANE].requests.size() != 0) next_edge();
  wait_cycles(30);
  disable_lane(GATE_LANE);
  wait_cycles(20);
  m = rx[GATE_LANE].stamp.now_value;
  rd(a_lane(GATE_LANE, L_RX_STAMP_LO), lo);
  rd(a_lane(GATE_LANE, L_RX_STAMP_HI), hi);
  rd(a_lane(GATE_LANE, L_RX_CAPTURE), cap);
  if ({hi, lo} !== {16'h0, m[47:0]})
    fail($sformatf("lane 3 RX_STAMP %04h_%08h read while disabled, model %012h (last snapshot high word %04h)", hi, lo,
                   m, gate_snapshot_hi));
  if (cap !== rx[GATE_LANE].capture.now_value[31:0])
    fail($sformatf("lane 3 RX_CAPTURE %08h read while disabled, model %08h", cap, rx[GATE_LANE].capture.now_value));
  $display("lane 3 stamp read while disabled: %04h_%08h, previous snapshot high word %04h", hi[15:0], lo,
           gate_snapshot_hi);
endtask

// CHANNEL CONFIGURED WHILE DISABLED
// The port sends a frame every 80 cycles, longer than the busy time, so every new tag is taken. The tag the port holds
// when the channel is enabled is only recorded, as after a select change. Reads and writes are placed clear of frame
// ends.
function automatic longint frames_taken(input int port, input longint from_cycle, input longint to_cycle);
  longint n, last_taken;
  n = 0;
  last_taken = -1000;
  foreach (rx[port].good_cycles[i]) begin
    longint g;
    g = rx[port].good_cycles[i];
    if (g <= from_cycle || g > to_cycle || !rx[port].good_frames[i].tod_valid) continue;
    if (g - last_taken >= 48) begin
      n++;
      last_taken = g;
    end
  end
  return n;
endfunction

task automatic wait_frame_end(input int port);
  longint n;
  n = rx[port].good.lo;
  while (rx[port].good.lo == n) next_edge();
endtask

task automatic expect_accepted(input int c, input int port, input bit enabled, input longint from_cycle,
                               input longint base, input string when);
  logic [31:0] v;
  longint c0, c1, lo, hi;
  wait_frame_end(port);
  wait_cycles(TAKE_LAG + 6);
  rd_t(a_chan(c, C_ACCEPTED), v, c0, c1);
  lo = base + (enabled ? frames_taken(port, from_cycle, c0 - TAKE_LAG) : 0);
  hi = base + (enabled ? frames_taken(port, from_cycle, c1) : 0);
  if (lo != hi) fail($sformatf("channel %0d: a frame of port %0d ended around the read %s", c, port, when));
  if (longint'(v) != hi) fail($sformatf("channel %0d ACCEPTED %0d %s, model %0d", c, v, when, hi));
endtask

task automatic gating_channel();
  logic [31:0] v;
  longint e0, e1, enabled_at, taken, frames;
  while (rx[DPLL_PORT].samples.size() < 130) wait_cycles(100);
  rd(A_ECHO_VALID, v);
  if (!v[DPLL_PORT]) fail($sformatf("ECHO_VALID %04h with port %0d's window full", v, DPLL_PORT));
  lc[DPLL_PORT].fi_sym = 80;
  wait_cycles(200);

  // running: the frame just ended is recorded, each later one taken
  wait_frame_end(DPLL_PORT);
  wr_t(a_chan(1, C_CONTROL), 32'h0000_0057, e0, e1);
  enabled_at = rx[DPLL_PORT].good_cycles[rx[DPLL_PORT].good_cycles.size() - 1];
  for (int i = 0; i < 2; i++) expect_accepted(1, DPLL_PORT, 1, enabled_at, 0, "while enabled");
  rd(a_chan(1, C_STATUS), v);
  if (v[1:0] !== 2'b01) fail($sformatf("channel 1 STATUS %02h on a qualified port", v));

  // disabled between two frames: it takes none
  wait_frame_end(DPLL_PORT);
  wait_cycles(TAKE_LAG + 6);
  wr_t(a_chan(1, C_CONTROL), 32'h0000_0056, e0, e1);
  taken = frames_taken(DPLL_PORT, enabled_at, e0);
  frames = rx[DPLL_PORT].good.lo;
  for (int i = 0; i < 2; i++) expect_accepted(1, DPLL_PORT, 0, e0, taken, "while disabled");

  // loop registers and counters written while disabled, the enable last
  wr(a_chan(1, C_KP), 32'hA5A5_2000);
  wr(a_chan(1, C_KI), 32'h5A5A_0800);
  wr(a_chan(1, C_HOLDOVER), 32'h0002_4680);
  wr(a_chan(1, C_ACCEPTED), 32'hFFFF_FFFF);
  wr(a_chan(1, C_JUMPS), 32'h0);
  wr(a_chan(1, C_CONTROL), 32'h0000_0054);
  expect_reg(a_chan(1, C_KP), 32'h0000_2000, "channel 1 KP written while disabled");
  expect_reg(a_chan(1, C_KI), 32'h0000_0800, "channel 1 KI written while disabled");
  expect_reg(a_chan(1, C_HOLDOVER), 32'h0002_4680, "channel 1 HOLDOVER_LIMIT written while disabled");
  expect_reg(a_chan(1, C_ACCEPTED), 32'h0, "channel 1 ACCEPTED cleared while disabled");
  expect_reg(a_chan(1, C_JUMPS), 32'h0, "channel 1 JUMPS cleared while disabled");
  expect_reg(a_chan(1, C_CONTROL), 32'h0000_0054, "channel 1 CONTROL written while disabled");

  // enabled 15 frames after the disable: the first new tag is the one last seen before the disable
  while (rx[DPLL_PORT].good.lo < frames + 15) wait_frame_end(DPLL_PORT);
  if (rx[DPLL_PORT].good.lo != frames + 15) fail("channel 1: the enable missed the 15th frame of the port");
  enabled_at = rx[DPLL_PORT].good_cycles[rx[DPLL_PORT].good_cycles.size() - 1];
  wr_t(a_chan(1, C_CONTROL), 32'h0000_0055, e0, e1);
  if (rx[DPLL_PORT].good.lo != frames + 15)
    fail("channel 1: a frame ended while the enable was in flight; the case is not set up");
  expect_reg(a_chan(1, C_CONTROL), 32'h0000_0055, "channel 1 CONTROL after the enable");
  for (int i = 0; i < 4; i++) expect_accepted(1, DPLL_PORT, 1, enabled_at, 0, "after configuration while disabled");
  expect_reg(a_chan(1, C_KP), 32'h0000_2000, "channel 1 KP after the enable");
  rd(a_chan(1, C_STATUS), v);
  if (v[1:0] !== 2'b01) fail($sformatf("channel 1 STATUS %02h after the enable", v));
  lc[DPLL_PORT].fi_sym = 32;
endtask

// ECHO_CLEAR AND LANE DISABLE AROUND THE SLOT OF ONE STEERED SAMPLE
// The card answers only when steered, so each trial has one sample in flight and the window is compared exactly.
// The slot phase is not specified, so it is measured: the pop is the least delay after the sample is formed at which
// a STATUS read finds the lane's queue empty. A write of the lane's CONTROL reaches the lane at the same delay, so
// clears from 5 cycles before the pop to 9 after land from before the fetch to after the write-back. Card frames are
// 32 cycles apart and slots 64, so samples form at two phases; the first whose pop leaves room for the sweep is used.
// A second round with hclk moved by 2.5 ns reaches the core cycles that the first cannot.
task automatic steer_reply(input int l, input int parity, output longint formed_cycle);
  int sent, tries;
  longint formed, limit;
  formed_cycle = -1;
  tries = 0;
  forever begin
    if (parity >= 0) while (lc[l].frames_sent % 2 != parity) next_edge();
    sent = lc[l].frames_sent;
    formed = rx[l].formed.lo;
    lc[l].reply_on = 1;
    while (lc[l].frames_sent == sent) next_edge();
    lc[l].reply_on = 0;
    if (lc[l].cur[0][1:0] == 2'd2) break;
    tries++;
    if (tries > 12) begin
      fail($sformatf("lane %0d: the card had no request to answer in 12 frames", l));
      return;
    end
  end
  limit = cycle + 120;
  while (rx[l].formed.lo == formed && cycle < limit) next_edge();
  if (rx[l].formed.lo != formed + 1) begin
    fail($sformatf("lane %0d: the steered reply formed %0d samples", l, rx[l].formed.lo - formed));
    return;
  end
  formed_cycle = rx[l].sample_cycles[rx[l].sample_cycles.size() - 1];
endtask

task automatic probe_queue(input int l, input int parity, input int delay, output int reached, output bit queued);
  logic [31:0] v;
  longint f, c0, c1;
  steer_reply(l, parity, f);
  while (cycle < f + delay) next_edge();
  rd_t(a_lane(l, L_STATUS), v, c0, c1);
  reached = int'(c0 - f);
  queued = v[7:6] != 0;
  if (v[7:6] > 1) fail($sformatf("lane %0d STATUS %02h holds %0d samples, one was steered", l, v, v[7:6]));
endtask

task automatic find_pop(input int l, input int parity, output int pop);
  int low, high, reached;
  bit queued;
  pop = -1;
  probe_queue(l, parity, 8, reached, queued);
  if (!queued) return;
  low = reached;
  probe_queue(l, parity, 100, reached, queued);
  if (queued) begin
    fail($sformatf("lane %0d: a sample still queued %0d cycles after it was formed", l, reached));
    return;
  end
  high = reached;
  for (int i = 0; i < 10 && high - low > 1; i++) begin
    probe_queue(l, parity, (low + high) / 2 + (i % 2), reached, queued);
    if (queued && reached > low) low = reached;
    if (!queued && reached < high) high = reached;
  end
  pop = high;
  $display("lane %0d: card frame parity %0d, queue empty from %0d cycles after the sample (last queued at %0d)", l,
           parity, high, low);
endtask

task automatic sweep_trial(input int l, input int parity, input int delay, input bit disable_it, input int pop);
  logic [31:0] v;
  longint f, f2, c0, c1;
  string action;
  action = disable_it ? "disable" : "clear";
  steer_reply(l, parity, f);
  while (cycle < f + delay) next_edge();
  if (disable_it) disable_lane_timed(l, c0, c1);
  else begin
    wr_t(a_lane(l, L_CONTROL), 32'h7, c0, c1);
    rx[l].window_clear_between(c0, c1);
  end
  if (c0 - f - pop >= -8 && c0 - f - pop <= 12) sweep_hist[disable_it][int'(c0 - f) - pop]++;
  if (rx[l].clear_maybe != 0 || rx[l].samples.size() != 0)
    fail($sformatf("lane %0d: the steered sample formed %0d cycles before the clear is not surely discarded", l,
                   c0 - f));
  rd(a_echo_count(l), v);
  if (v !== rx[l].samples.size())
    fail($sformatf("ECHO_COUNT(%0d) %0d after a %s %0d cycles from the pop, model %0d", l, v, action,
                   int'(c0 - f) - pop, rx[l].samples.size()));
  if (disable_it) begin
    expect_settled_status(l, "after a disable in the sweep");
    enable_lane(l, 1);
    wait_cycles(40);
  end

  // the window refills from the next sample
  steer_reply(l, parity, f2);
  while (cycle < f2 + pop + 24) next_edge();
  expect_window(l, $sformatf("refilled after a %s %0d cycles from the pop", action, int'(c0 - f) - pop));
endtask

task automatic gating_clear_sweep();
  longint c0, c1;
  int parity, pop;
  asym_value[SWEEP_LANE] = 16'hFF38;
  wr(a_asym(SWEEP_LANE), asym_value[SWEEP_LANE]);
  for (int round = 0; round < 2; round++) begin
    if (round == 1) begin
      hclk_shift = 2.5;
      repeat (4) @(posedge hclk);
    end
    wr_t(a_lane(SWEEP_LANE, L_CONTROL), 32'h7, c0, c1);
    rx[SWEEP_LANE].window_clear_between(c0, c1);
    wait_cycles(100);
    expect_window(SWEEP_LANE, "after a clear with no sample in flight");
    parity = 0;
    find_pop(SWEEP_LANE, 0, pop);
    if (pop < 16) begin
      parity = 1;
      find_pop(SWEEP_LANE, 1, pop);
    end
    if (pop < 16) begin
      fail($sformatf("lane %0d: no card frame phase leaves 16 cycles before the queue empties", SWEEP_LANE));
      continue;
    end
    wait_cycles(pop + 24);
    expect_window(SWEEP_LANE, "after the probes");
    for (int delay = pop - 5; delay <= pop + 9; delay++) begin
      sweep_trial(SWEEP_LANE, parity, delay, 0, pop);
      sweep_trial(SWEEP_LANE, parity, delay, 1, pop);
    end
  end
  hclk_shift = 27.5;
  for (int kind = 0; kind < 2; kind++) begin
    string s, name;
    name = kind ? "disable" : "clear";
    s = "";
    for (int k = -8; k <= 12; k++)
      if (sweep_hist[kind][k] != 0) s = {s, $sformatf(" %0d:%0d", k, sweep_hist[kind][k])};
    $display("%s sweep, trials by cycles from the pop:%s", name, s);
  end
endtask

task automatic test_gating();
  lc[GATE_LANE].set_link(4, 90, ns_units(45.0), 0.0, cycle + 4);
  lc[DPLL_PORT].set_link(7, 140, ns_units(38.0), 0.0, cycle + 4);
  lc[SWEEP_LANE].set_link(2, 60, ns_units(52.5), 0.0, cycle + 4);
  foreach (lc[l]) if (l == GATE_LANE || l == DPLL_PORT || l == SWEEP_LANE) begin
    lc[l].fi_sym = 32;
    lc[l].reply_on = l != SWEEP_LANE;
    lc[l].next_frame = lc[l].nsym + 2 * l;
    drops_zero[l] = 1;
  end
  enable_lane(GATE_LANE, 1);
  enable_lane(DPLL_PORT, 1);
  enable_lane(SWEEP_LANE, 1);
  lc[GATE_LANE].tx_on = 1;
  lc[DPLL_PORT].tx_on = 1;
  lc[SWEEP_LANE].tx_on = 1;

  gating_read_data();
  gating_configure();
  gating_reenable();
  gating_clear_sweep();
  gating_stamp();
  gating_channel();
  check_lane_counters(DPLL_PORT);
  check_lane_counters(SWEEP_LANE);
  check_local_time();
endtask

// EVERY PORT: FRAME RECORDS, COUNTER CLEARS, MARKER TIME-OUT
// Phase error of a monitor channel's last frame, for any delay the port published around it. The channel's KP, KI and
// FREQ are 0, so its time advances by exactly 7.5 ns a cycle and the frame's phase error is predicted to the unit.
task automatic check_monitor_phase_error(input int c, input int port, input logic [31:0] pe, input logic [31:0] d0,
                                         input logic [31:0] d1);
  longint dly_lo, dly_hi, best;
  bit hit;
  dly_lo = longint'(signed'(d0));
  dly_hi = longint'(signed'(d1));
  if (dly_lo > dly_hi) begin
    longint t;
    t = dly_lo;
    dly_lo = dly_hi;
    dly_hi = t;
  end
  hit = 0;
  best = 64'h7FFF_FFFF_FFFF;
  for (int i = rx[port].good_frames.size() - 1; i >= 0; i--) begin
    longint n, am, e, d;
    if (rx[port].good_cycles[i] >= cycle) continue;
    n = rx[port].good_cycles[i] + 4;
    am = (rx[port].good_stamps[i] + longint'(tbus_hist[(n + 2) & 255]) - env.lt(n)) & MASK48;
    for (longint dly = dly_lo - 1; dly <= dly_hi + 1; dly++) begin
      longint r;
      r = ({16'h0, tod_linear(rx[port].good_frames[i].seconds, rx[port].good_frames[i].nanoseconds), 16'h0} +
           (dly <<< 8)) & MASK48;
      e = sext48((r + 2 * TIME_STEP - am) & MASK48);
      if (e > 64'sh7FFF_FFFF) e = 64'sh7FFF_FFFF;
      if (e < -64'sh8000_0000) e = -64'sh8000_0000;
      d = e - longint'(signed'(pe));
      if (d < 0) d = -d;
      if (d < best) best = d;
      if (d == 0) hit = 1;
    end
  end
  if (!hit)
    fail($sformatf("channel %0d PHASE_ERROR %0d units on port %0d, no recent frame predicts it exactly (closest %0d off)",
                   c, signed'(pe), port, best));
  if (pe == 32'h7FFF_FFFF || pe == 32'h8000_0000)
    fail($sformatf("channel %0d PHASE_ERROR on port %0d saturated, the sweep judges nothing", c, port));
  phase_errors_checked++;
endtask

// RX_STAMP ACROSS THE CHANGE OF ITS HIGH WORD
// Every lane's low word is read before the markers' pin times reach 2^32 units, and its high word after the change,
// with reads of the lane's STATUS and RX_CAPTURE and of the previous lane's low word in between. A second read of the
// low word then takes the new high word.
bit stamp_crossing_done = 0;

function automatic longint stamp_of_low_word(input int l, input logic [31:0] lo);
  stamp_of_low_word = -1;
  foreach (rx[l].markers[i]) if (rx[l].markers[i].m[31:0] == lo) stamp_of_low_word = rx[l].markers[i].m;
endfunction

task automatic check_stamp_crossing();
  logic [31:0] lo [PORTS];
  logic [31:0] hi, x;
  longint edge_cycle, limit, m;
  bit changed;
  stamp_crossing_done = 1;
  edge_cycle = env.rst_edge + 1 + 8739;     // first cycle with LT[47:32] = 1
  while (cycle < edge_cycle - 380) @(posedge core_clk);

  // low words before the change
  for (int l = 0; l < PORTS; l++) begin
    rd(a_lane(l, L_RX_STAMP_LO), lo[l]);
    if (rx[l].stamp.now_value[47:32] != 0)
      fail($sformatf("lane %0d: the stamp's high word changed before its low word was read; the case is not set up",
                     l));
  end

  // every lane's stamp has the new high word
  limit = cycle + 300;
  do begin
    next_edge();
    changed = 1;
    for (int l = 0; l < PORTS; l++) if (rx[l].stamp.now_value[47:32] == 0) changed = 0;
  end while (!changed && cycle < limit);
  if (!changed) fail("some lane had no marker with the new high word within 300 cycles");
  wait_cycles(8);

  // high words after reads of the same lane's other registers
  for (int l = 0; l < PORTS; l++) begin
    rd(a_lane(l, L_STATUS), x);
    rd(a_lane(l, L_RX_CAPTURE), x);
    if (l > 0) rd(a_lane(l - 1, L_RX_STAMP_LO), x);
    rd(a_lane(l, L_RX_STAMP_HI), hi);
    m = stamp_of_low_word(l, lo[l]);
    if (m < 0 || {hi, lo[l]} !== {16'h0, m[47:0]})
      fail($sformatf("lane %0d RX_STAMP %04h_%08h, low word read before the high word changed, model %012h", l, hi,
                     lo[l], m));

    // a second low word read replaces the snapshot
    rd(a_lane(l, L_RX_STAMP_LO), lo[l]);
    rd(a_lane(l, L_RX_STAMP_HI), hi);
    m = stamp_of_low_word(l, lo[l]);
    if (m < 0 || m[47:32] == 0 || {hi, lo[l]} !== {16'h0, m[47:0]})
      fail($sformatf("lane %0d RX_STAMP %04h_%08h, low word read again after the change, model %012h", l, hi, lo[l],
                     m));
  end
endtask

// BAD FRAMES IN A ROW ON EVERY LANE
// Each lane's next count frames are bad, with the fault kinds taken in turn. The task returns once every lane has
// started its last bad frame, which ends about 30 cycles later.
task automatic bad_frame_run(input int count, input int kinds [$]);
  int started [PORTS];
  bit pending;
  foreach (started[l]) started[l] = 0;
  do begin
    pending = 0;
    for (int l = 0; l < PORTS; l++) begin
      if (lc[l].inject == 0 && started[l] < count) begin
        lc[l].inject = kinds[(started[l] + l) % kinds.size()];
        lc[l].inject_byte = (3 + 5 * started[l] + l) % FRAME_BYTES;
        started[l]++;
      end
      if (lc[l].inject != 0 || started[l] < count) pending = 1;
    end
    if (pending) @(posedge core_clk);
  end while (pending);
endtask

task automatic test_ports();
  logic [31:0] v, pe, d0, d1, a0, a1;
  longint fill_start, w0, w1;
  int tries;
  longint lost_before [PORTS];
  longint code_before [PORTS];

  for (int l = 0; l < PORTS; l++) drops_zero[l] = 1;
  start_links(1, 1);
  fill_start = cycle;
  while (cycle < fill_start + 128 * 64 + 900) begin
    if (!stamp_crossing_done && cycle > env.rst_edge + 8739 - 800) check_stamp_crossing();
    check_lane_stamp(cycle % PORTS);
    wait_cycles(300);
  end
  rd(A_ECHO_VALID, v);
  if (v !== 32'h0000_FFFF) fail($sformatf("ECHO_VALID %08h, expected 0000ffff", v));

  // a channel steps onto port 0, then monitors every port in turn; KP and KI are 0, so it runs at 7.5 ns a cycle
  set_channel(0, 1, 1, 0);
  tries = 0;
  do begin
    wait_cycles(40);
    rd(a_chan(0, C_ACCEPTED), a0);
    tries++;
  end while (a0 < 2 && tries < 40);
  expect_reg(a_chan(0, C_JUMPS), 1, "JUMPS after the first frames of port 0");
  for (int p = 0; p < PORTS; p++) begin
    set_channel(0, 1, 3, p);
    // past the busy time of the old port's frame; the new port's first frame is only recorded
    wait_cycles(60);
    rd(a_delay(p), d0);
    rd(a_chan(0, C_ACCEPTED), a0);
    tries = 0;
    do begin
      rd(a_chan(0, C_ACCEPTED), a1);
      tries++;
    end while (a1 == a0 && tries < 20);
    if (a1 == a0) fail($sformatf("monitor channel took no frame of port %0d", p));
    wait_cycles(8);
    rd(a_chan(0, C_PHASE_ERROR), pe);
    rd(a_delay(p), d1);
    check_monitor_phase_error(0, p, pe, d0, d1);
  end
  expect_reg(a_chan(0, C_JUMPS), 1, "JUMPS of the monitor channel");

  // faults on every lane, then every lane's counters cleared while it counts
  for (int l = 0; l < PORTS; l++) begin
    lc[l].inject = l % 2 ? 2 : 1;
    lc[l].inject_byte = 2 + l;
  end
  wait_cycles(150);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_counters(l);
    if (rx[l].code_errors.lo + rx[l].crc_errors.lo == 0) fail($sformatf("lane %0d: the model saw no fault", l));
  end
  for (int l = 0; l < PORTS; l++) begin
    wr_t(a_lane(l, L_RX_ERRORS), 32'hFFFF_FFFF, w0, w1);
    rx[l].code_errors.clear(w0, w1, cycle, FRAME_LAG);
    rx[l].crc_errors.clear(w0, w1, cycle, FRAME_LAG);
    rx[l].lost.clear(w0, w1, cycle, FRAME_LAG);
    wr_t(a_lane(l, L_RX_SYMBOLS), 0, w0, w1);
    rx[l].symbols.clear(w0, w1, cycle, 4);
    wr_t(a_lane(l, L_RX_GOOD), 0, w0, w1);
    rx[l].good.clear(w0, w1, cycle, FRAME_LAG);
    wr_t(a_lane(l, L_TX_FRAMES), 0, w0, w1);
    lc[l].txf.clear(w0, w1, cycle, 40);
  end
  wait_cycles(40);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_counters(l);
    check_tx_frames(l);
    rd(a_lane(l, L_RX_ERRORS), v);
    if (v != 0) fail($sformatf("lane %0d RX_ERRORS %08h after its clear", l, v));
  end

  // Writes with bit 2 set to the lane's other registers leave its window alone, since only CONTROL has ECHO_CLEAR.
  // Both intervals are written below their minimums, so the lanes keep sending as before. CONTROL is written again
  // with ENABLE and ECHO_ENABLE set and ECHO_CLEAR clear, which leaves the window alone too.
  for (int l = 0; l < PORTS; l++) begin
    set_intervals(l, 4, 60);
    wr(a_lane(l, L_STATUS), 32'hFFFF_FFFF);
    wr(a_lane(l, L_CONTROL), 32'h3);
  end
  rd(A_ECHO_VALID, v);
  if (v !== 32'h0000_FFFF)
    fail($sformatf("ECHO_VALID %08h after writes with bit 2 set and CONTROL writes without it, expected 0000ffff", v));
  for (int l = 0; l < PORTS; l++) begin
    check_echo_counts(l);
    check_delay(l, 1);
    expect_reg(a_lane(l, L_FRAME_INTERVAL), 4, "FRAME_INTERVAL written below 32");
    expect_reg(a_lane(l, L_ECHO_INTERVAL), 60, "ECHO_INTERVAL written below 64");
    check_lane_status(l);
  end

  // a 6b block of the wrong disparity is a code error on every lane
  for (int l = 0; l < PORTS; l++) begin
    code_before[l] = rx[l].code_errors.lo;
    lc[l].inject = 5;
    lc[l].inject_byte = (1 + 3 * l) % FRAME_BYTES;
  end
  wait_cycles(150);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_counters(l);
    if (rx[l].code_errors.lo != code_before[l] + 1) fail($sformatf("lane %0d: the model saw no bad 6b block", l));
  end

  // three bad frames in a row keep alignment, and a good one ends the run. The code errors are bad 6b blocks, since
  // the other invalid symbol can form a marker with its neighbours and so add a bad frame to the run.
  for (int l = 0; l < PORTS; l++) lost_before[l] = rx[l].lost.lo;
  bad_frame_run(3, '{2, 5});
  wait_cycles(100);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_counters(l);
    check_lane_status(l);
    if (rx[l].lost.lo != lost_before[l]) fail($sformatf("lane %0d: the model lost alignment after three bad frames", l));
  end

  // four lose it, and each window restarts empty
  bad_frame_run(4, '{5, 2});
  // From here every reply's turnaround is short by 2^28 units (about 1 ms), so each new sample has bit 28 set. The
  // loss empties the windows first, so no full window sees the step.
  for (int l = 0; l < PORTS; l++) lc[l].turnaround_short = 32'h1000_0000;
  wait_cycles(60);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_counters(l);
    if (rx[l].lost.lo != lost_before[l] + 1) fail($sformatf("lane %0d: the model kept alignment after four bad frames",
                                                            l));
  end

  // the windows refill from samples with bit 28 set
  wait_cycles(400);
  for (int p = 0; p < PORTS; p++) begin
    int long_samples;
    long_samples = 0;
    foreach (rx[p].samples[i]) long_samples += rx[p].samples[i][28];
    if (long_samples == 0) fail($sformatf("port %0d: no sample with bit 28 set in the model's window", p));
    check_echo_counts(p);
    check_delay(p, 0);
    check_lane_status(p);
  end
  for (int l = 0; l < PORTS; l++) lc[l].turnaround_short = 0;

  // every lane silent at once: each loses alignment 4096 cycles after its last marker, and its window with it
  for (int l = 0; l < PORTS; l++) begin
    lc[l].tx_on = 0;
    lost_before[l] = rx[l].lost.lo;
  end
  wait_cycles(4096 + 300);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_status(l);
    check_lane_counters(l);
    if (rx[l].lost.lo != lost_before[l] + 1) fail($sformatf("lane %0d: the model did not lose alignment", l));
  end
  rd(A_ECHO_VALID, v);
  if (v != 0) fail($sformatf("ECHO_VALID %08h after every lane lost alignment", v));
  for (int p = 0; p < PORTS; p++) expect_reg(a_echo_count(p), 0, "ECHO_COUNT after the lane lost alignment");
  rd(a_chan(0, C_STATUS), v);
  if (v[0]) fail("monitor channel qualified on a lane that lost alignment");
  for (int l = 0; l < PORTS; l++) lc[l].tx_on = 1;
  wait_cycles(300);
  for (int l = 0; l < PORTS; l++) begin
    check_lane_status(l);
    check_lane_stamp(l);
    check_lane_counters(l);
  end
  $display("%0d phase errors checked", phase_errors_checked);
endtask

// KP AND KI WRITTEN WHILE A FRAME IS FILTERED
// Channel 0 steers on DPLL_PORT at 0 ppm and is on the time bus, so every step of tbus_freq ends one frame's sequence.
// A frame's correction is read from the steps of tbus_time, its frequency step from tbus_freq and its phase error
// from PHASE_ERROR. Both must come from one whole value of each gain, the value before a write or the one after it.
localparam int     GAIN_CHANNEL = 0;
localparam longint GAIN_TOD_NS = 64;
localparam int     FREQ_LAG = 25;             // take to the step of tbus_freq at the pins
localparam real    REQUEST_NS = 20.0;         // address phase to the bridge's request
localparam int     WRITE_LAG = 4;             // first core edge after the request to the edge that loads the register
localparam int     GAIN_MARGIN = 2;           // landing cycles swept before the take
localparam real    GAIN_SHIFT_NS = 3.75;      // hclk moved between the two rounds of a sweep

typedef struct {
  longint      step_cycle;                    // pin cycle in which tbus_freq steps
  logic [31:0] freq_before;
  logic [31:0] freq_after;
  bit          error_read;
  logic [31:0] error;
  int          landing;                       // cycles from the take to the trial's write or stop, if any
  bit          trial;
} gain_frame_t;

typedef struct {
  int          offset;                        // C_KP or C_KI
  logic [15:0] new_value;
  longint      first;                         // core cycles at the ends of the transfer
  longint      last;
} gain_write_t;

gain_frame_t gain_frames [$];
gain_write_t gain_writes [$];
longint      gain_steps [longint];            // tbus_time step beyond 7.5 ns, by pin cycle
logic [31:0] gain_freqs [longint];
longint      gain_next = -1;
logic [15:0] kp_value = 0;
logic [15:0] ki_value = 0;
int          gain_frames_checked = 0;
int          gain_mix_visible = 0;

function automatic real edge_ns(input longint n);
  return (real'(n) - 0.5) * period_ns;
endfunction

// RECORDING
// Every wait of the test goes through this, so that each pin cycle is recorded and the card's ToD moves in time for
// the next frame.
task automatic gain_cycle();
  @(posedge core_clk);
  while (gain_next >= 0 && gain_next <= cycle - 2) begin
    longint n;
    n = gain_next;
    gain_freqs[n] = tbus_freq_hist[n & 255];
    gain_steps[n] = sext48((longint'(tbus_hist[n & 255]) - longint'(tbus_hist[(n - 1) & 255])) & MASK48) - TIME_STEP;
    if (gain_freqs.exists(n - 1) && gain_freqs[n] !== gain_freqs[n - 1]) begin
      gain_frame_t f;
      f.step_cycle = n;
      f.freq_before = gain_freqs[n - 1];
      f.freq_after = gain_freqs[n];
      f.error_read = 0;
      f.error = 0;
      f.landing = 0;
      f.trial = 0;
      gain_frames.push_back(f);
      move_card_tod(n);
    end
    gain_next++;
  end
endtask

// At each step the card's ToD is moved so that the next frame's phase error is about GAIN_TOD_NS with the other sign,
// whatever the gains. Without this a gain near 0 would leave every second error near 0, where no mix of two gains
// shows. The error comes from the step and KI, and the correction of the frame, which has run for some cycles by
// then, from the steps of tbus_time just before.
function automatic void move_card_tod(input longint n);
  longint error, rest, target, k;
  real sum;
  int count;
  error = ki_value == 0 ? 0 : longint'(signed'(gain_freqs[n] - gain_freqs[n - 1])) * 256 / longint'(ki_value);
  sum = 0.0;
  count = 0;
  k = n;
  while (count < 5 && gain_steps.exists(k)) begin
    if (gain_steps[k] != -TIME_STEP) begin
      sum += real'(gain_steps[k]);
      count++;
    end
    k--;
  end
  if (count > 0) rest = error - 32 * longint'($floor(sum / real'(count) + 0.5));
  else rest = error;
  target = (error > 0 ? -GAIN_TOD_NS : GAIN_TOD_NS) * 65536;
  lc[DPLL_PORT].ns0 += 32'(longint'($floor(real'(target - rest) / 65536.0 + 0.5)));
endfunction

task automatic gain_cycles(input int n);
  repeat (n) gain_cycle();
endtask

task automatic gain_access(input bit write, input int offset, input logic [31:0] data, output ahb_result_t r);
  int id;
  id = u_ahb.post(1, 2'b10, 12'(a_chan(GAIN_CHANNEL, offset)), write, 3'b010, data);
  while (!u_ahb.results[id].done) gain_cycle();
  u_ahb.wait_done(id, r);
  if (r.error || r.aborted) fail($sformatf("AHB: access of channel %0d offset 0x%02h failed", GAIN_CHANNEL, offset));
endtask

task automatic gain_write(input int offset, input logic [15:0] value);
  ahb_result_t r;
  gain_write_t w;
  w.offset = offset;
  w.new_value = value;
  gain_access(1, offset, {16'h0, value}, r);
  w.first = r.start_cycle;
  w.last = r.end_cycle;
  gain_writes.push_back(w);
  if (offset == C_KP) kp_value = value;
  else ki_value = value;
endtask

// Waits for frame index n, the n-th step of tbus_freq recorded
task automatic gain_frame(input int n, output bit seen);
  longint limit;
  limit = cycle + 600;
  while (gain_frames.size() <= n && cycle < limit) gain_cycle();
  seen = gain_frames.size() > n;
  if (!seen) fail($sformatf("channel %0d: tbus_freq did not step in 600 cycles", GAIN_CHANNEL));
endtask

// PHASE_ERROR of frame n, read before the next take can load it
task automatic gain_read_error(input int n);
  ahb_result_t r;
  gain_access(0, C_PHASE_ERROR, 0, r);
  if (r.end_cycle > gain_frames[n].step_cycle - FREQ_LAG + 60)
    fail($sformatf("PHASE_ERROR of the frame that stepped tbus_freq in cycle %0d read too late",
                   gain_frames[n].step_cycle));
  else begin
    gain_frames[n].error_read = 1;
    gain_frames[n].error = r.rdata;
  end
endtask

// Waits until a transfer posted now has its address phase at the first hclk edge from lead_ns after edge E(take)
task automatic gain_wait_edge(input longint take, input real lead_ns);
  real target;
  target = edge_ns(take) + lead_ns;
  while ($realtime < target - 20.0) gain_cycle();
  @(negedge hclk);
  while ($realtime + 5.0 < target) @(negedge hclk);
endtask

// Cycle from which a write whose address phase began at address_ns holds in the register, counted from the take
function automatic int gain_landing(input real address_ns, input longint take);
  return int'($ceil((address_ns + REQUEST_NS - edge_ns(take)) / period_ns)) + WRITE_LAG;
endfunction

// Lead of the address phase over the take for a write that holds from about cycle landing - 1
function automatic real gain_lead(input int landing);
  return real'(landing - WRITE_LAG - 1) * period_ns - REQUEST_NS;
endfunction

// Take of the frame after frame n. Frames are taken 64 cycles apart, but with three channels a channel's turn comes
// every third cycle, and the spacing repeats every third frame.
function automatic longint gain_next_take(input int n);
  longint spacing;
  spacing = 64;
  if (n >= 3) spacing = gain_take(n - 2) - gain_take(n - 3);
  if (spacing < 60 || spacing > 68) spacing = 64;
  return gain_take(n) + spacing;
endfunction

// ONE TRIAL
// The write goes to the frame after the next step of tbus_freq, then PHASE_ERROR is read. A frame whose frequency step
// came out as zero would leave no step of tbus_freq, so the step must follow the take that was aimed at.
task automatic gain_trial(input int offset, input logic [15:0] value, input real lead_ns);
  int n;
  bit seen;
  longint aim, take;
  real address_ns;
  n = gain_frames.size();
  gain_frame(n, seen);
  if (!seen) return;
  aim = gain_next_take(n);
  gain_wait_edge(aim, lead_ns);
  address_ns = $realtime + 5.0;
  gain_write(offset, value);
  gain_frame(n + 1, seen);
  if (!seen) return;
  take = gain_take(n + 1);
  if (take > aim + 8) begin
    fail($sformatf("no step of tbus_freq for the frame taken about cycle %0d, the next in cycle %0d", aim,
                   gain_frames[n + 1].step_cycle));
    return;
  end
  gain_frames[n + 1].trial = 1;
  gain_frames[n + 1].landing = gain_landing(address_ns, take);
  gain_read_error(n + 1);
endtask

// STOP TRIAL
// CONTROL.ENABLE cleared while the frame is filtered, KP and KI written while the channel stands, then set again.
// The stop is found on the pins as the first cycle in which tbus_time stands, and counted in running cycles back from
// the step of tbus_freq.
task automatic gain_stop_trial(input real lead_ns);
  int n, running;
  bit seen;
  longint k;
  ahb_result_t r;
  n = gain_frames.size();
  gain_frame(n, seen);
  if (!seen) return;
  gain_wait_edge(gain_next_take(n), lead_ns);
  gain_access(1, C_CONTROL, {24'h0, 4'(DPLL_PORT), 1'b0, 2'd1, 1'b0}, r);
  gain_write(C_KP, kp_value == 16'hE00B ? 16'hACC1 : 16'hE00B);
  gain_write(C_KI, ki_value == 16'd256 ? 16'd255 : 16'd256);
  gain_access(1, C_CONTROL, {24'h0, 4'(DPLL_PORT), 1'b0, 2'd1, 1'b1}, r);
  gain_frame(n + 1, seen);
  if (!seen) return;
  running = 0;
  k = gain_frames[n + 1].step_cycle;
  while (k > gain_frames[n].step_cycle && !(gain_steps[k] == -TIME_STEP && gain_steps[k - 1] != -TIME_STEP)) begin
    if (gain_steps[k] != -TIME_STEP) running++;
    k--;
  end
  if (k <= gain_frames[n].step_cycle || running > FREQ_LAG) begin
    fail($sformatf("no step of tbus_freq for the frame stopped in cycle %0d, the next in cycle %0d", k,
                   gain_frames[n + 1].step_cycle));
    return;
  end
  gain_frames[n + 1].trial = 1;
  gain_frames[n + 1].landing = FREQ_LAG - 2 - running;
  gain_read_error(n + 1);

  // three frames at the usual spacing before the next take is predicted
  gain_frame(n + 4, seen);
endtask

// CHECKS OF ONE FRAME
// Values the register may have held between two cycles, the one that stood before them first
function automatic void gain_values(input int offset, input longint from_cycle, input longint to_cycle,
                                    output logic [15:0] values [$]);
  logic [15:0] v;
  v = 16'h0;
  values = {};
  foreach (gain_writes[i])
    if (gain_writes[i].offset == offset && gain_writes[i].last < from_cycle) v = gain_writes[i].new_value;
  values.push_back(v);
  foreach (gain_writes[i])
    if (gain_writes[i].offset == offset && gain_writes[i].last >= from_cycle && gain_writes[i].first <= to_cycle &&
        gain_writes[i].new_value != v)
      values.push_back(gain_writes[i].new_value);
endfunction

function automatic longint gain_correction(input logic [31:0] e, input logic [15:0] k);
  return (longint'(signed'(e)) * longint'(k) + (64'sd1 <<< 20)) >>> 21;
endfunction

// Gains that the old value's high digits and the new value's low ones make, two bits at a time
function automatic void gain_mixes(input logic [15:0] a, input logic [15:0] b, output logic [15:0] mixes [$]);
  mixes = {};
  for (int k = 1; k < 8; k++) begin
    logic [15:0] high;
    high = 16'hFFFF << (16 - 2 * k);
    mixes.push_back((a & high) | (b & ~high));
    mixes.push_back((b & high) | (a & ~high));
  end
endfunction

// The 32 cycles of a frame's correction are the steps of tbus_time that differ from 7.5 ns and the frequency word's
// share by more than 2 units. Cycles in which the channel stood are skipped.
task automatic gain_measure(input int i, output bit found, output longint per_cycle);
  longint run [$];
  longint n;
  int first, count, last;
  real rest, total;
  n = gain_frames[i].step_cycle;
  count = 0;
  while (count < 36 && gain_steps.exists(n - 1)) begin
    n--;
    if (gain_steps[n] != -TIME_STEP) count++;
  end
  while (run.size() < 80 && gain_steps.exists(n)) begin
    if (gain_steps[n] != -TIME_STEP) run.push_back(n);
    n++;
  end
  found = 0;
  per_cycle = 0;
  first = -1;
  last = -1;
  count = 0;
  total = 0.0;
  for (int j = 2; j < run.size(); j++) begin
    rest = real'(gain_steps[run[j]]) - real'(longint'(signed'(gain_freqs[run[j - 2]]))) / 16777216.0;
    if (rest > 2.5 || rest < -2.5) begin
      if (first < 0) first = j;
      last = j;
      count++;
      total += rest;
    end
  end
  if (count == 0) begin
    found = 1;
    return;
  end
  if (count != 32 || last - first != 31) begin
    fail($sformatf("frame stepping tbus_freq in cycle %0d: %0d corrected cycles of tbus_time over %0d, not 32 in a row",
                   gain_frames[i].step_cycle, count, last - first + 1));
    return;
  end
  per_cycle = longint'($floor(total / 32.0 + 0.5));
  for (int j = first; j <= last; j++) begin
    rest = real'(gain_steps[run[j]]) - real'(longint'(signed'(gain_freqs[run[j - 2]]))) / 16777216.0 - real'(per_cycle);
    if (rest > 2.5 || rest < -2.5) begin
      fail($sformatf("frame stepping tbus_freq in cycle %0d: correction of %0d units in cycle %0d, %0d in the others",
                     gain_frames[i].step_cycle, gain_steps[run[j]], run[j], per_cycle));
      return;
    end
  end
  found = 1;
endtask

// Take of frame i: FREQ_LAG running cycles before its step of tbus_freq
function automatic longint gain_take(input int i);
  longint n;
  int count;
  n = gain_frames[i].step_cycle;
  count = 0;
  while (count < FREQ_LAG && gain_steps.exists(n)) begin
    if (gain_steps[n] != -TIME_STEP) count++;
    n--;
  end
  return n;
endfunction

// Correction and frequency step of frame i against each value the gains may have had from its take to its step
task automatic gain_check(input int i, inout int used [3]);
  logic [15:0] kps [$];
  logic [15:0] kis [$];
  logic [15:0] mixes [$];
  logic [31:0] e, f0, f1;
  longint take, step, per_cycle;
  bit found;
  int match_kp, match_ki;
  string s, where;
  step = gain_frames[i].step_cycle;
  take = gain_take(i);
  e = gain_frames[i].error;
  f0 = gain_frames[i].freq_before;
  f1 = gain_frames[i].freq_after;
  gain_values(C_KP, take - 1, step, kps);
  gain_values(C_KI, take - 1, step, kis);
  if (longint'(signed'(e)) < (64'sd1 <<< 20) && longint'(signed'(e)) > -(64'sd1 <<< 20)) begin
    fail($sformatf("frame stepping tbus_freq in cycle %0d: phase error %0d units is too small to show a mix",
                   step, signed'(e)));
    return;
  end
  gain_frames_checked++;
  where = $sformatf("frame stepping tbus_freq in cycle %0d, write or stop %0d cycles after the take", step,
                    gain_frames[i].landing);

  // correction
  gain_measure(i, found, per_cycle);
  match_kp = 0;
  if (found) begin
    s = "";
    foreach (kps[k]) begin
      if (gain_correction(e, kps[k]) == per_cycle) match_kp |= 1 << k;
      s = {s, $sformatf(", KP 0x%04h gives %0d", kps[k], gain_correction(e, kps[k]))};
    end
    if (match_kp == 0)
      fail({where, $sformatf(": correction %0d a cycle for phase error %0d%s", per_cycle, signed'(e), s)});
  end

  // frequency step
  match_ki = 0;
  s = "";
  foreach (kis[k]) begin
    if (integral_step(f0, e, kis[k]) === f1) match_ki |= 1 << k;
    s = {s, $sformatf(", KI %0d gives %08h", kis[k], integral_step(f0, e, kis[k]))};
  end
  if (match_ki == 0)
    fail({where, $sformatf(": FREQ %08h after %08h for phase error %0d%s", f1, f0, signed'(e), s)});

  // old, new or either, for the gain that changed
  begin
    int m;
    m = kps.size() > 1 ? match_kp : match_ki;
    if (m == 1) used[0]++;
    else if (m == 2) used[1]++;
    else if (m == 3) used[2]++;
  end

  // a mix of the two values would have shown
  if (kps.size() == 2) begin
    gain_mixes(kps[0], kps[1], mixes);
    foreach (mixes[k])
      if (gain_correction(e, mixes[k]) != gain_correction(e, kps[0]) &&
          gain_correction(e, mixes[k]) != gain_correction(e, kps[1])) begin
        gain_mix_visible++;
        break;
      end
  end else if (kis.size() == 2) begin
    gain_mixes(kis[0], kis[1], mixes);
    foreach (mixes[k])
      if (integral_step(f0, e, mixes[k]) !== integral_step(f0, e, kis[0]) &&
          integral_step(f0, e, mixes[k]) !== integral_step(f0, e, kis[1])) begin
        gain_mix_visible++;
        break;
      end
  end
endtask

// SWEEPS
// Each round posts one write every second frame, its address phase 10 ns later against the take each time, so that
// the writes land from GAIN_MARGIN cycles before the take to the cycle in which tbus_freq steps. With a fixed phase
// a write never lands on one core cycle in four, so the second round runs with hclk moved by GAIN_SHIFT_NS.
task automatic gain_sweep(input int offset, input logic [15:0] a, input logic [15:0] b);
  int first, trials, used [3], missing, latest_new, earliest_old;
  real shift;
  bit covered [int];
  string name, missed;
  name = offset == C_KP ? $sformatf("KP 0x%04h and 0x%04h", a, b) : $sformatf("KI %0d and %0d", a, b);
  if ((offset == C_KP ? kp_value : ki_value) != a) gain_write(offset, a);
  first = gain_frames.size();
  shift = GAIN_SHIFT_NS;
  trials = int'($ceil(real'(FREQ_LAG + GAIN_MARGIN + 1) * period_ns / 10.0)) + 1;
  for (int round = 0; round < 2; round++) begin
    if (round == 1) begin
      hclk_shift = GAIN_SHIFT_NS;
      gain_cycles(8);
    end
    for (int k = 0; k < trials; k++) begin
      logic [15:0] value;
      value = (offset == C_KP ? kp_value : ki_value) == a ? b : a;
      gain_trial(offset, value, gain_lead(-GAIN_MARGIN) + 10.0 * real'(k));
    end
  end

  // With three channels the take moves against hclk from frame to frame, and the rounds can miss a landing. Each is
  // aimed at again with hclk moved by 2.5 ns every time, so that one of three tries reaches it.
  for (int attempt = 0; attempt < 24; attempt++) begin
    covered.delete();
    for (int i = first; i < gain_frames.size(); i++)
      if (gain_frames[i].trial && gain_frames[i].error_read) covered[gain_frames[i].landing] = 1;
    missing = 1000;
    for (int k = FREQ_LAG; k >= -GAIN_MARGIN; k--) if (!covered.exists(k)) missing = k;
    if (missing == 1000) break;
    hclk_shift = 2.5;
    shift += 2.5;
    gain_cycles(4);
    gain_trial(offset, (offset == C_KP ? kp_value : ki_value) == a ? b : a, gain_lead(missing));
  end
  hclk_shift = 30.0 * $ceil(shift / 30.0) - shift;
  gain_cycles(80);

  used = '{0, 0, 0};
  latest_new = -100;
  earliest_old = 100;
  covered.delete();
  for (int i = first; i < gain_frames.size(); i++)
    if (gain_frames[i].trial && gain_frames[i].error_read) begin
      int counted [3];
      counted = used;
      gain_check(i, used);
      covered[gain_frames[i].landing] = 1;
      if (used[1] != counted[1] && gain_frames[i].landing > latest_new) latest_new = gain_frames[i].landing;
      if (used[0] != counted[0] && gain_frames[i].landing < earliest_old) earliest_old = gain_frames[i].landing;
    end
  missed = "";
  for (int k = -GAIN_MARGIN; k <= FREQ_LAG; k++) if (!covered.exists(k)) missed = {missed, $sformatf(" %0d", k)};
  if (missed != "") fail($sformatf("%s: no write landed%s cycles after a take", name, missed));
  $display("%s: %0d frames, the old gain in %0d, the new in %0d, either in %0d", name, used[0] + used[1] + used[2],
           used[0], used[1], used[2]);
  $display("%s: the latest write to give the new gain holds from cycle %0d after the take, the earliest to give %s",
           name, latest_new, $sformatf("the old from cycle %0d", earliest_old));
endtask

// The stops land from 2 to 22 cycles after the take, in steps of about three cycles
task automatic gain_stop_sweep();
  int first, used [3];
  bit early, middle, late;
  string s;
  if (kp_value != 16'hE00B) gain_write(C_KP, 16'hE00B);
  first = gain_frames.size();
  for (int k = 0; k < 8; k++) gain_stop_trial(gain_lead(2) + 20.0 * real'(k));
  gain_cycles(80);
  used = '{0, 0, 0};
  s = "";
  early = 0;
  middle = 0;
  late = 0;
  for (int i = first; i < gain_frames.size(); i++)
    if (gain_frames[i].trial && gain_frames[i].error_read) begin
      gain_check(i, used);
      s = {s, $sformatf(" %0d", gain_frames[i].landing)};
      if (gain_frames[i].landing >= 1 && gain_frames[i].landing <= 6) early = 1;
      if (gain_frames[i].landing >= 8 && gain_frames[i].landing <= 14) middle = 1;
      if (gain_frames[i].landing >= 16 && gain_frames[i].landing <= 22) late = 1;
    end
  if (!early || !middle || !late)
    fail($sformatf("stops landed%s cycles after the take, not at the start, middle and end of the filter", s));
  $display("stops with KP and KI written: %0d frames, stopped%s cycles after the take", used[0] + used[1] + used[2], s);
endtask

task automatic test_gains();
  lc[DPLL_PORT].set_link(3, 50, ns_units(40.0), 0.0, cycle + 4);
  lc[DPLL_PORT].fi_sym = 32;
  lc[DPLL_PORT].next_frame = (lc[DPLL_PORT].nsym + 8) & ~64'd1;
  enable_lane(DPLL_PORT, 1);
  lc[DPLL_PORT].tx_on = 1;
  gain_write(C_KP, 16'h8000);
  gain_write(C_KI, 16'd256);
  set_channel(GAIN_CHANNEL, 1, 1, DPLL_PORT);
  set_active(GAIN_CHANNEL);

  // the port's delay valid, then the first frame steps the channel onto the reference
  while (rx[DPLL_PORT].samples.size() < 130) wait_cycles(100);
  wait_cycles(300);
  expect_reg(a_chan(GAIN_CHANNEL, C_JUMPS), 1, "JUMPS after the first frames");
  gain_next = cycle;
  lc[DPLL_PORT].ns0 += 32'(GAIN_TOD_NS);
  gain_cycles(300);

  gain_sweep(C_KP, 16'hE00B, 16'hACC1);
  gain_sweep(C_KP, 16'h00FF, 16'hFF00);
  gain_write(C_KP, 16'h8000);
  gain_sweep(C_KI, 16'd256, 16'd255);
  gain_stop_sweep();
  expect_reg(a_chan(GAIN_CHANNEL, C_JUMPS), 1, "JUMPS after the gain sweeps");
  $display("%0d frames checked, %0d of them with a phase error that shows a mix of the two gains", gain_frames_checked,
           gain_mix_visible);
endtask
