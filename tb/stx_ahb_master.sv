module stx_ahb_master
  import stx_model_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  longint      core_cycle,
  input  logic        core_in_reset,   // core_rst_n low now or lately, for the transfer-length check

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  typedef struct {
    int          id;
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } xfer_t;

  xfer_t   queue [$];
  ahb_result_t results [int];
  int      next_id = 1;
  int      errors = 0;
  int      long_waits_expected = 0;   // set after hresetn: the first transfer waits 24 cycles or more
  bit      check_length = 1;
  int      other_wait_max = 2;
  int      longest = 0;               // data-phase cycles of the longest OKAY transfer
  bit      hresetn_seen = 0;

  // BUS STATE
  bit    addr_valid;      // a transfer is in its address phase
  xfer_t addr_xfer;
  bit    data_valid;      // a transfer is in its data phase
  xfer_t data_xfer;
  bit    data_to_dut;
  int    data_cycles;
  bit    error_first;     // first ERROR cycle seen
  int    other_wait;
  longint data_start_cycle;
  int    reset_edges = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hburst = 0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
    addr_valid = 0;
    data_valid = 0;
  end

  // HREADY of the interconnect: the data-phase slave's ready, else high
  always_comb begin
    if (data_valid && data_to_dut) hready = hreadyout;
    else if (data_valid && !data_to_dut && data_xfer.trans[1]) hready = (other_wait == 0);
    else hready = 1'b1;
  end

  // PROTOCOL CHECKS AND BUS STEPPING
  always @(posedge hclk or negedge hresetn or posedge hresetn) begin
    if (hresetn && !hresetn_seen) begin
      // reset just released after an edge: a queued transfer starts in this very cycle
      hresetn_seen = 1;
      if (queue.size() > 0) begin
        xfer_t x;
        x = queue.pop_front();
        addr_valid <= 1;
        addr_xfer <= x;
        hsel <= x.sel;
        htrans <= x.trans;
        haddr <= x.addr;
        hwrite <= x.write;
        hsize <= x.size;
        if (x.id != 0) results[x.id].start_cycle = core_cycle;
      end
    end else if (!hresetn) begin
      hresetn_seen = 0;
      if (data_valid && data_xfer.id != 0 && results.exists(data_xfer.id)) begin
        results[data_xfer.id].aborted = 1;
        results[data_xfer.id].done = 1;
      end
      if (addr_valid && addr_xfer.id != 0 && results.exists(addr_xfer.id)) begin
        results[addr_xfer.id].aborted = 1;
        results[addr_xfer.id].done = 1;
      end
      addr_valid <= 0;
      data_valid <= 0;
      hsel <= 0;
      htrans <= 2'b00;
      long_waits_expected = 1;
    end else begin

      // data phase
      if (data_valid) begin
        data_cycles++;
        if (data_to_dut) begin
          if (!data_xfer.trans[1]) begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
              report($sformatf("AHB: IDLE/BUSY to 0x%03h got HREADYOUT=%b HRESP=%b", data_xfer.addr, hreadyout, hresp));
                end
          end else begin
            if (data_cycles == 1 && hreadyout !== 1'b0) begin
              report($sformatf("AHB: first data cycle of NONSEQ 0x%03h did not wait (HREADYOUT=%b HRESP=%b)",
                     data_xfer.addr, hreadyout, hresp));
                end
            if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
              report($sformatf("AHB: ERROR response to 0x%03h not two cycles (second HREADYOUT=%b HRESP=%b)",
                     data_xfer.addr, hreadyout, hresp));
                end
            if (!error_first && hresp === 1'b1 && hreadyout === 1'b1) begin
              report($sformatf("AHB: ERROR to 0x%03h without its first cycle", data_xfer.addr));
                end
            if ($isunknown({hreadyout, hresp})) begin
              report($sformatf("AHB: HREADYOUT/HRESP unknown"));
                end
            error_first = (hresp === 1'b1 && hreadyout === 1'b0);
          end
        end else if (data_xfer.trans[1] && other_wait > 0) begin
          other_wait--;
        end
      end

      // HREADY high ends the data phase and takes the next address phase
      if (hready) begin
        if (data_valid && data_xfer.id != 0) begin
          ahb_result_t r;
          r = results[data_xfer.id];
          r.done = 1;
          r.error = data_to_dut && (hresp === 1'b1);
          r.rdata = hrdata;
          r.waits = data_cycles;
          r.end_cycle = core_cycle;
          if (data_to_dut && data_xfer.trans[1] && !r.error && !data_xfer.write && $isunknown(hrdata))
            report($sformatf("AHB: read of 0x%03h returned unknown data", data_xfer.addr));
          if (data_to_dut && data_xfer.trans[1] && !r.error && !core_in_reset) begin
            if (long_waits_expected) begin
              if (data_cycles < 24)
                report($sformatf("AHB: first transfer after hresetn ended after %0d cycles, expected 24 or more",
                                 data_cycles));
            end else begin
              if (data_cycles > longest) longest = data_cycles;
              if (check_length && (data_cycles - 1 < 11 || data_cycles - 1 > 15))
                report($sformatf("AHB: transfer to 0x%03h waited %0d hclk cycles, expected 11 to 15", data_xfer.addr,
                                 data_cycles - 1));
            end
          end
          if (data_to_dut && data_xfer.trans[1]) long_waits_expected = 0;
          results[data_xfer.id] = r;
        end
        data_valid <= addr_valid;
        data_xfer <= addr_xfer;
        data_to_dut <= addr_valid && addr_xfer.sel;
        data_cycles = 0;
        error_first = 0;
        other_wait = addr_valid && !addr_xfer.sel && addr_xfer.trans[1] ? $urandom_range(other_wait_max, 0) : 0;
        if (addr_valid && addr_xfer.write) hwdata <= addr_xfer.wdata;
        else if (addr_valid) hwdata <= $urandom;
        if (queue.size() > 0) begin
          xfer_t x;
          x = queue.pop_front();
          addr_valid <= 1;
          addr_xfer <= x;
          hsel <= x.sel;
          htrans <= x.trans;
          haddr <= x.addr;
          hwrite <= x.write;
          hsize <= x.size;
          hburst <= $urandom_range(7, 0);
          hprot <= $urandom_range(15, 0);
          hmastlock <= 0;
          if (x.id != 0) results[x.id].start_cycle = core_cycle;
        end else begin
          xfer_t x;
          x.id = 0;
          x.sel = $urandom_range(1, 0);
          x.trans = 2'b00;
          x.addr = $urandom;
          x.write = $urandom_range(1, 0);
          x.size = 3'b010;
          x.wdata = 0;
          addr_valid <= 1;
          addr_xfer <= x;
          hsel <= x.sel;
          htrans <= x.trans;
          haddr <= x.addr;
          hwrite <= x.write;
          hsize <= x.size;
        end
      end
    end
  end

  // HREADYOUT loads from the pin at an edge, so the check starts at the second edge in reset
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report($sformatf("AHB: during hresetn low HREADYOUT=%b HRESP=%b", hreadyout, hresp));
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  // Watchdog on a stuck data phase
  always @(posedge hclk) begin
    if (hresetn && data_valid && data_cycles > 400) begin
      report($sformatf("AHB: transfer to 0x%03h never completed", data_xfer.addr));
      $display("BENCH FAIL");
      $finish;
    end
  end

  function void report(input string msg);
    errors++;
    if (errors <= 60) $display("ERROR %s", msg);
  endfunction

  // TRANSFERS
  function automatic int post(input logic sel, input logic [1:0] trans, input logic [11:0] addr,
                              input logic write, input logic [2:0] size, input logic [31:0] wdata);
    xfer_t x;
    ahb_result_t r;
    x.id = next_id++;
    x.sel = sel;
    x.trans = trans;
    x.addr = addr;
    x.write = write;
    x.size = size;
    x.wdata = wdata;
    r.done = 0;
    r.error = 0;
    r.aborted = 0;
    r.rdata = 0;
    r.waits = 0;
    r.start_cycle = -1;
    r.end_cycle = -1;
    results[x.id] = r;
    queue.push_back(x);
    return x.id;
  endfunction

  task automatic wait_done(input int id, output ahb_result_t r);
    while (!results[id].done) @(posedge hclk);
    r = results[id];
    results.delete(id);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    ahb_result_t r;
    int id;
    id = post(1, 2'b10, addr, 0, 3'b010, 0);
    wait_done(id, r);
    if (r.error || r.aborted) begin
      report($sformatf("AHB: read of 0x%03h ended with %s", addr, r.error ? "ERROR" : "a reset"));
    end
    data = r.rdata;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    ahb_result_t r;
    int id;
    id = post(1, 2'b10, addr, 1, 3'b010, data);
    wait_done(id, r);
    if (r.error || r.aborted) begin
      report($sformatf("AHB: write of 0x%03h ended with %s", addr, r.error ? "ERROR" : "a reset"));
    end
  endtask

  // Read that also returns the core cycles bounding the register's capture
  task automatic read_timed(input logic [11:0] addr, output logic [31:0] data, output longint c0,
                            output longint c1);
    ahb_result_t r;
    int id;
    id = post(1, 2'b10, addr, 0, 3'b010, 0);
    wait_done(id, r);
    if (r.error || r.aborted) begin
      report($sformatf("AHB: read of 0x%03h ended with %s", addr, r.error ? "ERROR" : "a reset"));
    end
    data = r.rdata;
    c0 = r.start_cycle;
    c1 = r.end_cycle;
  endtask

  task automatic write_timed(input logic [11:0] addr, input logic [31:0] data, output longint c0,
                             output longint c1);
    ahb_result_t r;
    int id;
    id = post(1, 2'b10, addr, 1, 3'b010, data);
    wait_done(id, r);
    if (r.error || r.aborted) begin
      report($sformatf("AHB: write of 0x%03h ended with %s", addr, r.error ? "ERROR" : "a reset"));
    end
    c0 = r.start_cycle;
    c1 = r.end_cycle;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
