// One SRAM of the echo window with its enables and DOUT capture flops.
module stx_echo_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        select,             // this macro is the cluster's target
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata               // captured one cycle after the macro read
);

  logic        macro_enable;
  logic        macro_read;
  logic        macro_write;
  logic [31:0] macro_dout;

  // ENABLES
  assign macro_read   = select & read;
  assign macro_write  = select & write;
  assign macro_enable = macro_read | macro_write;

  stx_sram_256x32 u_sram (
    .clk  (clk),
    .men  (macro_enable),
    .wen  (macro_write),
    .ren  (macro_read),
    .addr (addr),
    .din  (wdata),
    .dout (macro_dout)
  );

  // DOUT CAPTURE
  // DOUT settles about 5.2 ns after the read edge at the slow corner, so it is taken at the next edge. DOUT holds
  // between reads, so the capture flops are clocked only in the cycle after a read and hold the same word otherwise.
  logic read_done;
  logic dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_read;
    end
  end

  stx_clock_gate u_dout_gate (
    .clk     (clk),
    .enable  (read_done),
    .test_en (test_en),
    .gclk    (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    rdata <= macro_dout;
  end

  // ACCESS CHECK
  // Read and write together would be a write-through, and means two slots met on one cluster.
  read_write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
