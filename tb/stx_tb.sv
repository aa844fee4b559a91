`timescale 1ns / 1ps

module stx_tb;
  import stx_model_pkg::*;
  import stx_line_card_pkg::*;

  localparam int PORTS = 16;

  // CLOCKS AND RESETS
  real    period_ns = 7.5;
  logic   core_clk = 0;
  logic   hclk = 0;
  logic   core_rst_n = 1;
  logic   hresetn = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // With a fixed phase a register write never lands on one core cycle in four. A test sets hclk_shift to stretch
  // the next low phase of hclk once, which moves it against core_clk.
  real    hclk_shift = 0.0;
  longint hclk_count = 0;

  initial begin
    #3.37;
    forever begin
      #5.0 hclk = ~hclk;
      if (hclk) hclk_count++;
      else if (hclk_shift != 0.0) begin
        #(hclk_shift);
        hclk_shift = 0.0;
      end
    end
  end

  // DUT PORTS
  logic [159:0] serdes_rx_data = '0;
  logic [127:0] serdes_rx_phase = '0;
  logic [159:0] serdes_tx_data;
  logic [79:0]  tbus_tod = '0;
  logic         tbus_tod_valid = 0;
  logic [47:0]  tbus_time;
  logic [31:0]  tbus_freq;
  logic [7:0]   tbus_status;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  stx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .serdes_rx_data  (serdes_rx_data),
    .serdes_rx_phase (serdes_rx_phase),
    .serdes_tx_data  (serdes_tx_data),
    .tbus_tod        (tbus_tod),
    .tbus_tod_valid  (tbus_tod_valid),
    .tbus_time       (tbus_time),
    .tbus_freq       (tbus_freq),
    .tbus_status     (tbus_status),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  bench_env     env;
  lane_rx_model rx [PORTS];
  line_card     lc [PORTS];
  longint       cycle = 0;
  longint       core_rst_low_cycle = -1000;
  longint       core_rst_first_low = 1000000000;
  bit           core_rst_n_seen = 1;
  bit           core_rst_n_prev = 1;
  bit           core_rst_recent;
  int           tb_errors = 0;
  string        test_name;
  bit           started = 0;
  bit           trace_freq = 0;
  int           blamed_channel = -1;      // channel whose checks are running, -1 for none
  int           channel_faults [CHANNELS] = '{default: 0};

  function void fail(input string msg);
    tb_errors++;
    if (blamed_channel >= 0) channel_faults[blamed_channel]++;
    if (tb_errors <= 60) $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  initial begin
    env = new();
    for (int l = 0; l < PORTS; l++) begin
      rx[l] = new(env, l);
      lc[l] = new(env, rx[l], l);
    end
    started = 1;
  end

  assign core_rst_recent = !core_rst_n || (cycle - core_rst_low_cycle) < 12;

  stx_ahb_master u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_cycle    (cycle),
    .core_in_reset (core_rst_recent),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hburst        (ahb_hburst),
    .hprot         (ahb_hprot),
    .hmastlock     (ahb_hmastlock),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp)
  );

  // TIME OF DAY SOURCE
  // Integer nanoseconds that average 7.5 ns a cycle but step unevenly, so that the frame's ToD
  // depends on the exact cycle it was sampled in.
  logic [79:0] tod_now = {48'h0000_0000_2A17, 32'd999_999_000};
  bit          tod_valid_now = 1;
  int          tod_phase = 0;
  logic [79:0] tod_set [longint];        // ToD to put on the bus in a given cycle, the steps going on from it

  function automatic logic [79:0] tod_next(input logic [79:0] t);
    longint step;
    tod_phase = (tod_phase + 1) % 4;
    case (tod_phase)
      0: step = 7;
      1: step = 8;
      2: step = 6;
      default: step = 9;
    endcase
    return tod_add(t, step);
  endfunction

  // PER-CYCLE BENCH WORK
  logic [47:0] tbus_time_q [4];
  logic [31:0] tbus_freq_q;
  longint      freq_change_cycle = 0;
  logic [7:0]  tbus_status_q;

  always @(posedge core_clk) begin
    if (started) begin
      logic [159:0] rx_word;
      logic [127:0] rx_phase;
      cycle = cycle + 1;
      env.cycle = cycle;

      // reset release
      core_rst_n_prev = core_rst_n_seen;
      core_rst_n_seen = core_rst_n;
      if (!core_rst_n) begin
        if (env.rst_edge >= 0) begin
          env.rst_edge = -1;
          for (int l = 0; l < PORTS; l++) begin
            rx[l].core_reset();
            lc[l].dut_enabled = 0;
            lc[l].mon_reset();
          end
        end
        if (core_rst_n_prev) core_rst_first_low = cycle;
        core_rst_low_cycle = cycle;
      end else if (env.rst_edge < 0) begin
        env.rst_edge = cycle;
      end

      // outputs of the cycle that just ended
      if (cycle - 1 >= core_rst_first_low)
        for (int l = 0; l < PORTS; l++) lc[l].monitor(cycle - 1, serdes_tx_data[10 * l +: 10]);
      if (env.in_reset(cycle - 1) && cycle - 1 >= core_rst_first_low) begin
        if (tbus_time !== '0 || tbus_freq !== '0 || tbus_status !== '0)
          fail($sformatf("time bus not 0 in core reset: %h %h %h", tbus_time, tbus_freq, tbus_status));
      end
      tbus_watch(cycle - 1);
      if (trace_freq && cycle % 512 == 0) $display("trace cycle %0d tbus_freq %08h (%0.4f ppm) status %02h", cycle,
                                                   tbus_freq, real'(longint'(signed'(tbus_freq))) / 8246337.2, tbus_status);
      tbus_time_q[3] = tbus_time_q[2];
      tbus_time_q[2] = tbus_time_q[1];
      tbus_time_q[1] = tbus_time_q[0];
      tbus_time_q[0] = tbus_time;
      if (tbus_freq !== tbus_freq_q) freq_change_cycle = cycle;
      tbus_freq_q = tbus_freq;
      tbus_status_q = tbus_status;

      // inputs of the new cycle
      for (int l = 0; l < PORTS; l++) begin
        logic [9:0] w;
        int p;
        lc[l].word(cycle, w, p);
        rx_word[10 * l +: 10] = w;
        rx_phase[8 * l +: 8] = p[7:0];
        rx[l].step(cycle, w, p);
      end
      serdes_rx_data <= rx_word;
      serdes_rx_phase <= rx_phase;
      if (tod_set.exists(cycle)) begin
        tod_now = tod_set[cycle];
        tod_set.delete(cycle);
      end else begin
        tod_now = tod_next(tod_now);
      end
      env.tod[cycle % RING] = tod_now;
      env.tod_valid[cycle % RING] = tod_valid_now;
      tbus_tod <= tod_now;
      tbus_tod_valid <= tod_valid_now;
    end
  end

  // TIME BUS WATCH
  // Steps of tbus_time and its distance to a line card's reference time, when asked for.
  bit     watch_steps = 0;
  longint step_tolerance = 256;
  int     ref_card = -1;
  longint ref_tolerance = 3277;
  longint ref_worst = 0;
  longint ref_base48 = 0;
  longint steps_checked = 0;
  longint step_sum = 0;                  // extra steps beyond 7.5 ns since the last clear
  longint step_count = 0;
  int     step_faults = 0;

  function automatic longint reference_time(input int l, input longint n);
    real rel;
    rel = lc[l].lc_rel(real'(n) * real'(TIME_STEP));
    return (ref_base48 + longint'(rel)) & MASK48;
  endfunction

  logic [47:0] tbus_hist [256];
  logic [31:0] tbus_freq_hist [256];
  logic [7:0]  tbus_status_hist [256];
  int          active_expected = -1;     // channel the time bus must show, -1 unchecked
  int          enabled_expected = -1;    // its enable as written, -1 unchecked

  function automatic void tbus_watch(input longint n);
    longint d;
    tbus_hist[n & 255] = tbus_time;
    tbus_freq_hist[n & 255] = tbus_freq;
    tbus_status_hist[n & 255] = tbus_status;
    if (!env.in_reset(n) && n > 4) begin
      if (tbus_status[7:5] !== 3'b000) fail($sformatf("tbus_status %02h has bits 7:5 set", tbus_status));
      if (active_expected >= 0 && tbus_status[1:0] !== 2'(active_expected))
        fail($sformatf("tbus_status %02h shows channel %0d, ACTIVE selects %0d", tbus_status, tbus_status[1:0],
                       active_expected));
      if (enabled_expected >= 0 && tbus_status[2] !== 1'(enabled_expected))
        fail($sformatf("tbus_status %02h enable bit, expected %0d", tbus_status, enabled_expected));
    end
    if (watch_steps && !$isunknown(tbus_time_q[0]) && !$isunknown(tbus_time)) begin
      d = sext48((longint'(tbus_time) - longint'(tbus_time_q[0])) & MASK48) - TIME_STEP;
      steps_checked++;
      step_sum += d;
      step_count++;
      if (d > step_tolerance || d < -step_tolerance) begin
        step_faults++;
        fail($sformatf("tbus_time steps by 7.5 ns %s %0d units in cycle %0d", d < 0 ? "-" : "+", d < 0 ? -d : d, n));
      end
    end
    if (ref_card >= 0 && !$isunknown(tbus_time)) begin
      d = sext48((longint'(tbus_time) - reference_time(ref_card, n)) & MASK48);
      if (d < 0) d = -d;
      if (d > ref_worst) ref_worst = d;
      if (d > ref_tolerance)
        fail($sformatf("tbus_time %012h in cycle %0d is %0d units from the reference %012h", tbus_time, n, d,
                       reference_time(ref_card, n)));
    end
  endfunction

  // REGISTER ACCESS
  task automatic rd(input int addr, output logic [31:0] data);
    u_ahb.read(addr[11:0], data);
  endtask

  task automatic wr(input int addr, input logic [31:0] data);
    u_ahb.write(addr[11:0], data);
  endtask

  task automatic rd_t(input int addr, output logic [31:0] data, output longint c0, output longint c1);
    u_ahb.read_timed(addr[11:0], data, c0, c1);
  endtask

  task automatic wr_t(input int addr, input logic [31:0] data, output longint c0, output longint c1);
    u_ahb.write_timed(addr[11:0], data, c0, c1);
  endtask

  task automatic expect_reg(input int addr, input logic [31:0] value, input string what);
    logic [31:0] v;
    rd(addr, v);
    if (v !== value) fail($sformatf("%s (0x%03h) reads %08h, expected %08h", what, addr, v, value));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // LANE REGISTERS AGAINST THE MODEL
  localparam int FRAME_LAG = 16;

  bit drops_zero [PORTS];   // no sample may be dropped on this lane

  task automatic check_lane_counters(input int l);
    logic [31:0] v;
    longint c0, c1;
    rd_t(a_lane(l, L_RX_GOOD), v, c0, c1);
    if (v[31:16] != 0 || !rx[l].good.check(v, c0, c1, FRAME_LAG, 16))
      fail($sformatf("lane %0d RX_GOOD_FRAMES %0d, expected %0d to %0d", l, v, rx[l].good.lo_at(c0 - FRAME_LAG),
                     rx[l].good.hi_at(c1)));
    rd_t(a_lane(l, L_RX_ERRORS), v, c0, c1);
    if (!rx[l].code_errors.check(v[7:0], c0, c1, FRAME_LAG, 8, 1))
      fail($sformatf("lane %0d RX_ERRORS.CODE %0d, expected %0d to %0d", l, v[7:0],
                     rx[l].code_errors.lo_at(c0 - FRAME_LAG), rx[l].code_errors.hi_at(c1)));
    if (!rx[l].crc_errors.check(v[15:8], c0, c1, FRAME_LAG, 8, 1))
      fail($sformatf("lane %0d RX_ERRORS.CRC %0d, expected %0d to %0d", l, v[15:8],
                     rx[l].crc_errors.lo_at(c0 - FRAME_LAG), rx[l].crc_errors.hi_at(c1)));
    if (!rx[l].lost.check(v[23:16], c0, c1, FRAME_LAG, 8, 1))
      fail($sformatf("lane %0d RX_ERRORS.LOST %0d, expected %0d to %0d", l, v[23:16], rx[l].lost.lo_at(c0 - FRAME_LAG),
                     rx[l].lost.hi_at(c1)));
    if (drops_zero[l] && v[31:24] != 0) fail($sformatf("lane %0d RX_ERRORS.DROPS %0d", l, v[31:24]));
    rd_t(a_lane(l, L_RX_SYMBOLS), v, c0, c1);
    if (v[31:16] != 0 || !rx[l].symbols.check(v, c0 - 4, c1, FRAME_LAG, 16))
      fail($sformatf("lane %0d RX_SYMBOLS %0d, expected %0d to %0d (mod 2^16)", l, v,
                     rx[l].symbols.lo_at(c0 - 4 - FRAME_LAG), rx[l].symbols.hi_at(c1)));
  endtask

  // STATUS: aligned and offset
  task automatic check_lane_status(input int l);
    logic [31:0] v;
    longint c0, c1;
    rd_t(a_lane(l, L_STATUS), v, c0, c1);
    if (!rx[l].aligned_h.seen(v[0], c0 - FRAME_LAG, c1, 1))
      fail($sformatf("lane %0d STATUS aligned %0d, model %0d", l, v[0], rx[l].aligned));
    if (v[0] && !rx[l].offset_h.seen(v[4:1], c0 - FRAME_LAG, c1, 15))
      fail($sformatf("lane %0d STATUS offset %0d, model %0d", l, v[4:1], rx[l].offset));
    if (v[31:8] != 0) fail($sformatf("lane %0d STATUS %08h has bits above 7", l, v));
  endtask

  // RX_STAMP equals the pin time of a marker seen around the read
  int marker_latency_max = -1;
  int marker_latency_min = 1000;
  int stamps_checked = 0;
  bit offsets_seen [10];
  int phases_seen [int];

  task automatic check_lane_stamp(input int l);
    logic [31:0] lo, hi, cap;
    longint c0, c1, d0, d1;
    longint m;
    bit hit;
    rd_t(a_lane(l, L_RX_STAMP_LO), lo, c0, c1);
    rd(a_lane(l, L_RX_STAMP_HI), hi);
    rd_t(a_lane(l, L_RX_CAPTURE), cap, d0, d1);
    m = {hi[15:0], lo};
    if (hi[31:16] != 0) fail($sformatf("lane %0d RX_STAMP_HI %08h", l, hi));
    hit = 0;
    foreach (rx[l].markers[i]) begin
      if (rx[l].markers[i].m == m) begin
        hit = 1;
        offsets_seen[rx[l].markers[i].k] = 1;
        phases_seen[rx[l].markers[i].p] = 1;
      end
    end
    if (!hit) begin
      longint best;
      best = -1;
      foreach (rx[l].markers[i]) if (rx[l].markers[i].n + 3 <= c1) best = rx[l].markers[i].m;
      fail($sformatf("lane %0d RX_STAMP %012h is no marker's pin time (last expected %012h)", l, m, best));
    end
    stamps_checked++;
    // the marker the capture belongs to: the last whose word was at the pins before it
    hit = 0;
    for (int i = rx[l].markers.size() - 1; i >= 0; i--) begin
      logic [31:0] diff;
      if (rx[l].markers[i].lt_n == 0 || rx[l].markers[i].n > d1) continue;
      diff = cap - rx[l].markers[i].lt_n[31:0];
      if (diff < 32'(64 * TIME_STEP)) begin
        int lat;
        lat = int'(diff / TIME_STEP);
        if (diff % TIME_STEP != 0) fail($sformatf("lane %0d RX_CAPTURE %08h is not a local time", l, cap));
        if (lat > marker_latency_max) marker_latency_max = lat;
        if (lat < marker_latency_min) marker_latency_min = lat;
        if (lat != 3) fail($sformatf("lane %0d RX_CAPTURE is LT(n+%0d)[31:0], expected LT(n+3)", l, lat));
        hit = 1;
        break;
      end
    end
    if (!hit) fail($sformatf("lane %0d RX_CAPTURE %08h follows no marker", l, cap));
  endtask

  // LOCAL TIME read against the bench's own count
  task automatic check_local_time();
    logic [31:0] lo, hi;
    longint c0, c1, t;
    bit hit;
    rd_t(A_LOCAL_TIME_LO, lo, c0, c1);
    rd(A_LOCAL_TIME_HI, hi);
    t = {hi[15:0], lo};
    hit = 0;
    for (longint c = c0; c <= c1; c++) if (env.lt(c) == t) hit = 1;
    if (!hit || hi[31:16] != 0)
      fail($sformatf("LOCAL_TIME %04h_%08h is not LT of a cycle in %0d..%0d (%012h..%012h)", hi, lo, c0, c1,
                     env.lt(c0), env.lt(c1)));
  endtask

  // LANE SET-UP
  function automatic longint ns_units(input real ns);
    return longint'(ns * 65536.0);
  endfunction

  task automatic enable_lane(input int l, input bit echo);
    longint c0, c1;
    lc[l].dut_enabled = 1;
    lc[l].dut_echo_enable = echo;
    lc[l].mon_enable();
    rx[l].enable_lane(cycle, cycle + 64);
    wr_t(a_lane(l, L_CONTROL), {30'b0, echo, 1'b1}, c0, c1);
    rx[l].enable_c0 = c0;
    rx[l].enable_c1 = c1;
  endtask

  task automatic disable_lane(input int l);
    longint c0, c1;
    lc[l].tx_cut_c0 = cycle;
    lc[l].tx_cut_c1 = cycle + 64;
    rx[l].disable_lane(cycle, cycle + 64);
    wr_t(a_lane(l, L_CONTROL), 32'h0, c0, c1);
    lc[l].dut_enabled = 0;
    lc[l].tx_cut_c1 = c1 + 1;
    rx[l].disable_lane(c0, c1);
  endtask

  task automatic set_intervals(input int l, input int fi, input int ei);
    longint c0, c1;
    lc[l].relax_until = cycle + 200;
    wr_t(a_lane(l, L_FRAME_INTERVAL), fi, c0, c1);
    wr_t(a_lane(l, L_ECHO_INTERVAL), ei, c0, c1);
    lc[l].dut_fi = fi;
    lc[l].dut_ei = ei;
    lc[l].relax_until = c1 + 2 * (fi < 32 ? 32 : fi) + 8;
  endtask

  // RESET SEQUENCE
  task automatic power_up();
    #1;
    core_rst_n = 0;
    hresetn = 0;
    repeat (5) @(posedge hclk);
    #0.3;
    hresetn = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (40) @(posedge hclk);
  endtask

  // FIGURES
  task automatic measure_throughput(input int window, output real words_per_cycle);
    logic [31:0] s0 [PORTS];
    logic [31:0] s1 [PORTS];
    longint a0 [PORTS];
    longint a1 [PORTS];
    longint b0 [PORTS];
    longint b1 [PORTS];
    words_per_cycle = 0.0;
    for (int l = 0; l < PORTS; l++) rd_t(a_lane(l, L_RX_SYMBOLS), s0[l], a0[l], a1[l]);
    wait_cycles(window);
    for (int l = 0; l < PORTS; l++) rd_t(a_lane(l, L_RX_SYMBOLS), s1[l], b0[l], b1[l]);
    for (int l = 0; l < PORTS; l++) begin
      real cycles;
      cycles = real'(b0[l] + b1[l] - a0[l] - a1[l]) / 2.0;
      words_per_cycle += real'(s1[l] - s0[l]) / cycles;
    end
  endtask

  // WATCHDOG
  real watchdog_us = 800.0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $error("watchdog: run did not finish in %0.0f us", watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // TESTS
  `include "stx_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    wait (started);
    u_ahb.check_length = 1;
    trace_freq = $test$plusargs("trace_freq");
    power_up();
    case (test_name)
      "workload":    test_workload();
      "ahb":         test_ahb();
      "core_reset":  test_core_reset();
      "hclk_reset":  test_hclk_reset();
      "lane_errors": test_lane_errors();
      "lane_enable": test_lane_enable();
      "gating":      test_gating();
      "dpll":        test_dpll();
      "gains":       test_gains();
      "relink":      test_relink();
      "tx":          test_tx();
      "ports":       test_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  task automatic finish();
    int total;
    total = tb_errors + env.errors + u_ahb.errors;
    $display("test %s: %0d errors at cycle %0d, %0d stamps checked", test_name, total, cycle, stamps_checked);
    $display("FIGURE ahb_transfer_cycles_max %0d", u_ahb.longest);
    if (total != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
