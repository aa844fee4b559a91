// One DPLL channel: second gather stage, phase detector, PI loop filter and time accumulator.
module stx_dpll
  import stx_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [47:0] local_time,         // LT(n) in cycle n

  // REGISTER BUS
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,

  // GATHER
  output logic [3:0]  port_select,
  input  logic [QUADS-1:0]        q_fr_valid,
  input  logic [QUADS-1:0][1:0]   q_fr_chan,
  input  logic [QUADS-1:0][3:0]   q_fr_port,
  input  logic [QUADS-1:0][3:0]   q_fr_tag,
  input  logic [QUADS-1:0]        q_fr_aligned,
  input  logic [QUADS-1:0][47:0]  q_fr_marker,
  input  logic [QUADS-1:0][31:0]  q_fr_sec,
  input  logic [QUADS-1:0][31:0]  q_fr_ns,

  // DELAYS
  input  logic [PORTS-1:0][31:0]  delay,
  input  logic [PORTS-1:0]        delay_valid,

  // CHANNEL OUTPUT
  output logic [47:0] chan_time,
  output logic [31:0] chan_freq,
  output logic        chan_enabled,
  output logic        chan_qualified,
  output logic        chan_holdover
);

  // CONSTANTS
  localparam logic [5:0] BLOCK = 6'(8 + CHANNEL);     // 0x200 + 0x40 c in 64-byte blocks

  localparam logic [3:0] REG_CONTROL        = 4'h0;
  localparam logic [3:0] REG_KP             = 4'h1;
  localparam logic [3:0] REG_KI             = 4'h2;
  localparam logic [3:0] REG_HOLDOVER_LIMIT = 4'h3;
  localparam logic [3:0] REG_STATUS         = 4'h4;
  localparam logic [3:0] REG_FREQ           = 4'h5;
  localparam logic [3:0] REG_TIME_LO        = 4'h6;
  localparam logic [3:0] REG_TIME_HI        = 4'h7;
  localparam logic [3:0] REG_PHASE_ERROR    = 4'h8;
  localparam logic [3:0] REG_ACCEPTED       = 4'h9;
  localparam logic [3:0] REG_JUMPS          = 4'hA;

  localparam logic [1:0] ROLE_ACTIVE  = 2'd1;
  localparam logic [1:0] ROLE_STANDBY = 2'd2;

  // Local time arrives two cycles late and the accumulator leads the time bus pins by two cycles.
  // Both constants are added once, in the seconds step.
  localparam logic [47:0] TIME_OFFSET = 48'(TIME_PIPE_DEPTH + TBUS_OUT_DEPTH) * TIME_STEP;

  // Steps after the frame is taken (step 0 is the cycle of the decision)
  localparam int MULT_DIGITS     = 8;                  // radix-4 digits of a 16-bit gain
  localparam int STEP_OFFSET     = 1;
  localparam int STEP_MARKER     = 2;
  localparam int STEP_SECONDS    = 3;
  localparam int STEP_FILTER     = 4;
  localparam int STEP_KP         = 5;
  localparam int STEP_CORRECTION = STEP_KP + MULT_DIGITS;
  localparam int STEP_KI         = STEP_CORRECTION + 1;
  localparam int STEP_FREQ       = STEP_KI + MULT_DIGITS;
  localparam int STEP_SPREAD_END = STEP_CORRECTION + SPREAD_CYCLES;
  localparam int STEP_LAST       = DPLL_BUSY_CYCLES - 1;

  // REGISTER BUS STAGE
  logic        bus_valid;
  logic        bus_hit;
  logic        bus_write;
  logic [3:0]  bus_offset;
  logic [31:0] bus_wdata;
  logic        bus_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_hit   <= 1'b0;
      bus_write <= 1'b0;
    end else begin
      bus_valid <= rb_valid;
      bus_hit   <= rb_valid && rb_addr[11:6] == BLOCK;
      bus_write <= rb_write;
    end
  end

  stx_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (rb_valid),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_offset <= rb_addr[5:2];
    bus_wdata  <= rb_wdata;
  end

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = bus_hit && bus_write;
  assign read_strobe  = bus_hit && !bus_write;

  // CONTROL
  logic        enable;
  logic [1:0]  role;
  logic        write_control;
  logic        port_change;

  assign write_control = write_strobe && bus_offset == REG_CONTROL;
  assign port_change   = write_control && bus_wdata[7:4] != port_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      role        <= 2'd0;
      port_select <= 4'd0;
    end else if (write_control) begin
      enable      <= bus_wdata[0];
      role        <= bus_wdata[2:1];
      port_select <= bus_wdata[7:4];
    end
  end

  // LOOP REGISTERS
  logic [15:0] kp;
  logic [15:0] ki;
  logic [31:0] holdover_limit;
  logic        kp_clk;
  logic        ki_clk;
  logic        holdover_limit_clk;

  stx_clock_gate u_kp_gate (
    .clk     (clk),
    .enable  ((write_strobe && bus_offset == REG_KP) || !rst_n),
    .test_en (test_en),
    .gclk    (kp_clk)
  );

  stx_clock_gate u_ki_gate (
    .clk     (clk),
    .enable  ((write_strobe && bus_offset == REG_KI) || !rst_n),
    .test_en (test_en),
    .gclk    (ki_clk)
  );

  stx_clock_gate u_holdover_limit_gate (
    .clk     (clk),
    .enable  ((write_strobe && bus_offset == REG_HOLDOVER_LIMIT) || !rst_n),
    .test_en (test_en),
    .gclk    (holdover_limit_clk)
  );

  always_ff @(posedge kp_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= 16'd0;
    end else begin
      kp <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge ki_clk or negedge rst_n) begin
    if (!rst_n) begin
      ki <= 16'd0;
    end else begin
      ki <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge holdover_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdover_limit <= 32'h0001_0000;
    end else begin
      holdover_limit <= bus_wdata;
    end
  end

  logic steer;

  assign steer = role == ROLE_ACTIVE || role == ROLE_STANDBY;

  // CHANNEL CLOCK GATE
  // The gate is held open during reset so that the gated registers also reset on a clock edge. A simulation that
  // starts with rst_n already low gives them no reset edge, and FREQ would keep its power-up value.
  logic gate_enable;
  logic gclk;

  assign gate_enable = enable || !rst_n;

  stx_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // LOCAL TIME PIPELINE
  // Local time is a whole number of 7.5 ns cycles, so its low 15 bits are always zero and are not carried.
  logic [47:15] time_stage;
  logic [47:15] time_late;                  // LT(n-2)

  always_ff @(posedge clk) begin
    time_stage <= local_time[47:15];
    time_late  <= time_stage;
  end

  // GATHER STAGE
  logic [1:0]  quad;
  logic        turn;
  logic [5:0]  count;                       // steps since the frame was taken, 0 when idle
  logic        busy;
  logic        accept;
  logic        may_accept;
  logic        fields_in_use;

  assign quad = port_select[3:2];
  assign turn = q_fr_chan[quad] == 2'(CHANNEL);

  // Header, gated from the core clock so that tags are followed while the channel is stopped
  logic        record_new;
  logic        record_complete;             // fields loaded with this header
  logic        record_valid;
  logic [3:0]  record_port;
  logic [3:0]  record_tag;
  logic        record_aligned;
  logic        record_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_new      <= 1'b0;
      record_complete <= 1'b0;
      record_valid    <= 1'b0;
    end else begin
      record_new      <= turn;
      record_complete <= turn && enable && !fields_in_use;
      if (turn) begin
        record_valid <= q_fr_valid[quad];
      end
    end
  end

  stx_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (turn),
    .test_en (test_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_port    <= q_fr_port[quad];
    record_tag     <= q_fr_tag[quad];
    record_aligned <= q_fr_aligned[quad];
  end

  // Fields, held while the phase detector reads them
  // Only seconds [22:0] reach L, because 10^9 = 5^9 x 2^9. They are multiplied by 125 in place in the
  // three cycles after the frame is taken, which leaves seconds x 5^9 modulo 2^23.
  logic [47:0] record_marker;
  logic [31:0] record_ns;
  logic [22:0] record_seconds;
  logic        early_steps;
  logic        scale_seconds;
  logic        fields_clk;

  assign early_steps   = busy && count <= 6'(STEP_SECONDS);
  assign fields_in_use = accept || early_steps;
  assign scale_seconds = accept || (busy && count < 6'(STEP_SECONDS));

  stx_clock_gate u_fields_gate (
    .clk     (gclk),
    .enable  ((turn && !early_steps) || may_accept || (busy && count < 6'(STEP_SECONDS))),
    .test_en (test_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (turn && !fields_in_use) begin
      record_marker  <= q_fr_marker[quad];
      record_ns      <= q_fr_ns[quad];
      record_seconds <= q_fr_sec[quad][22:0];
    end else if (scale_seconds) begin
      record_seconds <= (record_seconds << 7) - (record_seconds << 1) - record_seconds;
    end
  end

  // FRAME SELECTION
  logic       seen;
  logic       fresh;
  logic       tag_known;
  logic [3:0] last_tag;

  assign seen   = record_new && record_valid && record_port == port_select;
  assign fresh  = seen && tag_known && record_tag != last_tag;
  assign accept = fresh && record_complete && record_aligned && delay_valid[record_port] && enable && !busy;

  // The gates take this superset of accept, formed from the channel's own registers, because the port's delay flag
  // and the tag compare make accept too late for a gate enable. Their registers keep accept in their conditions.
  assign may_accept = record_new && record_valid && record_complete && record_aligned && tag_known && enable && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_known <= 1'b0;
    end else if (port_change) begin
      tag_known <= 1'b0;
    end else if (seen) begin
      tag_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (seen) begin
      last_tag <= record_tag;
    end
  end

  assign chan_qualified = record_valid && record_aligned && record_port == port_select && delay_valid[port_select];

  // SEQUENCER
  assign busy = count != 6'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
    end else if (accept) begin
      count <= 6'd1;
    end else if (busy) begin
      count <= count == 6'(STEP_LAST) ? 6'd0 : count + 6'd1;
    end
  end

  logic at_offset;
  logic at_marker;
  logic at_seconds;
  logic at_filter;
  logic at_correction;
  logic at_freq;
  logic at_spread_end;
  logic mult_kp;
  logic mult_ki;

  assign at_offset     = count == 6'(STEP_OFFSET);
  assign at_marker     = count == 6'(STEP_MARKER);
  assign at_seconds    = count == 6'(STEP_SECONDS);
  assign at_filter     = count == 6'(STEP_FILTER);
  assign at_correction = count == 6'(STEP_CORRECTION);
  assign at_freq       = count == 6'(STEP_FREQ);
  assign at_spread_end = count == 6'(STEP_SPREAD_END);
  assign mult_kp       = count >= 6'(STEP_KP) && count < 6'(STEP_KP + MULT_DIGITS);
  assign mult_ki       = count >= 6'(STEP_KI) && count < 6'(STEP_KI + MULT_DIGITS);

  // GAINS OF THE TAKEN FRAME
  // The multiplier reads KP and KI two bits a cycle, so it takes copies made with the frame. A write while the
  // frame is in the filter then reaches the next frame whole instead of changing the low digits of this one.
  logic [15:0] frame_kp;
  logic [15:0] frame_ki;
  logic        gains_clk;

  stx_clock_gate u_gains_gate (
    .clk     (gclk),
    .enable  (may_accept || !rst_n),
    .test_en (test_en),
    .gclk    (gains_clk)
  );

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_kp <= 16'd0;
      frame_ki <= 16'd0;
    end else if (accept) begin
      frame_kp <= kp;
      frame_ki <= ki;
    end
  end

  // PHASE DETECTOR AND MULTIPLIER
  // One three-input adder serves every step. The error register holds the sum of the phase terms, then
  // the products e x KP and e x KI, formed two bits of gain a cycle with the most significant first.
  // The multiplicand is PHASE_ERROR, which equals e whenever the filter runs.
  logic [47:0] error;
  logic [31:0] phase_error;
  logic        filter_on;
  logic [31:0] delay_selected;
  logic [47:0] error_multiplicand;
  logic [2:0]  digit_index;
  logic [1:0]  digit;
  logic [47:0] addend_x;
  logic [47:0] addend_y;
  logic [47:0] addend_z;
  logic        addend_carry;
  logic [47:0] error_sum;
  logic        error_step;
  logic        error_clk;

  assign delay_selected     = delay[record_port];
  assign error_multiplicand = {{16{phase_error[31]}}, phase_error};
  assign digit_index        = mult_kp ? 3'(6'(STEP_KP + MULT_DIGITS - 1) - count)
                                      : 3'(6'(STEP_KI + MULT_DIGITS - 1) - count);
  assign digit              = mult_kp ? frame_kp[2*digit_index +: 2] : frame_ki[2*digit_index +: 2];

  always_comb begin
    addend_x     = '0;
    addend_y     = '0;
    addend_z     = '0;
    addend_carry = 1'b0;
    if (!busy) begin
      addend_x = {record_ns, 16'h0};
      addend_y = {{8{delay_selected[31]}}, delay_selected, 8'h0};
    end else if (at_offset) begin
      addend_x     = error;
      addend_y     = ~chan_time;
      addend_z     = {time_late, 15'h0};
      addend_carry = 1'b1;
    end else if (at_marker) begin
      addend_x     = error;
      addend_y     = ~record_marker;
      addend_carry = 1'b1;
    end else if (at_seconds) begin
      addend_x = error;
      addend_y = {record_seconds, 25'h0};
      addend_z = TIME_OFFSET;
    end else if (mult_kp || mult_ki) begin
      addend_x = error << 2;
      addend_y = digit[1] ? error_multiplicand << 1 : '0;
      addend_z = digit[0] ? error_multiplicand : '0;
    end
  end

  assign error_sum = addend_x + addend_y + addend_z + 48'(addend_carry);

  assign error_step = at_offset || at_marker || at_seconds || ((mult_kp || mult_ki) && filter_on);

  stx_clock_gate u_error_gate (
    .clk     (gclk),
    .enable  (may_accept || error_step || at_filter || at_correction),
    .test_en (test_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (accept || error_step) begin
      error <= error_sum;
    end else if (at_filter || at_correction) begin
      error <= '0;
    end
  end

  // LOOP FILTER
  function automatic logic [31:0] saturate(input logic [47:0] value);
    if (value[47:31] == '0 || value[47:31] == '1) begin
      return value[31:0];
    end
    return value[47] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  logic        error_small;
  logic        jump;
  logic [21:0] correction;                  // e x KP / 2^21, rounded, added every cycle of the spread
  logic [31:0] freq;
  logic [47:0] freq_sum;
  logic        phase_error_clk;
  logic        correction_clk;
  logic        freq_clk;

  assign error_small = error[47:JUMP_LIMIT_LOG2] == '0
                       || (error[47:JUMP_LIMIT_LOG2] == '1 && error[JUMP_LIMIT_LOG2-1:0] != '0);
  assign jump        = at_filter && steer && !error_small;
  assign freq_sum    = {{16{freq[31]}}, freq} + {{8{error[47]}}, error[47:8]} + 48'(error[7]);

  stx_clock_gate u_phase_error_gate (
    .clk     (gclk),
    .enable  (at_filter || !rst_n),
    .test_en (test_en),
    .gclk    (phase_error_clk)
  );

  always_ff @(posedge phase_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 32'd0;
      filter_on   <= 1'b0;
    end else begin
      phase_error <= saturate(error);
      filter_on   <= steer && error_small;
    end
  end

  stx_clock_gate u_correction_gate (
    .clk     (gclk),
    .enable  ((at_correction && filter_on) || at_spread_end || !rst_n),
    .test_en (test_en),
    .gclk    (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= 22'd0;
    end else if (at_spread_end) begin
      correction <= 22'd0;
    end else begin
      correction <= error[42:21] + 22'(error[20]);
    end
  end

  stx_clock_gate u_freq_gate (
    .clk     (gclk),
    .enable  ((at_freq && filter_on) || !rst_n),
    .test_en (test_en),
    .gclk    (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 32'd0;
    end else begin
      freq <= saturate(freq_sum);
    end
  end

  // TIME ACCUMULATOR
  logic [47:0] step;
  logic [23:0] fraction;
  logic        fraction_carry;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= TIME_STEP;
      fraction       <= 24'd0;
      fraction_carry <= 1'b0;
      chan_time      <= 48'd0;
    end else begin
      step                       <= TIME_STEP + {{40{freq[31]}}, freq[31:24]} + {{26{correction[21]}}, correction}
                                    + (jump ? error : 48'd0);
      {fraction_carry, fraction} <= {1'b0, fraction} + {1'b0, freq[23:0]};
      chan_time                  <= chan_time + step + 48'(fraction_carry);
    end
  end

  // HOLDOVER
  logic [31:0] idle_cycles;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 32'd0;
    end else if (accept) begin
      idle_cycles <= 32'd0;
    end else if (idle_cycles != '1) begin
      idle_cycles <= idle_cycles + 32'd1;
    end
  end

  assign chan_holdover = idle_cycles >= holdover_limit;

  // COUNTERS
  // Events from the stopped datapath are masked, because its state is frozen and not idle.
  logic [31:0] accepted;
  logic [31:0] jumps;
  logic        jump_event;
  logic        write_accepted;
  logic        write_jumps;
  logic        accepted_clk;
  logic        jumps_clk;

  assign jump_event     = jump && enable;
  assign write_accepted = write_strobe && bus_offset == REG_ACCEPTED;
  assign write_jumps    = write_strobe && bus_offset == REG_JUMPS;

  stx_clock_gate u_accepted_gate (
    .clk     (clk),
    .enable  (write_accepted || may_accept || !rst_n),
    .test_en (test_en),
    .gclk    (accepted_clk)
  );

  always_ff @(posedge accepted_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 32'd0;
    end else if (write_accepted) begin
      accepted <= 32'(accept);
    end else if (accept) begin
      accepted <= accepted + 32'd1;
    end
  end

  // The gate opens at every filter step, because the error compare behind a jump is too deep for its enable.
  stx_clock_gate u_jumps_gate (
    .clk     (clk),
    .enable  (write_jumps || (at_filter && steer && enable) || !rst_n),
    .test_en (test_en),
    .gclk    (jumps_clk)
  );

  always_ff @(posedge jumps_clk or negedge rst_n) begin
    if (!rst_n) begin
      jumps <= 32'd0;
    end else if (write_jumps) begin
      jumps <= 32'(jump_event);
    end else if (jump_event) begin
      jumps <= jumps + 32'd1;
    end
  end

  // READ DATA
  logic [15:0] time_high;
  logic [31:0] read_value;
  logic        read_clk;
  logic        snapshot_clk;

  always_comb begin
    case (bus_offset)
      REG_CONTROL:        read_value = {24'd0, port_select, 1'b0, role, enable};
      REG_KP:             read_value = {16'd0, kp};
      REG_KI:             read_value = {16'd0, ki};
      REG_HOLDOVER_LIMIT: read_value = holdover_limit;
      REG_STATUS:         read_value = {29'd0, busy, chan_holdover, chan_qualified};
      REG_FREQ:           read_value = freq;
      REG_TIME_LO:        read_value = chan_time[31:0];
      REG_TIME_HI:        read_value = {16'd0, time_high};
      REG_PHASE_ERROR:    read_value = phase_error;
      REG_ACCEPTED:       read_value = accepted;
      REG_JUMPS:          read_value = jumps;
      default:            read_value = 32'd0;
    endcase
  end

  stx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (bus_valid || !rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= 32'd0;
    end else begin
      rb_rdata <= read_strobe ? read_value : 32'd0;
    end
  end

  stx_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  ((read_strobe && bus_offset == REG_TIME_LO) || !rst_n),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= 16'd0;
    end else begin
      time_high <= chan_time[47:32];
    end
  end

  // OUTPUTS
  assign chan_freq    = freq;
  assign chan_enabled = enable;

endmodule
