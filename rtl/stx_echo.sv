// Echo engine: slot schedule, per-port windows and sums, delay publication and SRAM clusters.
module stx_echo
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // REGISTER BUS
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,

  // GATHER
  output logic        echo_fetch,
  output logic [3:0]  echo_fetch_port,
  input  logic [QUADS-1:0]        q_smp_valid,
  input  logic [QUADS-1:0][3:0]   q_smp_port,
  input  logic [QUADS-1:0][31:0]  q_smp_data,
  input  logic [PORTS-1:0]        echo_clear,

  // DELAYS
  output logic [PORTS-1:0][31:0]  delay,
  output logic [PORTS-1:0]        delay_valid
);

  localparam int CLUSTERS      = 2;
  localparam int CLUSTER_BANKS = MACROS / CLUSTERS;
  localparam int POINTER_BITS  = $clog2(WINDOW);

  // Slot steps, by the phase of the cycle before the edge that takes them
  localparam logic [1:0] PHASE_PICK       = 2'd1;   // pick register loads
  localparam logic [1:0] PHASE_READ       = 2'd2;   // cluster address and read enable load
  localparam logic [1:0] PHASE_WRITE      = 2'd0;   // cluster write enable and data, work registers load
  localparam logic [1:0] PHASE_OLD        = 2'd2;   // old sample leaves the sum
  localparam logic [1:0] PHASE_WRITE_BACK = 2'd3;   // per-port state and published delay load

  // Register word addresses
  localparam logic [11:2] ECHO_VALID_ADDR   = 10'h020;
  localparam logic [11:2] ECHO_SAMPLES_ADDR = 10'h022;
  localparam logic [11:6] DELAY_PAGE        = 6'h04;
  localparam logic [11:6] ASYM_PAGE         = 6'h05;
  localparam logic [11:6] ECHO_COUNT_PAGE   = 6'h06;

  // PER-PORT STATE
  // The count is not stored: below a full window it equals the pointer, which starts at 0 with it, and a full
  // window reads 128.
  logic [SUM_BITS-1:0]     port_sum     [PORTS];
  logic [POINTER_BITS-1:0] port_pointer [PORTS];
  logic [PORTS-1:0]        port_full;
  logic [PORTS-1:0][15:0]  asym;                 // written over the register bus

  // SLOT SCHEDULE
  logic [1:0] phase;
  logic [3:0] fetch_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      fetch_slot <= '0;
      echo_fetch <= 1'b0;
    end else begin
      phase      <= phase + 2'd1;
      echo_fetch <= phase == 2'd3;
      if (phase == 2'd3) begin
        fetch_slot <= fetch_slot + 4'd1;
      end
    end
  end

  // Even ports first, then odd, so consecutive slots use different macros.
  assign echo_fetch_port = {fetch_slot[2:0], fetch_slot[3]};

  // STATE READ
  // One read port serves the pick and, in the even phases, the delay refresh after an ASYM write.
  logic                    refresh_pending;
  logic [3:0]              refresh_port;
  logic [3:0]              read_port;
  logic [SUM_BITS-1:0]     read_sum;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_full;

  assign read_port    = phase[0] ? echo_fetch_port : refresh_port;
  assign read_sum     = port_sum[read_port];
  assign read_pointer = port_pointer[read_port];
  assign read_full    = port_full[read_port];

  // FETCH
  logic       fetch_cancel;
  logic [1:0] fetch_quad;
  logic       fetch_found;

  assign fetch_quad  = echo_fetch_port[3:2];
  assign fetch_found = q_smp_valid[fetch_quad] && q_smp_port[fetch_quad] == echo_fetch_port;

  // Clear in the fetch cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_cancel <= 1'b0;
    end else begin
      fetch_cancel <= echo_clear[echo_fetch_port];
    end
  end

  // PICK
  logic [3:0]              pick_port;
  logic                    pick_found;
  logic                    pick_cancel;
  logic [31:0]             pick_sample;
  logic [SUM_BITS-1:0]     pick_sum;
  logic [POINTER_BITS-1:0] pick_pointer;
  logic                    pick_full;
  logic                    pick_clear;

  assign pick_clear = echo_clear[pick_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_port   <= '0;
      pick_found  <= 1'b0;
      pick_cancel <= 1'b0;
    end else if (phase == PHASE_PICK) begin
      pick_port   <= echo_fetch_port;
      pick_found  <= fetch_found;
      pick_cancel <= fetch_cancel | echo_clear[echo_fetch_port];
    end else begin
      pick_cancel <= pick_cancel | pick_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_PICK) begin
      pick_sample  <= q_smp_data[fetch_quad];
      pick_sum     <= read_sum;
      pick_pointer <= read_pointer;
      pick_full    <= read_full;
    end
  end

  // ACCEPT
  // Every decision to take a sample into the window is made here. It drives the SRAM write and the sum, count and
  // pointer write-back alike.
  logic sample_cancel;
  logic sample_accept;

  assign sample_cancel = pick_cancel | pick_clear;
  assign sample_accept = pick_found & ~sample_cancel;

  // CLUSTERS
  logic [CLUSTERS-1:0]                    cluster_read;
  logic [CLUSTERS-1:0]                    cluster_write;
  logic [CLUSTERS-1:0][CLUSTER_BANKS-1:0] cluster_select;
  logic [CLUSTERS-1:0][7:0]               cluster_addr;
  logic [CLUSTERS-1:0][31:0]              cluster_wdata;
  logic [MACROS-1:0][31:0]                bank_rdata;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic hit;

    assign hit = pick_port[3] == 1'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cluster_read[c]   <= 1'b0;
        cluster_write[c]  <= 1'b0;
        cluster_select[c] <= '0;
      end else begin
        cluster_read[c]  <= phase == PHASE_READ && hit && pick_found;
        cluster_write[c] <= phase == PHASE_WRITE && hit && sample_accept;
        if (phase == PHASE_READ && hit) begin
          cluster_select[c] <= CLUSTER_BANKS'(1) << pick_port[2:1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (phase == PHASE_READ && hit) begin
        cluster_addr[c] <= {pick_port[0], pick_pointer};
      end
      if (phase == PHASE_WRITE && hit) begin
        cluster_wdata[c] <= pick_sample;
      end
    end

    for (genvar b = 0; b < CLUSTER_BANKS; b++) begin : g_bank
      stx_echo_bank u_bank (
        .clk    (clk),
        .rst_n  (rst_n),
        .select (cluster_select[c][b]),
        .read   (cluster_read[c]),
        .write  (cluster_write[c]),
        .addr   (cluster_addr[c]),
        .wdata  (cluster_wdata[c]),
        .rdata  (bank_rdata[c * CLUSTER_BANKS + b])
      );
    end
  end

  // WORK
  // work_sum holds sum + S from the write phase, then sum + S - O from the old-sample phase until write-back. A slot
  // without an accepted sample carries the port's sum unchanged, for the delay it republishes.
  logic [3:0]              work_port;
  logic                    work_accept;
  logic                    work_cancel;
  logic                    work_clear;
  logic                    work_drop;
  logic                    work_full;
  logic [POINTER_BITS-1:0] work_pointer;
  logic                    work_full_next;
  logic [SUM_BITS-1:0]     work_sum;
  logic [31:0]             old_sample;

  assign work_clear = echo_clear[work_port];
  assign work_drop  = work_cancel | work_clear;

  // work_sum is reset because the first write-back phase after reset publishes it before any slot has loaded it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_port   <= '0;
      work_accept <= 1'b0;
      work_cancel <= 1'b0;
      work_sum    <= '0;
    end else if (phase == PHASE_WRITE) begin
      work_port   <= pick_port;
      work_accept <= sample_accept;
      work_cancel <= sample_cancel;
      work_sum    <= pick_sum + (sample_accept ? SUM_BITS'(pick_sample) : '0);
    end else begin
      work_cancel <= work_drop;
      if (phase == PHASE_OLD && work_accept && work_full) begin
        work_sum <= work_sum - SUM_BITS'(old_sample);
      end
    end
  end

  always_ff @(posedge clk) begin
    old_sample <= bank_rdata[work_port[3:1]];
    if (phase == PHASE_WRITE) begin
      work_full      <= pick_full;
      work_pointer   <= pick_pointer + POINTER_BITS'(1);
      work_full_next <= pick_full | (&pick_pointer);
    end
  end

  // WRITE-BACK
  // A clear in the write-back cycle wins over the write-back.
  logic commit;

  assign commit = phase == PHASE_WRITE_BACK && work_accept && !work_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        port_sum[p]     <= '0;
        port_pointer[p] <= '0;
      end
      port_full <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (echo_clear[p]) begin
          port_sum[p]     <= '0;
          port_pointer[p] <= '0;
          port_full[p]    <= 1'b0;
        end else if (commit && work_port == 4'(p)) begin
          port_sum[p]     <= work_sum;
          port_pointer[p] <= work_pointer;
          port_full[p]    <= work_full_next;
        end
      end
    end
  end

  assign delay_valid = port_full;

  // DELAY PUBLICATION
  // Every slot republishes its port's delay, so a cleared window shows -ASYM from its next slot on. An ASYM write
  // is republished in the next even phase, which the slot pipeline leaves free.
  logic                   refresh;
  logic [3:0]             publish_port;
  logic [SUM_BITS-9:0]    publish_sum;
  logic [31:0]            publish_delay;

  assign refresh       = refresh_pending && !phase[0];
  assign publish_port  = refresh ? refresh_port : work_port;
  assign publish_sum   = refresh ? read_sum[SUM_BITS-1:8] : (work_drop ? '0 : work_sum[SUM_BITS-1:8]);
  assign publish_delay = 32'(publish_sum) - {{16{asym[publish_port][15]}}, asym[publish_port]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (refresh || phase == PHASE_WRITE_BACK) begin
      delay[publish_port] <= publish_delay;
    end
  end

  // REGISTER BUS
  logic        bus_valid;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        asym_write;
  logic        samples_clear;
  logic [31:0] echo_samples;
  logic [3:0]  bus_index;
  logic [31:0] read_value;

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
    bus_wdata <= rb_wdata;
  end

  assign bus_index     = bus_addr[5:2];
  assign asym_write    = bus_valid && bus_write && bus_addr[11:6] == ASYM_PAGE;
  assign samples_clear = bus_valid && bus_write && bus_addr == ECHO_SAMPLES_ADDR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asym            <= '0;
      refresh_pending <= 1'b0;
      refresh_port    <= '0;
    end else if (asym_write) begin
      asym[bus_index] <= bus_wdata[15:0];
      refresh_pending <= 1'b1;
      refresh_port    <= bus_index;
    end else if (refresh) begin
      refresh_pending <= 1'b0;
    end
  end

  // An event in the cycle of the clear is counted after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_samples <= '0;
    end else begin
      echo_samples <= (samples_clear ? '0 : echo_samples) + 32'(commit);
    end
  end

  // READ DATA
  // ECHO_REJECTS is reserved and reads 0 with every other unmapped word.
  always_comb begin
    read_value = '0;
    if (bus_addr == ECHO_VALID_ADDR) begin
      read_value = 32'(port_full);
    end else if (bus_addr == ECHO_SAMPLES_ADDR) begin
      read_value = echo_samples;
    end else if (bus_addr[11:6] == DELAY_PAGE) begin
      read_value = delay[bus_index];
    end else if (bus_addr[11:6] == ASYM_PAGE) begin
      read_value = {16'h0, asym[bus_index]};
    end else if (bus_addr[11:6] == ECHO_COUNT_PAGE) begin
      read_value = {24'h0, port_full[bus_index], port_full[bus_index] ? 7'h0 : port_pointer[bus_index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else if (bus_valid) begin
      rb_rdata <= read_value;
    end
  end

endmodule
