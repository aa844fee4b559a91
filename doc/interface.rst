STX backplane timing transceiver: ports and registers
=====================================================

This document states what is seen at the block's ports and registers, fully enough to verify the block from.
The functions behind them, time units, frame format and pipeline depths are in the specification
(STX backplane timing transceiver: specification).

Ports
-----

Lane n of a bus occupies bits [10n+9:10n] of the 10-bit buses and [8n+7:8n] of ``serdes_rx_phase``.
Every SerDes, time bus and AHB-Lite input and output is registered at its pin, except that HREADYOUT and HRESP load
from a decode of ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``.

==================  =====  ===  ==========  ===========================================================
Port                Width  Dir  Clock       Function
==================  =====  ===  ==========  ===========================================================
core_clk            1      in               core clock, 7.5 ns
core_rst_n          1      in               core reset, active low, asynchronous assertion
serdes_rx_data      160    in   core_clk    one received 10-bit word per lane per cycle
serdes_rx_phase     128    in   core_clk    CDR phase code of each word, 1/256 bit a step
serdes_tx_data      160    out  core_clk    one transmitted 10-bit word per lane per cycle
tbus_tod            80     in   core_clk    synthesizer ToD: [79:32] seconds, [31:0] nanoseconds
tbus_tod_valid      1      in   core_clk    ToD valid
tbus_time           48     out  core_clk    active channel's time, valid in the cycle it is at the pins
tbus_freq           32     out  core_clk    active channel's frequency word
tbus_status         8      out  core_clk    see below
hclk                1      in               fabric clock, 10 ns
hresetn             1      in               fabric reset, active low
ahb_hsel            1      in   hclk
ahb_haddr           12     in   hclk        byte address
ahb_htrans          2      in   hclk
ahb_hwrite          1      in   hclk
ahb_hsize           3      in   hclk        only 3'b010 (word) is performed
ahb_hburst          3      in   hclk        ignored; each beat is a single transfer
ahb_hprot           4      in   hclk        ignored
ahb_hmastlock       1      in   hclk        ignored
ahb_hwdata          32     in   hclk
ahb_hready          1      in   hclk
ahb_hrdata          32     out  hclk
ahb_hreadyout       1      out  hclk
ahb_hresp           1      out  hclk        0 OKAY, 1 ERROR
scan_en             1      in               scan shift enable and clock gate test enable, 0 in functional mode
test_mode           1      in               reset synchronizer bypass, 0 in functional mode
scan_in             32     in               chain inputs
scan_out            32     out              chain outputs, tied low until the chains are stitched
==================  =====  ===  ==========  ===========================================================

``tbus_status``:

====  ===============================================================================
Bit   Meaning
====  ===============================================================================
1:0   number of the channel on the time bus (0 while ACTIVE is DPLL_CHANNELS or more)
2     active channel enabled
3     active channel qualified
4     active channel in holdover
7:5   0
====  ===============================================================================

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

* An IDLE or BUSY transfer, or one with ``ahb_hsel`` low, gets a zero-wait OKAY.
* A NONSEQ or SEQ transfer waits from its first data cycle (HREADYOUT low) until the core has performed it, then ends
  with HREADYOUT high and HRESP OKAY; a read's HRDATA is valid in that cycle.
  In functional mode a transfer waits 11 to 15 ``hclk`` cycles: two synchronizers each way and the eight-cycle
  register bus.
* A transfer is answered with ERROR (HRESP high for two cycles, HREADYOUT low then high) and never performed if its
  size is not a word, its address is not word-aligned, or the core domain is in reset when it starts or while it
  waits.
* HREADYOUT and HRESP take ``hresetn`` at ``hclk`` edges: they are high and low from the first edge that samples it
  low.
  ``hresetn`` may fall at any time and must then stay low for at least two ``hclk`` edges; it rises just after an
  ``hclk`` edge, as AHB-Lite requires, and is timed as an ``hclk`` input.
  A transfer that starts in the first cycle after ``hresetn`` rises therefore already waits, while the rest of the
  bridge leaves reset through its synchronizer.
  The bridge holds the first transfer that it passes to the core after the reset for at least 24 ``hclk`` cycles; a
  transfer answered with ERROR before it (size, alignment or core reset) is answered at once and does not end the
  hold (see the specification, Reset of one domain alone).
* Every mapped or unmapped word address accepts a transfer.
  Unmapped addresses read 0; writes to them and to read-only registers are ignored.

Registers
---------

Addresses are byte addresses.
Fields not listed read 0 and ignore writes.
Counters wrap, except the 8-bit error counters, which saturate.
Writing any value to a counter clears it; an event in the same cycle as the clear is counted after it (the counter
reads 1).
A 48-bit value is read low word first: reading the low word loads a snapshot of the high word, and reading the high
word returns the snapshot.
Each unit has one snapshot register for each 48-bit value it offers.

Global (0x000 to 0x0FF)
~~~~~~~~~~~~~~~~~~~~~~~

========  ================  ===  ===========  =========================================================
Address   Name              R/W  Reset        Contents
========  ================  ===  ===========  =========================================================
0x000     ID                R    0x5354_0001  block identifier and revision
0x004     CONFIG            R    fixed        [3:0] DPLL_CHANNELS, [12:8] number of ports (16)
0x008     LOCAL_TIME_LO     R    0            local time [31:0], loads the snapshot
0x00C     LOCAL_TIME_HI     R    0            snapshot of local time [47:32] in [15:0]
0x010     ACTIVE            RW   0            [1:0] the channel on the time bus; a value of DPLL_CHANNELS
                                              or more is kept and selects channel 0
0x080     ECHO_VALID        R    0            [15:0] delay valid of ports 0 to 15
0x084     ECHO_REJECTS      RW   0            base revision: reserved, reads 0, writes ignored;
                                              ECO revision: [7:0] samples rejected, saturating at 255,
                                              cleared by any write
0x088     ECHO_SAMPLES      RW   0            counter: samples taken into a window by the echo engine
0x100+4p  DELAY(p)          R    0            published one-way delay of port p, 32-bit signed, 1/256 ns;
                                              (sum >> 8) - ASYM, also while not valid; republished in
                                              each of the port's slots, so a window clear reaches it at
                                              the port's next slot, at most 64 cycles after the echo
                                              engine sees the clear
0x140+4p  ASYM(p)           RW   0            [15:0] asymmetry constant of port p, signed, 1/256 ns
0x180+4p  ECHO_COUNT(p)     R    0            [7:0] samples in port p's window (0 to 128)
========  ================  ===  ===========  =========================================================

In the ECO revision the echo engine decides on a sample in the cycle that ends at edge t+3 of its slot
(specification, SRAM access), and a rejection is counted in ECHO_REJECTS at that edge.
Where other requests meet a rejection, the outcome is:

* A write to ECHO_REJECTS that the echo engine sees in the decision cycle takes effect together with the rejection.
  The counter is cleared and the rejection counted after the clear, so it reads 1, also when it stood at 255.
* A clear of the port's window (ECHO_CLEAR, a lane disable or a loss of alignment) that reaches the echo engine in
  the decision cycle or earlier cancels the rejection, which is not counted.
  The engine sees ECHO_CLEAR one cycle after the lane sees its write, and a disable two cycles after.
* A clear that reaches the engine after the decision cycle leaves the rejection counted.
  The window is emptied all the same, and the sample is never written.

A window clear never clears ECHO_REJECTS.

DPLL channel c (0x200 + 0x40 c, c below DPLL_CHANNELS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===============  ===  ===========  ===========================================================
Offset  Name             R/W  Reset        Contents
======  ===============  ===  ===========  ===========================================================
0x00    CONTROL          RW   0            [0] ENABLE, [2:1] ROLE (1 active, 2 standby, 3 monitor, 0 acts as
                                           monitor), [7:4] PORT
0x04    KP               RW   0            [15:0] proportional gain
0x08    KI               RW   0            [15:0] integral gain
0x0C    HOLDOVER_LIMIT   RW   0x0001_0000  cycles without a frame before holdover
0x10    STATUS           R    0            [0] qualified, [1] holdover, [2] busy
0x14    FREQ             R    0            frequency word, 32-bit signed, 2^-40 ns a cycle
0x18    TIME_LO          R    0            accumulator [31:0], loads the snapshot
0x1C    TIME_HI          R    0            snapshot of accumulator [47:32] in [15:0]
0x20    PHASE_ERROR      R    0            last phase error, saturated to 32-bit signed, 2^-16 ns
0x24    ACCEPTED         RW   0            counter: frames taken
0x28    JUMPS            RW   0            counter: phase steps
======  ===============  ===  ===========  ===========================================================

A write of CONTROL that changes PORT takes effect at once.
A frame of the old port still in the gather stages is discarded by the port check, and the first frame seen from the
new port is only recorded (specification, DPLL channels).
A write of ACTIVE while frames are in flight changes only which channel is shown on the time bus, from one cycle to the
next; no channel's state is touched.

Lane n (0x400 + 0x40 n)
~~~~~~~~~~~~~~~~~~~~~~~

======  ===============  ===  =========  ===========================================================
Offset  Name             R/W  Reset      Contents
======  ===============  ===  =========  ===========================================================
0x00    CONTROL          RW   0          [0] ENABLE, [1] ECHO_ENABLE, [2] ECHO_CLEAR (write 1; reads 0)
0x04    FRAME_INTERVAL   RW   32         [15:0] cycles between frame starts; below 32 acts as 32
0x08    ECHO_INTERVAL    RW   64         [15:0] least cycles between requests; below 64 acts as 64
0x0C    STATUS           R    0          [0] aligned, [4:1] offset, [5] reply pending, [7:6] queue depth
0x10    RX_SYMBOLS       RW   0          16-bit counter: symbols decoded while aligned
0x14    RX_GOOD_FRAMES   RW   0          16-bit counter
0x18    RX_ERRORS        RW   0          four 8-bit saturating counters: [7:0] CODE, frames dropped for a code error
                                         or cut by a marker; [15:8] CRC, frames dropped for a CRC error; [23:16]
                                         LOST, losses of alignment; [31:24] DROPS, samples dropped at a full queue.
                                         A write clears all four.
0x1C    TX_FRAMES        RW   0          16-bit counter
0x20    RX_STAMP_LO      R    0          marker time M of the last marker [31:0], loads the snapshot
0x24    RX_STAMP_HI      R    0          snapshot of M [47:32]
0x28    RX_CAPTURE       R    0          local time [31:0] in the cycle that stamp became valid
======  ===============  ===  =========  ===========================================================

Meeting requests
----------------

Where two requests meet on one register or resource, the outcome is:

* A counter cleared by a write in the cycle of an event reads 1 afterwards.
* A snapshot belongs to its unit, not to the master: reading one value's low word and then another unit's does not
  disturb it, but a second read of the same low word replaces it.
* FRAME_INTERVAL or ECHO_INTERVAL written while a frame is being sent: the frame in progress completes unchanged;
  the new value governs the interval count in progress from the next cycle.
* CONTROL.ENABLE cleared mid-frame: the frame being received is dropped uncounted; the transmitted frame is cut and the
  lane sends K28.0 from the next cycle. A pending reply is dropped. Setting it again restarts both sides from idle,
  and markers in the first 8 cycles are ignored.
* ECHO_CLEAR while the port's sample is in flight: the sample is discarded and the window restarts empty.
* CONTROL.PORT changed while a frame is being taken: the frame being processed completes with its own port's delay;
  nothing of the new port is taken before the channel's busy time ends.
* KP or KI written while a taken frame is in the phase detector or loop filter: that frame uses the old or the new
  value, whole.
* CONTROL.ROLE written while a taken frame is in the phase detector or loop filter: the role in force at its filter
  step (cycle t+4 in the specification, Loop filter) decides its jump, correction and frequency step together.
* ACTIVE changed: the time bus shows the new channel from one cycle to the next.
* ASYM(p) written: DELAY(p) follows within 2 cycles.
