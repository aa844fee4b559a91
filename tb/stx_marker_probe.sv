`timescale 1ns / 1ps

module stx_marker_probe;
  import stx_line_card_pkg::*;

  localparam int PORTS = 16;
  localparam int LATENCY = 3;             // RX_CAPTURE is LT(n+3)
  localparam int PAIR_WINDOW = 16;        // cycles a marker or a load waits for its partner
  localparam int REPORTED = 20;

  // STAMP REGISTERS
  // Loads are counted at the gated clock of each lane's stamp register, so the probe times the edge itself and not
  // a change of value.
  wire  [PORTS-1:0]       stamp_clk;
  wire  [PORTS-1:0]       lane_rst_n;
  wire  [PORTS-1:0][47:0] lane_stamp;
  wire  [PORTS-1:0][31:0] load_count;

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      int count = 0;

      assign stamp_clk[4 * quad + lane] = stx_tb.dut.g_quad[quad].u_quad.g_lane[lane].u_lane.u_rx.stamp_clk;
      assign lane_rst_n[4 * quad + lane] = stx_tb.dut.g_quad[quad].u_quad.g_lane[lane].u_lane.u_rx.rst_n;
      assign lane_stamp[4 * quad + lane] = stx_tb.dut.g_quad[quad].u_quad.g_lane[lane].u_lane.u_rx.stamp;

      always @(posedge stamp_clk[4 * quad + lane]) count++;

      assign load_count[4 * quad + lane] = 32'(count);
    end
  end

  // PAIRING STATE
  typedef struct {
    longint n;
    longint m;
    bit     required;
  } marker_entry_t;

  typedef struct {
    longint c;
    longint m;
  } load_entry_t;

  marker_entry_t waiting_markers [PORTS][$];
  load_entry_t   waiting_loads [PORTS][$];
  longint        last_marker [PORTS];
  int            loads_seen [PORTS];
  bit            rst_n_before [PORTS];

  longint cycle = 0;
  int     measured = 0;
  int     lane_measured [PORTS];
  int     lane_largest [PORTS];
  int     lane_smallest [PORTS];
  int     largest = -1;
  int     smallest = 1 << 30;
  int     off_target = 0;
  int     unloaded = 0;
  int     unpaired = 0;
  int     doubled = 0;
  int     optional_loaded = 0;
  int     optional_skipped = 0;
  int     reset_ticks = 0;
  int     errors = 0;

  initial begin
    for (int l = 0; l < PORTS; l++) begin
      last_marker[l] = -1;
      loads_seen[l] = 0;
      rst_n_before[l] = 0;
      lane_measured[l] = 0;
      lane_largest[l] = -1;
      lane_smallest[l] = 1 << 30;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORTED) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void measure(input int l, input marker_entry_t marker, input longint c);
    int latency;
    latency = int'(c - marker.n);
    measured++;
    lane_measured[l]++;
    if (!marker.required) optional_loaded++;
    if (latency > largest) largest = latency;
    if (latency < smallest) smallest = latency;
    if (latency > lane_largest[l]) lane_largest[l] = latency;
    if (latency < lane_smallest[l]) lane_smallest[l] = latency;
    if (latency != LATENCY) begin
      off_target++;
      fail($sformatf("lane %0d marker of cycle %0d (stamp %012h) first visible in cycle %0d, latency %0d, expected %0d",
                     l, marker.n, marker.m, c, latency, LATENCY));
    end
  endfunction

  // NEW MARKERS
  // The line card's model lists each marker once its word and the next are at the pins. A marker in the first
  // cycles after the lane's enable may be skipped by the design, which the model allows, so it is not required.
  function automatic void take_markers(input int l);
    marker_entry_t found [$];
    int            size;
    size = stx_tb.rx[l].markers.size();
    for (int i = size - 1; i >= 0; i--) begin
      marker_entry_t entry;
      if (stx_tb.rx[l].markers[i].n <= last_marker[l]) break;
      entry.n = stx_tb.rx[l].markers[i].n;
      entry.m = stx_tb.rx[l].markers[i].m;
      entry.required = entry.n >= stx_tb.rx[l].enable_c1 + 8;
      found.push_front(entry);
    end
    foreach (found[i]) begin
      bit paired;
      paired = 0;
      last_marker[l] = found[i].n;
      for (int j = 0; j < waiting_loads[l].size(); j++) begin
        if (waiting_loads[l][j].m == found[i].m) begin
          measure(l, found[i], waiting_loads[l][j].c);
          waiting_loads[l].delete(j);
          paired = 1;
          break;
        end
      end
      if (!paired) waiting_markers[l].push_back(found[i]);
    end
  endfunction

  // NEW LOADS
  // A load counts only with the lane out of reset at the falling edges on both sides of it. The gate runs on every
  // edge in reset and on the edge that ends it.
  function automatic void take_loads(input int l);
    int          count;
    load_entry_t load;
    bit          paired;
    count = int'(load_count[l]) - loads_seen[l];
    loads_seen[l] = int'(load_count[l]);
    if (count == 0) return;
    if (!rst_n_before[l] || lane_rst_n[l] !== 1'b1) begin
      reset_ticks += count;
      return;
    end
    if (count > 1) begin
      doubled++;
      fail($sformatf("lane %0d stamp register clocked %0d times in one cycle", l, count));
    end
    load.c = cycle;
    load.m = longint'(lane_stamp[l]);
    paired = 0;
    for (int i = 0; i < waiting_markers[l].size(); i++) begin
      if (waiting_markers[l][i].m == load.m) begin
        measure(l, waiting_markers[l][i], load.c);
        waiting_markers[l].delete(i);
        paired = 1;
        break;
      end
    end
    if (!paired) waiting_loads[l].push_back(load);
  endfunction

  // PARTNERS OVERDUE
  function automatic void expire(input int l);
    while (waiting_markers[l].size() > 0 && cycle - waiting_markers[l][0].n > PAIR_WINDOW) begin
      marker_entry_t marker;
      marker = waiting_markers[l].pop_front();
      if (marker.required) begin
        unloaded++;
        fail($sformatf("lane %0d marker of cycle %0d (stamp %012h) loaded no stamp within %0d cycles", l, marker.n,
                       marker.m, PAIR_WINDOW));
      end else begin
        optional_skipped++;
      end
    end
    while (waiting_loads[l].size() > 0 && cycle - waiting_loads[l][0].c > PAIR_WINDOW) begin
      load_entry_t load;
      load = waiting_loads[l].pop_front();
      unpaired++;
      fail($sformatf("lane %0d stamp %012h loaded for cycle %0d matches no marker", l, load.m, load.c));
    end
  endfunction

  // SAMPLING
  // The bench counts cycles on the rising core clock edge, so the probe reads its model, the load counts and the
  // registers on the falling edge, where none of them moves.
  always @(negedge stx_tb.core_clk) begin
    if (stx_tb.started) begin
      cycle = stx_tb.cycle;
      for (int l = 0; l < PORTS; l++) begin
        take_markers(l);
        take_loads(l);
        expire(l);
        rst_n_before[l] = lane_rst_n[l] === 1'b1;
      end
    end
  end

  // RESULT
  // Markers still waiting at the end are reported apart. Their loads would come after the run.
  final begin
    int in_flight;
    in_flight = 0;
    for (int l = 0; l < PORTS; l++) begin
      in_flight += waiting_markers[l].size();
      for (int i = 0; i < waiting_loads[l].size(); i++) begin
        unpaired++;
        fail($sformatf("lane %0d stamp %012h loaded for cycle %0d matches no marker", l, waiting_loads[l][i].m,
                       waiting_loads[l][i].c));
      end
      if (lane_measured[l] > 0)
        $display("marker latency lane %0d: %0d markers, %0d to %0d cycles", l, lane_measured[l], lane_smallest[l],
                 lane_largest[l]);
      else
        $display("marker latency lane %0d: no marker measured", l);
    end
    if (measured == 0) begin
      fail("no marker measured");
      $display("marker latency: 0 markers measured, expected %0d", LATENCY);
    end else begin
      $display("marker latency: %0d markers measured, largest %0d cycles, spread %0d cycles, expected %0d", measured,
               largest, largest - smallest, LATENCY);
    end
    $display("marker latency pairs: %0d off %0d cycles, %0d markers without a load, %0d loads without a marker, %0d %s",
             off_target, LATENCY, unloaded, unpaired, doubled, "double loads");
    $display("marker latency holdoff: %0d markers loaded and measured, %0d skipped; %0d in flight at the end, %0d %s",
             optional_loaded, optional_skipped, in_flight, reset_ticks, "reset ticks");
    if (errors == 0) $display("MARKER LATENCY PASS");
    else $display("MARKER LATENCY FAIL (%0d faults)", errors);
  end

endmodule

bind stx_tb stx_marker_probe u_marker_probe ();
