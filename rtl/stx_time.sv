// Free-running local time and its registers.
module stx_time
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,            // clock gate test enable (scan_en)
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,           // both registers are read-only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rb_rdata,
  output logic [47:0] local_time          // LT(n) in cycle n
);

  localparam logic [11:2] ADDR_LOCAL_TIME_LO = 10'h002;
  localparam logic [11:2] ADDR_LOCAL_TIME_HI = 10'h003;

  // LOCAL TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time <= '0;
    end else begin
      local_time <= local_time + TIME_STEP;
    end
  end

  // REGISTER BUS STAGE
  logic        bus_valid;
  logic        bus_write;
  logic [11:2] bus_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= rb_write;
    bus_addr  <= rb_addr;
  end

  // REGISTERS
  logic [15:0] snapshot;
  logic        snapshot_load;
  logic        read_clk;
  logic        snapshot_clk;

  assign snapshot_load = bus_valid && !bus_write && bus_addr == ADDR_LOCAL_TIME_LO;

  stx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (bus_valid || !rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  stx_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_load || !rst_n),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else begin
      case (bus_addr)
        ADDR_LOCAL_TIME_LO: rb_rdata <= local_time[31:0];
        ADDR_LOCAL_TIME_HI: rb_rdata <= {16'h0000, snapshot};
        default:            rb_rdata <= '0;
      endcase
    end
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= local_time[47:32];
    end
  end

endmodule
