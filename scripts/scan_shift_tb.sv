`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 1024;
  localparam real PERIOD_NS = 40.0;

  // CLOCKS
  // Both clocks share one waveform in shift, falling at every multiple of the period.
  logic clock = 0;
  initial begin
    #(PERIOD_NS / 2.0);
    forever #(PERIOD_NS / 2.0) clock = ~clock;
  end

  // DUT
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [159:0] serdes_tx_data;
  logic [47:0] tbus_time;
  logic [31:0] tbus_freq;
  logic [7:0] tbus_status;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  stx dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .serdes_rx_data  (160'b0),
    .serdes_rx_phase (128'b0),
    .serdes_tx_data  (serdes_tx_data),
    .tbus_tod        (80'b0),
    .tbus_tod_valid  (1'b0),
    .tbus_time       (tbus_time),
    .tbus_freq       (tbus_freq),
    .tbus_status     (tbus_status),
    .hclk            (clock),
    .hresetn         (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'b0),
    .ahb_htrans      (2'b0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'b0),
    .ahb_hprot       (4'b0),
    .ahb_hmastlock   (1'b0),
    .ahb_hwdata      (32'b0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) $fatal(1, "%s: no length for chain %0d", path, chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) $fatal(1, "chain %0d: length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
  end

  // PATTERN
  // Alternating bits, then a walking one, then a pseudo-random run of each chain's own; the last tells a chain
  // from a neighbour and from one a flop longer or shorter.
  localparam int STREAM = 3 * MAX_LENGTH;
  bit stream [CHAINS][STREAM];

  function automatic void build_stream(int chain, int span);
    automatic logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h3b5);
    for (int t = 0; t < 3 * span; t++) begin
      if (t < span) begin
        stream[chain][t] = (t + chain) % 2 == 1;
      end else if (t < 2 * span) begin
        stream[chain][t] = (t - span) == (chain * 7) % span;
      end else begin
        stream[chain][t] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes just after the falling edge; scan_out is sampled a quarter period before the rising edge, where
  // sample j holds the bit that entered j edges earlier.
  int errors [CHAINS];

  initial begin
    int cycles;
    int failed;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) build_stream(chain, longest);
    cycles = 4 * longest;
    for (int j = 0; j < cycles; j++) begin
      #(PERIOD_NS / 8.0);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = j < 3 * longest ? stream[chain][j] : 1'b0;
      #(PERIOD_NS / 8.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = j - length[chain];
        if (first >= 0 && first < 3 * longest && scan_out[chain] !== stream[chain][first]) begin
          if (errors[chain] < 3)
            $display("FAIL chain %0d: cycle %0d scan_out %b, scan_in of cycle %0d was %b", chain, j,
                     scan_out[chain], first, stream[chain][first]);
          errors[chain]++;
        end
      end
      #(PERIOD_NS * 3.0 / 4.0);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d mismatches %0d", chain, length[chain], errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains, %0d cycles", failed, CHAINS, cycles);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
