// Shared sizes, time units, frame layout and register map of the STX transceiver.
package stx_pkg;

  // SIZES
  localparam int PORTS         = 16;
  localparam int QUADS         = 4;
  // The level's design file may set the channel count, and the released levels keep 2.
`ifdef STX_DPLL_CHANNELS
  localparam int DPLL_CHANNELS = `STX_DPLL_CHANNELS;
`else
  localparam int DPLL_CHANNELS = 2;
`endif
  localparam int MACROS        = 8;

  // TIME UNITS
  // Time is 48 bits: 32 bits of nanoseconds and 16 bits of fraction.
  localparam logic [47:0] TIME_STEP      = 48'h0000_0007_8000;  // 7.5 ns a cycle
  localparam logic [47:0] BIT_TIME       = 48'h0000_0000_C000;  // 0.75 ns a line bit
  localparam logic [47:0] PHASE_LSB_TIME = 48'h0000_0000_00C0;  // 1/256 of a bit

  // Local time reaches every lane and channel this many cycles late.
  localparam int TIME_PIPE_DEPTH = 2;

  // Marker stamp depth: cycles from the edge that samples the marker's first word
  // at the pins to the edge that loads the stamp register.
  localparam int MARKER_DEPTH = 3;

  // Transmit lead: cycles from the edge that samples tbus_tod for a frame to the
  // cycle in which that frame's marker is at the pins.
  localparam int TX_TOD_LEAD = 4;

  // Cycles between the edge that loads a channel's time accumulator and the cycle
  // in which that value is at the tbus_time pins.
  localparam int TBUS_OUT_DEPTH = 2;

  // FRAME
  localparam logic [9:0] K28_5_RDN = 10'b0101111100;  // bit 0 is the first bit on the line
  localparam logic [9:0] K28_5_RDP = 10'b1010000011;
  localparam logic [7:0] K28_5     = 8'hBC;
  localparam logic [7:0] K28_0     = 8'h1C;             // idle
  localparam int FRAME_BYTES       = 22;                // type to CRC, marker excluded
  localparam int MIN_FRAME_INTERVAL = 32;
  localparam int MIN_ECHO_INTERVAL  = 64;

  localparam logic [1:0] ECHO_NONE    = 2'd0;
  localparam logic [1:0] ECHO_REQUEST = 2'd1;
  localparam logic [1:0] ECHO_REPLY   = 2'd2;

  // ECHO ENGINE
  localparam int WINDOW       = 128;
  localparam int SLOT_CYCLES  = 4;
  localparam int SUM_BITS     = 39;

  // DPLL
  localparam int JUMP_LIMIT_LOG2 = 26;  // phase errors of 1024 ns and more are stepped
  localparam int SPREAD_CYCLES   = 32;
  localparam int DPLL_BUSY_CYCLES = 48;

endpackage
