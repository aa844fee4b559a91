// Core side of the register handshake, register bus root and global registers.
module stx_regs
  import stx_pkg::*;
#(
  parameter int UNITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // HANDSHAKE FROM THE HCLK SIDE
  input  logic        req,                // hclk flop, synchronized here
  input  logic [11:2] req_addr,           // held while req or ack is high
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,          // held while ack is high

  // REGISTER BUS
  output logic        rb_valid,
  output logic        rb_write,
  output logic [11:2] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [UNITS-1:0][31:0] unit_rdata,

  output logic [1:0]  active
);

  localparam logic [11:2] ADDR_ID     = 10'h000;
  localparam logic [11:2] ADDR_CONFIG = 10'h001;
  localparam logic [11:2] ADDR_ACTIVE = 10'h004;

  localparam logic [31:0] ID_VALUE     = 32'h5354_0001;
  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(PORTS), 4'd0, 4'(DPLL_CHANNELS)};

  // Cycles from issue to the capture of the read data.
  localparam logic [3:0] READ_WAIT = 4'd8;

  // REQUEST SYNCHRONIZER
  // The synchronizer resets to 1, so a request still high from before the
  // reset is not taken for a new one.
  logic req_seen;

  stx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // HANDSHAKE
  logic       armed;                      // request seen low since the last issue
  logic [3:0] wait_count;
  logic       issue;
  logic       capture;

  assign issue   = armed && req_seen && !ack && wait_count == 4'd0;
  assign capture = wait_count == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      wait_count <= 4'd0;
      ack        <= 1'b0;
      rb_valid   <= 1'b0;
    end else begin
      rb_valid <= issue;

      if (issue) begin
        armed <= 1'b0;
      end else if (!req_seen) begin
        armed <= 1'b1;
      end

      if (issue) begin
        wait_count <= READ_WAIT;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      if (capture) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // BUS ROOT
  logic request_clk;

  stx_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (issue),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rb_write <= req_write;
    rb_addr  <= req_addr;
    rb_wdata <= req_wdata;
  end

  // GLOBAL REGISTERS
  // The gate opens for every request. ACTIVE shares it and keeps its write condition.
  logic [31:0] own_rdata;
  logic        own_clk;

  stx_clock_gate u_own_gate (
    .clk     (clk),
    .enable  (rb_valid || !rst_n),
    .test_en (test_en),
    .gclk    (own_clk)
  );

  always_ff @(posedge own_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 2'd0;
      own_rdata <= '0;
    end else begin
      case (rb_addr)
        ADDR_ID:     own_rdata <= ID_VALUE;
        ADDR_CONFIG: own_rdata <= CONFIG_VALUE;
        ADDR_ACTIVE: own_rdata <= {30'd0, active};
        default:     own_rdata <= '0;
      endcase
      if (rb_write && rb_addr == ADDR_ACTIVE) begin
        active <= rb_wdata[1:0];
      end
    end
  end

  // READ DATA
  logic [31:0] read_or;

  always_comb begin
    read_or = own_rdata;
    for (int unit = 0; unit < UNITS; unit++) begin
      read_or = read_or | unit_rdata[unit];
    end
  end

  // No reset here: the hclk side may be loading this word when a core reset
  // strikes, and it must not change under it. Its gate has no reset term for
  // the same reason.
  logic answer_clk;

  stx_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (capture),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= read_or;
  end

endmodule
