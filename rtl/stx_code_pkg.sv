// Line code functions of the lanes: 8b/10b tables, running disparity and the frame CRC.
package stx_code_pkg;

  // IDLE SYMBOL
  localparam logic [9:0] K28_0_RDN = 10'b0010111100;  // bit 0 is the first bit on the line
  localparam logic [9:0] K28_0_RDP = 10'b1101000011;

  // Sub-blocks below are written in line order (abcdei, fghj) and reversed on assembly.
  // Codes marked in these masks are complemented at positive running disparity.
  localparam logic [31:0] FLIP6 = 32'b1110_1001_1000_0001_1000_0001_1001_0111;
  localparam logic [7:0]  FLIP4 = 8'b1001_1001;

  // 5B/6B TABLE
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  code6 = 6'b100111;
      5'd1:  code6 = 6'b011101;
      5'd2:  code6 = 6'b101101;
      5'd3:  code6 = 6'b110001;
      5'd4:  code6 = 6'b110101;
      5'd5:  code6 = 6'b101001;
      5'd6:  code6 = 6'b011001;
      5'd7:  code6 = 6'b111000;
      5'd8:  code6 = 6'b111001;
      5'd9:  code6 = 6'b100101;
      5'd10: code6 = 6'b010101;
      5'd11: code6 = 6'b110100;
      5'd12: code6 = 6'b001101;
      5'd13: code6 = 6'b101100;
      5'd14: code6 = 6'b011100;
      5'd15: code6 = 6'b010111;
      5'd16: code6 = 6'b011011;
      5'd17: code6 = 6'b100011;
      5'd18: code6 = 6'b010011;
      5'd19: code6 = 6'b110010;
      5'd20: code6 = 6'b001011;
      5'd21: code6 = 6'b101010;
      5'd22: code6 = 6'b011010;
      5'd23: code6 = 6'b111010;
      5'd24: code6 = 6'b110011;
      5'd25: code6 = 6'b100110;
      5'd26: code6 = 6'b010110;
      5'd27: code6 = 6'b110110;
      5'd28: code6 = 6'b001110;
      5'd29: code6 = 6'b101110;
      5'd30: code6 = 6'b011110;
      default: code6 = 6'b101011;
    endcase
  endfunction

  // 3B/4B TABLE
  function automatic logic [3:0] code4(input logic [2:0] y);
    case (y)
      3'd0:    code4 = 4'b1011;
      3'd1:    code4 = 4'b1001;
      3'd2:    code4 = 4'b0101;
      3'd3:    code4 = 4'b1100;
      3'd4:    code4 = 4'b1101;
      3'd5:    code4 = 4'b1010;
      3'd6:    code4 = 4'b0110;
      default: code4 = 4'b1110;
    endcase
  endfunction

  // INVERSE TABLES
  // Patterns that no data byte produces map to any value; the receiver catches them by encoding again.
  function automatic logic [4:0] value6(input logic [5:0] code);
    case (code)
      6'b000101: value6 = 5'd23;
      6'b000110: value6 = 5'd8;
      6'b000111: value6 = 5'd7;
      6'b001001: value6 = 5'd27;
      6'b001010: value6 = 5'd4;
      6'b001011: value6 = 5'd20;
      6'b001100: value6 = 5'd24;
      6'b001101: value6 = 5'd12;
      6'b001110: value6 = 5'd28;
      6'b010001: value6 = 5'd29;
      6'b010010: value6 = 5'd2;
      6'b010011: value6 = 5'd18;
      6'b010100: value6 = 5'd31;
      6'b010101: value6 = 5'd10;
      6'b010110: value6 = 5'd26;
      6'b010111: value6 = 5'd15;
      6'b011000: value6 = 5'd0;
      6'b011001: value6 = 5'd6;
      6'b011010: value6 = 5'd22;
      6'b011011: value6 = 5'd16;
      6'b011100: value6 = 5'd14;
      6'b011101: value6 = 5'd1;
      6'b011110: value6 = 5'd30;
      6'b100001: value6 = 5'd30;
      6'b100010: value6 = 5'd1;
      6'b100011: value6 = 5'd17;
      6'b100100: value6 = 5'd16;
      6'b100101: value6 = 5'd9;
      6'b100110: value6 = 5'd25;
      6'b100111: value6 = 5'd0;
      6'b101000: value6 = 5'd15;
      6'b101001: value6 = 5'd5;
      6'b101010: value6 = 5'd21;
      6'b101011: value6 = 5'd31;
      6'b101100: value6 = 5'd13;
      6'b101101: value6 = 5'd2;
      6'b101110: value6 = 5'd29;
      6'b110001: value6 = 5'd3;
      6'b110010: value6 = 5'd19;
      6'b110011: value6 = 5'd24;
      6'b110100: value6 = 5'd11;
      6'b110101: value6 = 5'd4;
      6'b110110: value6 = 5'd27;
      6'b111000: value6 = 5'd7;
      6'b111001: value6 = 5'd8;
      6'b111010: value6 = 5'd23;
      default:   value6 = 5'd0;
    endcase
  endfunction

  function automatic logic [2:0] value4(input logic [3:0] code);
    case (code)
      4'b1011, 4'b0100: value4 = 3'd0;
      4'b1001:          value4 = 3'd1;
      4'b0101:          value4 = 3'd2;
      4'b1100, 4'b0011: value4 = 3'd3;
      4'b1101, 4'b0010: value4 = 3'd4;
      4'b1010:          value4 = 3'd5;
      4'b0110:          value4 = 3'd6;
      default:          value4 = 3'd7;
    endcase
  endfunction

  // LINE ORDER
  function automatic logic [9:0] reverse10(input logic [9:0] bits);
    for (int i = 0; i < 10; i++) begin
      reverse10[i] = bits[9 - i];
    end
  endfunction

  // ENCODE
  // Running disparity is 1 when positive.
  function automatic logic [9:0] encode_data(input logic [7:0] data, input logic disparity);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;
    x = data[4:0];
    y = data[7:5];
    six = code6(x);
    if (disparity && FLIP6[x]) begin
      six = ~six;
    end
    middle = disparity ^ (FLIP6[x] && x != 5'd7);
    alternate = y == 3'd7 && (middle ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                                     : (x == 5'd17 || x == 5'd18 || x == 5'd20));
    four = alternate ? 4'b0111 : code4(y);
    if (middle && FLIP4[y]) begin
      four = ~four;
    end
    encode_data = reverse10({six, four});
  endfunction

  // DECODE
  function automatic logic [7:0] decode_data(input logic [9:0] symbol);
    logic [9:0] line;
    line = reverse10(symbol);
    decode_data = {value4(line[3:0]), value6(line[9:4])};
  endfunction

  // CODE CHECK
  // A data code of running disparity rd has one of rd's 32 six-bit blocks, and the four-bit block of the
  // disparity after it, with D.x.A7 exactly where the code requires it. Testing membership is far smaller
  // than encoding the decoded byte again.
  function automatic logic data_code_error(input logic [9:0] symbol, input logic disparity);
    logic [9:0] line;
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic       middle;
    logic       alternate;
    logic       six_ok;
    logic       four_ok;
    line = reverse10(symbol);
    six = line[9:4];
    four = line[3:0];
    x = value6(six);
    six_ok = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (six == (disparity && FLIP6[i] ? ~code6(5'(i)) : code6(5'(i)))) begin
        six_ok = 1'b1;
      end
    end
    middle = disparity ^ (FLIP6[x] && x != 5'd7);
    alternate = middle ? (x == 5'd11 || x == 5'd13 || x == 5'd14) : (x == 5'd17 || x == 5'd18 || x == 5'd20);
    four_ok = four == ((alternate ? 4'b0111 : 4'b1110) ^ {4{middle}});
    for (int i = 0; i < 7; i++) begin
      if (four == (middle && FLIP4[i] ? ~code4(3'(i)) : code4(3'(i)))) begin
        four_ok = 1'b1;
      end
    end
    data_code_error = !(six_ok && four_ok);
  endfunction

  // RUNNING DISPARITY
  // Every legal symbol, data or control, leaves the disparity its own count of ones gives.
  function automatic logic disparity_after(input logic [9:0] symbol, input logic disparity);
    logic [3:0] ones;
    ones = '0;
    for (int i = 0; i < 10; i++) begin
      ones = ones + {3'b000, symbol[i]};
    end
    if (ones > 4'd5) begin
      disparity_after = 1'b1;
    end else if (ones < 4'd5) begin
      disparity_after = 1'b0;
    end else begin
      disparity_after = disparity;
    end
  endfunction

  // Running disparity after a data code, which each unbalanced sub-block flips. D.7's 6-bit block is
  // complemented but balanced.
  function automatic logic data_disparity_after(input logic [7:0] data, input logic disparity);
    logic [4:0] x;
    logic [2:0] y;
    x = data[4:0];
    y = data[7:5];
    data_disparity_after = disparity ^ (FLIP6[x] && x != 5'd7) ^ (y == 3'd0 || y == 3'd4 || y == 3'd7);
  endfunction

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc16_byte = value;
  endfunction

endpackage
