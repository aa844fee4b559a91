// AHB-Lite slave on hclk and the request side of the register handshake.
module stx_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,            // the pin, released on an hclk edge as AHB-Lite requires
  input  logic        hrst_n,             // hresetn after its synchronizer
  input  logic        core_rst_n,         // core reset after its synchronizer, sets the core-reset flag
  input  logic        test_en,

  // AHB-LITE PINS
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,         // IDLE and BUSY are told apart by bit 1 alone
  input  logic [2:0]  ahb_hburst,         // ignored, every beat is a single transfer
  input  logic [3:0]  ahb_hprot,          // ignored
  input  logic        ahb_hmastlock,      // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // HANDSHAKE
  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,                // core flop, synchronized here
  input  logic [31:0] ack_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Wait cycles of the first transfer after hresetn, longer than the longest
  // core access plus both synchronizers.
  localparam logic [4:0] FIRST_WAIT = 5'd24;

  // SYNCHRONIZERS
  logic ack_seen;

  stx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // The core reset clears the flag at once and releases it two hclk edges
  // after it ends. The flag itself changes asynchronously, so it passes a
  // second synchronizer before any hclk logic reads it.
  logic core_released;
  logic core_up;

  stx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_release (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_released)
  );

  stx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_flag_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_released),
    .q     (core_up)
  );

  // ADDRESS PHASE REGISTERS
  // Loaded while HREADYOUT is high, so they keep the address phase of the
  // transfer that is waiting.
  logic [11:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;

  always_ff @(posedge hclk) begin
    if (ahb_hreadyout) begin
      addr_q  <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q  <= ahb_hsize;
    end
  end

  // TRANSFER STATE
  // HREADYOUT and HRESP are the state: 1/0 idle or completing, 0/0 waiting,
  // 0/1 and 1/1 the two ERROR cycles.
  logic start;
  logic waiting;
  logic fail;
  logic done;
  logic first_pending;                    // no request raised since hresetn
  logic [4:0] first_count;
  logic issue;

  assign start   = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign fail    = !core_up || size_q != SIZE_WORD || addr_q[1:0] != 2'b00;
  assign done    = req && ack_seen;
  assign issue   = waiting && !fail && !req && !ack_seen
                   && (!first_pending || first_count == FIRST_WAIT - 5'd1);

  // The data-phase flops follow the hresetn pin as a synchronous input, not the
  // synchronizer, so that a transfer in the two cycles after the pin rises
  // already waits instead of ending with an OKAY that nothing performs.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= !start;
      ahb_hresp     <= 1'b0;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (fail) begin
      ahb_hresp     <= 1'b1;
    end else if (done) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  // REQUEST
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      req           <= 1'b0;
      first_pending <= 1'b1;
      first_count   <= 5'd0;
    end else begin
      if (issue) begin
        req <= 1'b1;
      end else if (waiting && (fail || done)) begin
        req <= 1'b0;
      end

      if (issue) begin
        first_pending <= 1'b0;
      end

      if (!waiting) begin
        first_count <= 5'd0;
      end else if (first_pending && first_count != FIRST_WAIT - 5'd1) begin
        first_count <= first_count + 5'd1;
      end
    end
  end

  // HELD REQUEST
  // These keep their value through hresetn, since the core may still be
  // reading them for an access caught by the reset, so their gate has no
  // reset term. HWDATA is taken straight from its pins, which the master
  // holds through the wait states.
  logic request_clk;

  stx_clock_gate u_request_gate (
    .clk     (hclk),
    .enable  (issue),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr  <= addr_q[11:2];
    req_write <= write_q;
    req_wdata <= ahb_hwdata;
  end

  // READ DATA
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (waiting && !fail && done) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
