`timescale 1ns / 1ps

module reset_x_tb;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;

  initial forever #3.75 core_clk = ~core_clk;

  initial begin
    #2.1;
    forever #5.0 hclk = ~hclk;
  end

  // DUT
  // Every input is idle: no words on the lanes, no ToD, no AHB transfer, functional mode.
  logic [159:0] serdes_tx_data;
  logic [47:0] tbus_time;
  logic [31:0] tbus_freq;
  logic [7:0] tbus_status;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] scan_out;

  stx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .serdes_rx_data  (160'b0),
    .serdes_rx_phase (128'b0),
    .serdes_tx_data  (serdes_tx_data),
    .tbus_tod        (80'b0),
    .tbus_tod_valid  (1'b0),
    .tbus_time       (tbus_time),
    .tbus_freq       (tbus_freq),
    .tbus_status     (tbus_status),
    .hclk            (hclk),
    .hresetn         (hresetn),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'b0),
    .scan_out        (scan_out)
  );

  // OUTPUT CHECKS
  localparam int PORTS = 8;
  string port_name [PORTS] = '{"serdes_tx_data", "tbus_time", "tbus_freq", "tbus_status", "scan_out",
                               "ahb_hrdata", "ahb_hreadyout", "ahb_hresp"};
  int unknown_samples [PORTS];
  int first_unknown [PORTS];
  int samples [PORTS];
  bit sampling = 0;

  function automatic void check(int port, logic [159:0] value, int width, int cycle);
    logic [159:0] unknown;
    for (int bit_index = 0; bit_index < 160; bit_index++)
      unknown[bit_index] = bit_index < width && $isunknown(value[bit_index]);
    samples[port]++;
    if (unknown == '0) return;
    if (unknown_samples[port] == 0) begin
      string bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--)
        bits = {bits, value[bit_index] === 1'bx ? "x" : value[bit_index] === 1'bz ? "z" : value[bit_index] ? "1" : "0"};
      first_unknown[port] = cycle;
      $display("X %s at cycle %0d after reset: %s", port_name[port], cycle, bits);
    end
    unknown_samples[port]++;
  endfunction

  // Each domain's outputs are sampled at its falling edge, half a cycle after its registers load.
  int core_cycle = 0;
  int hclk_cycle = 0;

  always @(negedge core_clk) if (sampling) begin
    check(0, 160'(serdes_tx_data), 160, core_cycle);
    check(1, 160'(tbus_time), 48, core_cycle);
    check(2, 160'(tbus_freq), 32, core_cycle);
    check(3, 160'(tbus_status), 8, core_cycle);
    check(4, 160'(scan_out), 32, core_cycle);
    core_cycle++;
  end

  always @(negedge hclk) if (sampling) begin
    check(5, 160'(ahb_hrdata), 32, hclk_cycle);
    check(6, 160'(ahb_hreadyout), 1, hclk_cycle);
    check(7, 160'(ahb_hresp), 1, hclk_cycle);
    hclk_cycle++;
  end

  // An output named in +allow_x=PORT,PORT may stay unknown; it is reported all the same.
  function automatic bit allowed(string name);
    string list;
    int start = 0;
    if (!$value$plusargs("allow_x=%s", list)) return 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(start, index - 1) == name) return 1;
        start = index + 1;
      end
    end
    return 0;
  endfunction

  // SEQUENCE
  // Both resets are held for eight cycles of each clock with the clocks running. The core reset is released off
  // its clock edges; hresetn rises just after an hclk edge, as AHB-Lite releases it.
  initial begin
    int cycles;
    int failed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    repeat (8) @(posedge hclk);
    #1.0 hresetn = 1;
    @(posedge core_clk);
    #2.0 core_rst_n = 1;
    sampling = 1;
    wait (core_cycle >= cycles && hclk_cycle >= cycles);
    sampling = 0;

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_samples[port] != 0 && allowed(port_name[port])) begin
        $display("allowed %s unknown in %0d of %0d samples, first at cycle %0d", port_name[port],
                 unknown_samples[port], samples[port], first_unknown[port]);
      end else if (unknown_samples[port] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at cycle %0d", port_name[port],
                 unknown_samples[port], samples[port], first_unknown[port]);
        failed++;
      end else begin
        $display("ok   %s known in all %0d samples", port_name[port], samples[port]);
      end
    end
    if (failed != 0) begin
      $display("RESET X FAIL %0d of %0d outputs unknown after reset", failed, PORTS);
      $fatal(1, "outputs unknown after reset");
    end
    $display("RESET X PASS %0d outputs known for %0d cycles after reset", PORTS, cycles);
    $finish;
  end

endmodule
