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
  // Each port's delay, like its window state and asymmetry below, is clocked by a gate of its own.
  /* verilator lint_off MULTIDRIVEN */
  output logic [PORTS-1:0][31:0]  delay,
  /* verilator lint_on MULTIDRIVEN */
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
  /* verilator lint_off MULTIDRIVEN */
  logic [SUM_BITS-1:0]     port_sum     [PORTS];
  logic [POINTER_BITS-1:0] port_pointer [PORTS];
  logic [PORTS-1:0]        port_full;
  logic [PORTS-1:0][15:0]  asym;                 // written over the register bus
  /* verilator lint_on MULTIDRIVEN */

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

  // Pick data
  // The data has no reset, so its gate has no reset term. Port and found flag are reset and too few for a gate, and
  // keep their multiplexer above.
  logic pick_clk;

  stx_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (phase == PHASE_PICK),
    .test_en (test_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_sample  <= q_smp_data[fetch_quad];
    pick_sum     <= read_sum;
    pick_pointer <= read_pointer;
    pick_full    <= read_full;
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
    logic addr_clk;
    logic wdata_clk;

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

    // Address and write data
    stx_clock_gate u_addr_gate (
      .clk     (clk),
      .enable  (phase == PHASE_READ && hit),
      .test_en (test_en),
      .gclk    (addr_clk)
    );

    stx_clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (phase == PHASE_WRITE && hit),
      .test_en (test_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge addr_clk) begin
      cluster_addr[c] <= {pick_port[0], pick_pointer};
    end

    always_ff @(posedge wdata_clk) begin
      cluster_wdata[c] <= pick_sample;
    end

    for (genvar b = 0; b < CLUSTER_BANKS; b++) begin : g_bank
      stx_echo_bank u_bank (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .select  (cluster_select[c][b]),
        .read    (cluster_read[c]),
        .write   (cluster_write[c]),
        .addr    (cluster_addr[c]),
        .wdata   (cluster_wdata[c]),
        .rdata   (bank_rdata[c * CLUSTER_BANKS + b])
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

  // work_accept keeps its multiplexer on the ungated branch, since the ECO revision's reject counter takes its clock
  // leaf from this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_accept <= 1'b0;
      work_cancel <= 1'b0;
    end else if (phase == PHASE_WRITE) begin
      work_accept <= sample_accept;
      work_cancel <= sample_cancel;
    end else begin
      work_cancel <= work_drop;
    end
  end

  always_ff @(posedge clk) begin
    old_sample <= bank_rdata[work_port[3:1]];
  end

  // Work registers
  // The phase resets to the write phase, so the reset term adds no edge to the registers without a reset.
  logic work_clk;

  stx_clock_gate u_work_gate (
    .clk     (clk),
    .enable  (phase == PHASE_WRITE || !rst_n),
    .test_en (test_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_port <= '0;
    end else begin
      work_port <= pick_port;
    end
  end

  always_ff @(posedge work_clk) begin
    work_full      <= pick_full;
    work_pointer   <= pick_pointer + POINTER_BITS'(1);
    work_full_next <= pick_full | (&pick_pointer);
  end

  // Work sum
  // work_sum is reset because the first write-back phase after reset publishes it before any slot has loaded it.
  logic work_sum_clk;

  stx_clock_gate u_work_sum_gate (
    .clk     (clk),
    .enable  (phase == PHASE_WRITE || (phase == PHASE_OLD && work_accept && work_full) || !rst_n),
    .test_en (test_en),
    .gclk    (work_sum_clk)
  );

  always_ff @(posedge work_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_sum <= '0;
    end else if (phase == PHASE_WRITE) begin
      work_sum <= pick_sum + (sample_accept ? SUM_BITS'(pick_sample) : '0);
    end else begin
      work_sum <= work_sum - SUM_BITS'(old_sample);
    end
  end

  // WRITE-BACK
  // A clear in the write-back cycle wins over the write-back.
  logic commit;

  assign commit = phase == PHASE_WRITE_BACK && work_accept && !work_drop;

  // The gates take the commit without the clear of the slot's port, because that clear opens its port's gate itself
  // and wins in the register.
  logic write_back;

  assign write_back = phase == PHASE_WRITE_BACK && work_accept && !work_cancel;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic state_clk;

    stx_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (echo_clear[p] || (write_back && work_port == 4'(p)) || !rst_n),
      .test_en (test_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_sum[p]     <= '0;
        port_pointer[p] <= '0;
        port_full[p]    <= 1'b0;
      end else if (echo_clear[p]) begin
        port_sum[p]     <= '0;
        port_pointer[p] <= '0;
        port_full[p]    <= 1'b0;
      end else begin
        port_sum[p]     <= work_sum;
        port_pointer[p] <= work_pointer;
        port_full[p]    <= work_full_next;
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

  for (genvar p = 0; p < PORTS; p++) begin : g_delay
    logic publish;
    logic delay_clk;

    assign publish = refresh ? refresh_port == 4'(p) : phase == PHASE_WRITE_BACK && work_port == 4'(p);

    stx_clock_gate u_delay_gate (
      .clk     (clk),
      .enable  (publish || !rst_n),
      .test_en (test_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay[p] <= '0;
      end else begin
        delay[p] <= publish_delay;
      end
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
      refresh_pending <= 1'b0;
      refresh_port    <= '0;
    end else if (asym_write) begin
      refresh_pending <= 1'b1;
      refresh_port    <= bus_index;
    end else if (refresh) begin
      refresh_pending <= 1'b0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_asym
    logic asym_clk;

    stx_clock_gate u_asym_gate (
      .clk     (clk),
      .enable  ((asym_write && bus_index == 4'(p)) || !rst_n),
      .test_en (test_en),
      .gclk    (asym_clk)
    );

    always_ff @(posedge asym_clk or negedge rst_n) begin
      if (!rst_n) begin
        asym[p] <= '0;
      end else begin
        asym[p] <= bus_wdata[15:0];
      end
    end
  end

  // Sample count
  // The gate opens on every write-back that was not cancelled before, without the port select over the quads'
  // clears, and the count keeps the exact commit.
  // An event in the cycle of the clear is counted after it.
  logic samples_clk;

  stx_clock_gate u_samples_gate (
    .clk     (clk),
    .enable  (samples_clear || write_back || !rst_n),
    .test_en (test_en),
    .gclk    (samples_clk)
  );

  always_ff @(posedge samples_clk or negedge rst_n) begin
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

  logic read_clk;

  stx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (bus_valid || !rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= read_value;
    end
  end

endmodule
