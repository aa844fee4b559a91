package stx_model_pkg;

  // TIME UNITS
  localparam longint TIME_STEP  = 64'h0000_0007_8000;  // 7.5 ns in 2^-16 ns
  localparam longint BIT_TIME   = 64'h0000_0000_C000;
  localparam longint PHASE_TIME = 64'h0000_0000_00C0;
  localparam longint MASK48     = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint NS         = 64'd65536;
  localparam longint BILLION    = 64'd1_000_000_000;

  // FRAME
  localparam int FRAME_BYTES = 22;
  localparam logic [9:0] K28_5_RDN = 10'b0101111100;
  localparam logic [9:0] K28_5_RDP = 10'b1010000011;

  typedef logic [7:0] frame_bytes_t [FRAME_BYTES];

  typedef struct {
    logic [1:0]  echo;
    logic        tod_valid;
    logic [7:0]  seq;
    logic [47:0] seconds;
    logic [31:0] nanoseconds;
    logic [31:0] t1;
    logic [31:0] turnaround;
  } frame_t;

  // CODE TABLES
  // Sub-blocks are kept with bit 0 = a (6b) and bit 0 = f (4b), the order of the line.
  function automatic logic [5:0] rev6(input logic [5:0] v);
    for (int i = 0; i < 6; i++) rev6[i] = v[5 - i];
  endfunction

  function automatic logic [3:0] rev4(input logic [3:0] v);
    for (int i = 0; i < 4; i++) rev4[i] = v[3 - i];
  endfunction

  // 5b/6b code at negative disparity, written abcdei
  function automatic logic [5:0] code6_rdn(input logic [4:0] x, input bit k);
    logic [5:0] t;
    if (k && x == 5'd28) return rev6(6'b001111);
    case (x)
      5'd0:  t = 6'b100111;  5'd1:  t = 6'b011101;  5'd2:  t = 6'b101101;  5'd3:  t = 6'b110001;
      5'd4:  t = 6'b110101;  5'd5:  t = 6'b101001;  5'd6:  t = 6'b011001;  5'd7:  t = 6'b111000;
      5'd8:  t = 6'b111001;  5'd9:  t = 6'b100101;  5'd10: t = 6'b010101;  5'd11: t = 6'b110100;
      5'd12: t = 6'b001101;  5'd13: t = 6'b101100;  5'd14: t = 6'b011100;  5'd15: t = 6'b010111;
      5'd16: t = 6'b011011;  5'd17: t = 6'b100011;  5'd18: t = 6'b010011;  5'd19: t = 6'b110010;
      5'd20: t = 6'b001011;  5'd21: t = 6'b101010;  5'd22: t = 6'b011010;  5'd23: t = 6'b111010;
      5'd24: t = 6'b110011;  5'd25: t = 6'b100110;  5'd26: t = 6'b010110;  5'd27: t = 6'b110110;
      5'd28: t = 6'b001110;  5'd29: t = 6'b101110;  5'd30: t = 6'b011110;  default: t = 6'b101011;
    endcase
    return rev6(t);
  endfunction

  // 3b/4b code at negative disparity, written fghj
  function automatic logic [3:0] code4_rdn(input logic [2:0] y, input bit k, input bit alt);
    logic [3:0] t;
    if (k) begin
      case (y)
        3'd0: t = 4'b1011;  3'd1: t = 4'b0110;  3'd2: t = 4'b1010;  3'd3: t = 4'b1100;
        3'd4: t = 4'b1101;  3'd5: t = 4'b0101;  3'd6: t = 4'b1001;  default: t = 4'b0111;
      endcase
    end else begin
      case (y)
        3'd0: t = 4'b1011;  3'd1: t = 4'b1001;  3'd2: t = 4'b0101;  3'd3: t = 4'b1100;
        3'd4: t = 4'b1101;  3'd5: t = 4'b1010;  3'd6: t = 4'b0110;
        default: t = alt ? 4'b0111 : 4'b1110;
      endcase
    end
    return rev4(t);
  endfunction

  function automatic int ones(input logic [9:0] v);
    int n = 0;
    for (int i = 0; i < 10; i++) n += v[i];
    return n;
  endfunction

  // ENCODER
  // rd is 1 for positive running disparity
  function automatic logic [9:0] encode(input logic [7:0] b, input bit k, inout bit rd);
    logic [5:0] s6;
    logic [3:0] s4;
    int n6, n4;
    bit alt;
    s6 = code6_rdn(b[4:0], k);
    n6 = 0;
    for (int i = 0; i < 6; i++) n6 += s6[i];
    if (rd && (n6 != 3 || s6 == rev6(6'b111000))) s6 = ~s6;
    if (n6 != 3) rd = !rd;
    alt = (!rd && (b[4:0] == 17 || b[4:0] == 18 || b[4:0] == 20)) ||
          ( rd && (b[4:0] == 11 || b[4:0] == 13 || b[4:0] == 14));
    s4 = code4_rdn(b[7:5], k, alt);
    n4 = 0;
    for (int i = 0; i < 4; i++) n4 += s4[i];
    if (rd && (n4 != 2 || s4 == rev4(4'b1100) || k)) s4 = ~s4;
    if (n4 != 2) rd = !rd;
    return {s4, s6};
  endfunction

  // CODE TABLES FILLED ONCE
  class code_table;
    logic [9:0] enc_code [2][2][256];   // [rd][k][byte]
    bit         enc_rd   [2][2][256];
    int         dec_index [2][1024];    // -1 invalid, else {k, byte}
    bit         dec_rd    [2][1024];

    function new();
      bit r;
      foreach (dec_index[i, j]) dec_index[i][j] = -1;
      for (int rd = 0; rd < 2; rd++)
        for (int k = 0; k < 2; k++)
          for (int v = 0; v < 256; v++) begin
            r = rd[0];
            enc_code[rd][k][v] = encode(v[7:0], k[0], r);
            enc_rd[rd][k][v] = r;
            if (k == 0 || v == 8'h1C || v == 8'h3C || v == 8'h5C || v == 8'h7C || v == 8'h9C ||
                v == 8'hBC || v == 8'hDC || v == 8'hFC || v == 8'hF7 || v == 8'hFB ||
                v == 8'hFD || v == 8'hFE) begin
              dec_index[rd][enc_code[rd][k][v]] = k * 256 + v;
              dec_rd[rd][enc_code[rd][k][v]] = r;
            end
          end
    endfunction

    function logic [9:0] enc(input logic [7:0] b, input bit k, inout bit rd);
      logic [9:0] c;
      c = enc_code[rd][k][b];
      rd = enc_rd[rd][k][b];
      return c;
    endfunction

    // Returns -1 for a code error; the disparity then follows the symbol's count of ones.
    function int dec(input logic [9:0] c, inout bit rd);
      int i;
      i = dec_index[rd][c];
      if (i >= 0) rd = dec_rd[rd][c];
      else if (ones(c) > 5) rd = 1;
      else if (ones(c) < 5) rd = 0;
      return i;
    endfunction
  endclass

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] b);
    logic [15:0] c;
    c = crc ^ {b, 8'h00};
    for (int i = 0; i < 8; i++) c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  function automatic logic [15:0] frame_crc(input frame_bytes_t fb);
    logic [15:0] c = 16'hFFFF;
    for (int i = 0; i < 20; i++) c = crc16_byte(c, fb[i]);
    return c;
  endfunction

  function automatic frame_bytes_t pack_frame(input frame_t f);
    frame_bytes_t fb;
    logic [15:0] c;
    fb[0] = {5'b0, f.tod_valid, f.echo};
    fb[1] = f.seq;
    for (int i = 0; i < 6; i++) fb[2 + i] = f.seconds[47 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) fb[8 + i] = f.nanoseconds[31 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) fb[12 + i] = f.t1[31 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) fb[16 + i] = f.turnaround[31 - 8 * i -: 8];
    c = frame_crc(fb);
    fb[20] = c[15:8];
    fb[21] = c[7:0];
    return fb;
  endfunction

  function automatic frame_t unpack_frame(input frame_bytes_t fb);
    frame_t f;
    f.echo = fb[0][1:0];
    f.tod_valid = fb[0][2];
    f.seq = fb[1];
    for (int i = 0; i < 6; i++) f.seconds[47 - 8 * i -: 8] = fb[2 + i];
    for (int i = 0; i < 4; i++) f.nanoseconds[31 - 8 * i -: 8] = fb[8 + i];
    for (int i = 0; i < 4; i++) f.t1[31 - 8 * i -: 8] = fb[12 + i];
    for (int i = 0; i < 4; i++) f.turnaround[31 - 8 * i -: 8] = fb[16 + i];
    return f;
  endfunction

  // TIME ARITHMETIC
  // ToD advanced by a number of nanoseconds, carried into seconds at 10^9
  function automatic logic [79:0] tod_add(input logic [79:0] tod, input longint add_ns);
    longint ns;
    logic [47:0] s;
    s = tod[79:32];
    ns = longint'(tod[31:0]) + add_ns;
    while (ns >= BILLION) begin
      ns -= BILLION;
      s += 1;
    end
    while (ns < 0) begin
      ns += BILLION;
      s -= 1;
    end
    return {s, ns[31:0]};
  endfunction

  // Linear nanoseconds modulo 2^32 of a ToD
  function automatic logic [31:0] tod_linear(input logic [47:0] seconds, input logic [31:0] nanoseconds);
    logic [63:0] p;
    p = 64'(seconds[31:0]) * 64'd1_000_000_000 + 64'(nanoseconds);
    return p[31:0];
  endfunction

  // Local time of cycle n for a reset released at the edge of cycle r
  function automatic longint local_time(input longint n, input longint r);
    if (n <= r + 1) return 0;
    return ((n - r - 1) * TIME_STEP) & MASK48;
  endfunction

  // Marker pin time
  function automatic longint marker_time(input longint lt, input int k, input int p);
    return (lt + k * BIT_TIME + p * PHASE_TIME) & MASK48;
  endfunction

  function automatic logic [31:0] time32(input longint t);
    return t[39:8];
  endfunction

  function automatic longint sext48(input longint t);
    return (t & 64'h0000_8000_0000_0000) ? (t | 64'hFFFF_0000_0000_0000) : (t & MASK48);
  endfunction

  // AHB TRANSFER RESULT
  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    int          waits;          // data-phase cycles, the last included
    longint      start_cycle;    // core cycle at the address-phase edge
    longint      end_cycle;      // core cycle at the completing edge
  } ahb_result_t;

  // REGISTER MAP
  localparam int A_ID            = 'h000;
  localparam int A_CONFIG        = 'h004;
  localparam int A_LOCAL_TIME_LO = 'h008;
  localparam int A_LOCAL_TIME_HI = 'h00C;
  localparam int A_ACTIVE        = 'h010;
  localparam int A_ECHO_VALID    = 'h080;
  localparam int A_ECHO_REJECTS  = 'h084;
  localparam int A_ECHO_SAMPLES  = 'h088;

  function automatic int a_delay(input int p);      return 'h100 + 4 * p; endfunction
  function automatic int a_asym(input int p);       return 'h140 + 4 * p; endfunction
  function automatic int a_echo_count(input int p); return 'h180 + 4 * p; endfunction

  // DPLL CHANNELS
  // The count is the design's own, which the level's design file may set.
  localparam int CHANNELS = stx_pkg::DPLL_CHANNELS;
  localparam logic [31:0] CONFIG_VALUE = {19'h0, 5'd16, 4'h0, 4'(CHANNELS)};

  // Channel that ACTIVE puts on the time bus
  function automatic int active_channel(input int a);
    return a < CHANNELS ? a : 0;
  endfunction

  localparam int C_CONTROL     = 'h00;
  localparam int C_KP          = 'h04;
  localparam int C_KI          = 'h08;
  localparam int C_HOLDOVER    = 'h0C;
  localparam int C_STATUS      = 'h10;
  localparam int C_FREQ        = 'h14;
  localparam int C_TIME_LO     = 'h18;
  localparam int C_TIME_HI     = 'h1C;
  localparam int C_PHASE_ERROR = 'h20;
  localparam int C_ACCEPTED    = 'h24;
  localparam int C_JUMPS       = 'h28;

  function automatic int a_chan(input int c, input int off); return 'h200 + 'h40 * c + off; endfunction

  localparam int L_CONTROL        = 'h00;
  localparam int L_FRAME_INTERVAL = 'h04;
  localparam int L_ECHO_INTERVAL  = 'h08;
  localparam int L_STATUS         = 'h0C;
  localparam int L_RX_SYMBOLS     = 'h10;
  localparam int L_RX_GOOD        = 'h14;
  localparam int L_RX_ERRORS      = 'h18;
  localparam int L_TX_FRAMES      = 'h1C;
  localparam int L_RX_STAMP_LO    = 'h20;
  localparam int L_RX_STAMP_HI    = 'h24;
  localparam int L_RX_CAPTURE     = 'h28;

  function automatic int a_lane(input int n, input int off); return 'h400 + 'h40 * n + off; endfunction

endpackage
