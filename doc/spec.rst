STX backplane timing transceiver: specification
===============================================

The STX block sits on the chassis timing hub and links 16 line-card slots through the SerDes bank on its south edge.
Each of its 16 port lanes receives and sends one 8b/10b symbol per core clock cycle, timestamps every frame marker
against local time, and measures its slot's cable delay by echo.
DPLL channels lock to any slot and drive their time north to the clock synthesizer and the PTP unit.
Registers are reached over AHB-Lite on the west edge.
The ports and registers are specified in the interface document (STX backplane timing transceiver: ports and registers).

The block is one flat level on IHP SG13G2, clocked at 133.3 MHz, with eight RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs.

Clocks and cycles
-----------------

``core_clk`` (7.5 ns) clocks everything except the AHB-Lite slave, which runs on ``hclk`` (10 ns).
The two are asynchronous.
We number core cycles by the rising edge that begins them: edge E(n) begins cycle n.

* A value "at the pins in cycle n" is driven during cycle n and sampled by edge E(n+1).
* An output "at the pins in cycle n" is the value of its port register during cycle n, loaded at edge E(n).

Time
----

All time inside the block is 48-bit unsigned: 32 bits of nanoseconds and 16 bits of fraction (one unit is 2^-16 ns).
It wraps every 2^32 ns (4.29 s).

=====================  ================  =========================
Quantity               Value             48-bit constant
=====================  ================  =========================
Core cycle             7.5 ns            0x0000_0007_8000
Line bit               0.75 ns           0x0000_0000_C000
CDR phase step         0.75/256 ns       0x0000_0000_00C0
=====================  ================  =========================

Echo fields and round-trip samples are 32 bits wide: bits [39:8] of a 48-bit time, in units of 1/256 ns.
They wrap every 16.8 ms.

Local time
~~~~~~~~~~

Local time LT(n) is a free-running count that is 0 after reset and advances 7.5 ns at every edge.
Let E(r) be the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high.
Then LT(n) = 0 for n <= r+1, and LT(n) = (n - r - 1) x 7.5 ns for n > r+1.
This follows from the two-flop reset synchronizer, after which the counter's first step is at E(r+2).

Frame format
------------

A frame is the K28.5 marker followed by 22 data symbols.
Between frames the transmitter sends the idle symbol K28.0.
Frames on one lane start at least 32 cycles apart.

========  =====  =========================================================
Byte      Width  Field
========  =====  =========================================================
0         8      type: [1:0] echo kind (0 none, 1 request, 2 reply), [2] ToD valid, [7:3] zero
1         8      sequence number, incremented by one for every frame sent
2 to 7    48     ToD seconds, most significant byte first
8 to 11   32     ToD nanoseconds (below 10^9), most significant byte first
12 to 15  32     echo t1: the requester's marker time, bits [39:8]
16 to 19  32     echo turnaround t3 - t2 (zero in a request and in a frame with no echo)
20, 21    16     CRC-16, most significant byte first
========  =====  =========================================================

The CRC is CRC-16/CCITT-FALSE: polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, bytes taken most
significant bit first, no final inversion, computed over bytes 0 to 19.
The CRC of the ASCII bytes "123456789" is 0x29B1.

Symbols follow the standard 8b/10b code.
Within a 10-bit symbol, bit 0 is the first bit on the line (the code's bit a), and bit 9 the last (bit j).
K28.5 is 10'b0101111100 at negative running disparity and 10'b1010000011 at positive.
K28.0 is 10'b0010111100 and 10'b1101000011; it is neutral, so an idle line keeps its disparity.
The transmitter starts at negative running disparity after reset and after its lane is enabled.

Lane receive
------------

Every lane accepts one 10-bit word and one 8-bit CDR phase code per cycle, all 16 lanes at once, with no backpressure.
A word's phase code gives the arrival of its first bit after the clock edge in steps of 1/256 bit.

Alignment
~~~~~~~~~

The lane searches the last two words (20 bits) for K28.5 at all ten bit offsets every cycle.
A marker's offset k is the position of its first bit within the word that holds it (0 to 9).

* An unaligned lane becomes aligned at the first marker, and takes its offset as the symbol boundary.
* An aligned lane follows every marker to its offset.
  A marker at the current offset or one bit to either side (offset moved by 1 or 9, modulo 10) is consistent.
  This tracks a slot whose frequency differs from ``core_clk``: at 20 ppm the boundary moves one bit every 37.5 us.
* Alignment is lost after four consecutive frames that are bad (a code or CRC error, or a marker that is not
  consistent), or after 4096 cycles without a marker (markers 4097 or more cycles apart).
  A good frame resets the count of bad ones.
* A lane that loses alignment clears its echo window (see Echo engine), stops offering frames to the DPLL channels, and
  aligns again at the next marker; a marker that cuts the fourth bad frame does not align it.
  A loss keeps a pending reply.

Marker timestamp
~~~~~~~~~~~~~~~~

Let the marker's first bit be bit k of the word at the pins in cycle n, which came with phase code p.
Its pin time is

    M = LT(n) + k x 0.75 ns + p x 0.75/256 ns

computed without a multiplier, since both terms are small tables.
The lane loads M into its stamp register at edge E(n+3), a constant latency of 3 cycles whatever k and p are.
The stamp register is readable (RX_STAMP), and so is the low word of the local time in the cycle the stamp became
valid (RX_CAPTURE), which is LT(n+3)[31:0].
Because M is referenced to the pins, t2 and t4 below, and the marker time handed to the DPLL channels, carry no latency.

Decoding and frames
~~~~~~~~~~~~~~~~~~~

The marker sets the receiver's running disparity (positive after the negative-disparity K28.5, negative after the
other) and starts a frame.
The next 22 symbols are decoded as data.

* A symbol that is not a data code of the current running disparity is a code error.
  The running disparity is then taken from the symbol's own count of ones (more than five positive, fewer negative,
  five unchanged).
* A marker inside a frame ends it as bad and starts a new frame.
  For a marker that starts inside the frame's last data symbol, the frame may also complete first; either is allowed.
* A frame with a code error, or cut short by a marker, is dropped and counted in RX_ERRORS.CODE, whatever its CRC.
  A frame whose CRC is wrong is dropped and counted in RX_ERRORS.CRC.
* A good frame is counted in RX_GOOD_FRAMES.
  If its ToD is valid, its marker time M, ToD seconds [31:0] and nanoseconds form the lane's frame record, and a
  4-bit frame tag is incremented to announce it.
  A good frame whose ToD is not valid leaves the tag alone, so no DPLL channel takes it; its echo field is still used.
  The sequence number is not checked.
* A frame started by a marker that is not consistent is dropped; it is counted only if it also has a code or CRC
  error.
* Every decoded symbol of an aligned lane, frame or idle, is counted in RX_SYMBOLS.
  This is the measure of receive throughput.

Lane transmit
-------------

Each enabled lane starts a frame every FRAME_INTERVAL cycles (values below 32 act as 32).
The marker of a frame is at the pins in cycle m, data byte i in cycle m+1+i, and idle symbols otherwise.
The marker's pin time is LT(m), with no fine part.

* The ToD field is the ``tbus_tod`` value at the pins in cycle m-4, advanced by 4 x 7.5 ns (nanoseconds carried into
  seconds at 10^9). ToD valid is ``tbus_tod_valid`` of the same cycle.
  If the synthesizer's ToD advances 7.5 ns a cycle, the frame therefore carries the ToD of cycle m.
* The echo field is decided in cycle m-4.
  A pending reply is sent first.
  Otherwise a request is sent if ECHO_ENABLE is set and at least ECHO_INTERVAL cycles (values below 64 act as 64) lie
  between the last request's marker and this frame's marker, or if no request has been sent since the lane was enabled.
* A request carries t1 = LT(m)[39:8] and a zero turnaround.
* A reply carries the t1 of the request it answers and the turnaround t3 - t2, where t2 is the request's marker time
  M[39:8] and t3 = LT(m)[39:8].
  A second request that arrives before the reply is sent replaces the first.

A disabled lane, and every lane in reset, sends K28.0 at negative disparity.

Echo samples
~~~~~~~~~~~~

A good reply received at marker time M gives the round-trip sample

    S = t4 - t1 - turnaround,  t4 = M[39:8]

in 32-bit arithmetic modulo 2^32.
It holds only the cable and line-card delay, in both directions, since every time is referenced to the pins.
The sample enters the lane's two-entry queue; a sample that finds the queue full is dropped and counted in
RX_ERRORS.DROPS.
A sample that reaches the queue in the cycle of a clear is discarded and not counted.

Echo engine
-----------

The engine keeps each port's last 128 samples in the SRAMs, a running sum of them, and publishes each port's one-way
delay.

Schedule
~~~~~~~~

A free-running slot counter gives each port a 4-cycle slot in turn: ports 0, 2, 4 to 14, then 1, 3 to 15.
Consecutive slots therefore use different macros (macro m holds ports 2m and 2m+1), and each port has one slot every
64 cycles.
In its slot a port retires the oldest sample of its queue, if it has one.
With all 16 queues fed, the engine retires one sample every 4 cycles.

Window
~~~~~~

Macro m holds port p = 2m + b at addresses {b, slot[6:0]}.
For each port the engine keeps a count (0 to 128), a pointer (7 bits), and a 39-bit sum.
A retired sample S is written at the pointer; the sample it overwrites, O, is read first in the same slot.

    sum' = sum + S - O   if count = 128
    sum' = sum + S       otherwise
    count' = min(count + 1, 128),  pointer' = pointer + 1

The port's delay is valid while count = 128, and is

    DELAY = (sum >> 8) - ASYM

in units of 1/256 ns: the window average halved.
ASYM is a 16-bit signed per-port register for board asymmetry (up to +-128 ns), sign-extended in the subtraction.

Clear
~~~~~

A port's count, pointer, sum and valid flag are cleared when its lane is disabled, when it loses alignment, and when
ECHO_CLEAR is written.
A clear also discards the port's samples in its lane queue and in the gather stage, and cancels the port's slot in
flight: no sum or count write-back from that slot happens after the clear.
The window then refills from the next sample.
A sample overwritten in the SRAM after a clear is never read as O, because the pointer restarts at 0 and each entry is
written before it is read back.

Rejection (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~

In the base revision every sample is accepted, and ECHO_REJECTS is reserved and reads 0.

The ECO revision discards a sample that lies more than one eighth above its port's window average.
The rule applies only while the port's window is full (count = 128), since the average is defined only then.
With the port's sum taken before the sample, a sample S is rejected when

    1024 x S > 9 x sum

in exact integer arithmetic (S unsigned 32-bit, sum 39-bit), which is S > (9/8) x (sum / 128) without rounding.
A round trip that comes out slightly negative wraps to near 2^32, so it is rejected once the window is full.
The decision is made in the sample's own slot, in the cycle that ends at edge t+3 (SRAM access), where the base
revision accepts it.
A clear that the engine sees in that cycle or earlier cancels the slot, which then neither accepts nor rejects.
A clear that it sees later in the slot still stops the write-back, but a rejection already decided stays counted.
A rejected sample is not written to the SRAM, leaves the sum, count and pointer unchanged, and is not counted in
ECHO_SAMPLES.
The port's delay is republished from the unchanged sum.

Each rejection increments ECHO_REJECTS, an 8-bit counter that saturates at 255.
A write to ECHO_REJECTS clears it, whatever the data, and a rejection in the cycle of the write is counted after the
clear.
A core reset clears it too, and a lane's disable, loss of alignment or ECHO_CLEAR does not.

DPLL channels
-------------

There are DPLL_CHANNELS channels: 2 in the base and ECO revisions, set from the trial synthesis, and 3 in the
derivative ``stx_dpll3`` (below).
The count is set per build by the level's design file.
Each has a 48-bit time accumulator that advances every cycle by a step formed from the nominal 7.5 ns, its frequency
word and any phase correction in progress.

Frame selection
~~~~~~~~~~~~~~~

A channel selects one port (CONTROL.PORT).
It takes a frame from that port only if all of these hold:

* the frame's own port number equals the current select,
* its tag differs from the last tag seen from that port since the select last changed (the first tag seen after a
  change is recorded and not taken),
* the lane is aligned and the port's delay is valid (the port is qualified),
* the channel is enabled and not busy with an earlier frame.

After taking a frame a channel takes its next frame no earlier than 48 cycles later, whatever the select does, so the
phase detector and loop filter always work on one frame's fields.
The delay used is that of the frame's own port number.

Phase detector
~~~~~~~~~~~~~~

The frame's ToD is made linear in nanoseconds modulo 2^32:

    L = (seconds[31:0] x 10^9 + nanoseconds) mod 2^32

The reference time at the marker's arrival is R = {L, 16'h0} + (DELAY << 8).
The marker time M is expressed in the channel's time by the offset between the accumulator A and local time taken in
one cycle: A_M = M + (A(n) - LT(n)).
The phase error is

    e = R + TBUS_LEAD - A_M        (48 bits, taken as signed)

where TBUS_LEAD = 2 x 7.5 ns is the depth from the accumulator to the ``tbus_time`` pins.
The accumulator therefore leads by that depth, and ``tbus_time`` in cycle n is the reference time of cycle n.

Loop filter
~~~~~~~~~~~

* If the magnitude of e is 1024 ns (2^26 units) or more, the channel steps its accumulator by e at once and counts a jump.
  The frequency word is unchanged.
* Otherwise the error is taken as a 32-bit signed value and
  the frequency word F (32-bit signed, units of 2^-40 ns per cycle) is updated to F + round((e x KI) / 2^8),
  saturated to 32 bits; and a phase correction of about (e x KP) / 2^16 is spread over the next 32 cycles as
  round((e x KP) / 2^21) a cycle.
  Both divisions round to the nearest value, ties upward.
  Truncation would under-correct every frame by about half a unit and leave F biased upward (about 0.5 ppm with a
  frame taken every 64 cycles), which holdover would then keep.
* A monitor channel computes and records e, but changes neither F nor its accumulator.

A channel takes a frame 29 to 28 + DPLL_CHANNELS cycles after its marker is at the pins.
Counting from that cycle t, the offset A(n) - LT(n) is taken in cycle t+1, a jump is at the ``tbus_time`` pins from
cycle t+8, a correction in cycles t+18 to t+49, and the new frequency word acts on the time at the pins from cycle t+27
(on ``tbus_freq`` from t+25).
Cycles in which the channel is stopped are not counted.

KP and KI are 16-bit unsigned registers.
Because the per-cycle correction is rounded, an error below 2^20/KP units (3.9 ps at KP = 4096) leaves the
proportional path idle, and the loop then wanders within about 25% of its offset.
The testbench locks with KP = 8192 and KI = 65535.

Time accumulator
~~~~~~~~~~~~~~~~

Below the 48-bit time A the channel keeps a 24-bit fraction. Each cycle:

    {carry, frac'} = frac + F[23:0]
    A' = A + 7.5 ns + (F >>> 24) + correction + carry_registered

where the carry enters the next cycle's add.
F spans about +-260 ppm in steps of about 0.12 ppt.
The 48-bit add with carry-in is the only single-cycle loop; everything that forms the step is registered ahead of it.

Roles, qualification and holdover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL.ROLE is active (1), standby (2) or monitor (3).
Active and standby channels steer their accumulators the same way.
The ACTIVE register chooses the channel on ``tbus_time``, ``tbus_freq`` and ``tbus_status``; the switch happens
between two cycles, so every value at the pins comes from one channel.
A channel is qualified while its selected port is aligned and its delay is valid.
A channel that has taken no frame for HOLDOVER_LIMIT cycles is in holdover: it keeps its last frequency word and runs
on it.
A disabled channel stops (its clock is gated) and keeps its state.
When it is enabled again, the first tag it sees is recorded and not taken, as after a select change.

Three channels (derivative)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``stx_dpll3`` has three channels, so that one port can be followed by an active, a standby and a
monitor channel at once, as the requirements plan.
Nothing else differs from the base revision: the ports, the frame handling, the echo engine without the ECO's
rejection rule, the clocks and the register map.

* CONFIG reads 0x0000_1003.
* Channel 2 has the register block of every channel at 0x280 to 0x2BF; the block of a fourth channel (0x2C0 to
  0x2FF) is unmapped.
* ACTIVE takes 0, 1 or 2 to put that channel on the time bus.
  A write of 3 is kept and reads back as 3, and the time bus then shows channel 0, as for every value of
  DPLL_CHANNELS or more.
* A quad's frame register serves the three channels in turn, so a channel's turn comes every third cycle; a frame's
  fields, held at least 7 cycles, still reach every channel at least twice.
* Two channels may select the same port; each takes its frames from it on its own.

Registers and the AHB-Lite bridge
---------------------------------

The slave accepts 32-bit word transfers on ``hclk`` and passes each to ``core_clk`` by a four-phase request and
acknowledge, each through a two-flop synchronizer.

* HREADYOUT and HRESP load from a decode of the raw ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` pins, so an IDLE
  or BUSY transfer gets a zero-wait OKAY and the first data cycle of a NONSEQ or SEQ transfer already waits.
  Every other AHB input is registered at its pin.
* The held address, data and direction change only while request and acknowledge are both low, and ``hresetn`` does
  not clear them.
* A transfer whose size is not a word, or whose address is not word-aligned, or that meets the core domain in reset,
  ends with an ERROR response and is never performed, then or later.
* On the core side, a request is performed once: the core raises acknowledge with the read data, and drops it after it
  sees the request fall.
* Values wider than 32 bits are read through a snapshot of the high word taken when the low word is read.

Reset of one domain alone
-------------------------

Core reset (``core_rst_n`` low):

* Every core-side register, counter and window returns to its reset value; local time restarts from 0.
* The lanes ignore their inputs, the transmitters send K28.0 and ``tbus_time``, ``tbus_freq`` and ``tbus_status`` are 0.
* The hclk side learns of it through a flag that ``core_rst_n`` sets at once and that is released through a
  synchronizer after the core reset ends.
  The flag's value is itself passed through a synchronizer before any ``hclk`` logic uses it.
  Every transfer that meets the flag, waiting or new, ends with ERROR.
* After its reset the core side waits to see the request low before it acts, so a request caught by the reset is never
  performed.

Fabric reset (``hresetn`` low):

* The core keeps running, with every register unchanged.
* The bridge drops the request, answers nothing, and holds the first transfer that it passes to the core after the
  reset in wait states for 24 ``hclk`` cycles, longer than the longest core access plus both synchronizers, and then
  until it sees acknowledge low.
  Only then is the held address reloaded and the request raised.
  A transfer answered with ERROR before that first transfer (size, alignment or core reset) is answered at once and
  does not end the hold.
  A low acknowledge alone does not show that the core is idle, since an access caught by the reset may still be running.
* An access caught by an ``hclk`` reset is either performed or not; the specification leaves that free, and the master
  must write again.

Test modes
----------

In functional mode ``scan_en`` and ``test_mode`` are 0.
In scan shift both are 1, both clocks run at 40 ns, clock gates are open through their test enable, and the reset
synchronizers are bypassed so that resets follow the pins.
Local time then starts counting at the first edge after ``core_rst_n`` rises, not two edges later.
There are 32 scan chains: chain 0 holds the ``hclk`` domain and chains 1 to 31 the ``core_clk`` domain.
In the RTL the scan outputs are tied low; the chains are stitched after the first placement.

Implementation
--------------

Units
~~~~~

============================  ===============  ===========================================================
Module                        Copies           Contents
============================  ===============  ===========================================================
``stx``                       1                port registers of the time bus, unit wiring, test ports
``stx_lane``                  16               ``stx_lane_rx``, ``stx_lane_tx``, lane registers and counters
``stx_quad``                  4                four lanes, first gather stage (DPLL, echo, register read)
``stx_dpll``                  DPLL_CHANNELS    second gather stage, phase detector, loop filter, accumulator
``stx_echo``                  1                slot schedule, per-port sums, delay publication, cluster registers
``stx_echo_bank``             8                one SRAM, its enables and DOUT capture flops
``stx_time``                  1                local time and its registers
``stx_regs``                  1                core side of the handshake, register bus root, global registers
``stx_ahb_bridge``            1                AHB-Lite slave on ``hclk``
``stx_sram_256x32``           8                the kit SRAM, BIST pins tied off, A_DLY tied to 1
``stx_clock_gate``                             ``sg13g2_slgcp_1``
``stx_sync``                                   two-flop synchronizer
``stx_reset_sync``                             reset synchronizer with test bypass
============================  ===============  ===========================================================

Pipelines
~~~~~~~~~

Receive, for a word at the pins in cycle n:

=====  ==========================================================
Edge   Loaded
=====  ==========================================================
n+1    port registers (word, phase code)
n+2    previous word; the 20-bit window is now complete
n+3    comma search result and offset, stamp M, aligned symbol
n+4    decoded byte and error flag
n+5    frame receiver state, CRC
=====  ==========================================================

Local time reaches each lane one cycle late (the quad register) and each channel two cycles late, on ungated clock
branches, and each adds the lost steps back as a constant.
``tbus_tod`` is registered at its pins and reaches the lanes through one more register in each quad.

Register bus
~~~~~~~~~~~~

The root in ``stx_regs`` issues one request at a time: valid, write, word address [11:2] and write data.
Every unit sees it one or two registered stages later, acts on it in that cycle, and loads its read-data register
with the addressed register's value, or 0 if the address is not its own.
The lanes decode the request registered in their quad and return their read data without a register; the quad
registers the OR of its four lanes.
A unit holds its read data until the next request.
The root ORs the units' read data and captures it eight cycles after issue, then raises acknowledge.
A register write takes effect at the edge after the unit sees it; a read's side effects (snapshots) happen there too.

Gather stages
~~~~~~~~~~~~~

Each quad has one frame register set that serves the channels in turn, one channel a cycle.
In its turn a channel's selected lane, if it lies in this quad, is copied with its port number and tag; the channel
then takes the copy from the quad its select names.
A lane keeps one copy of the last good frame's fields, which its receiver also fills.
They stay unchanged from the cycle the tag changes until the next marker is stamped, at least 7 cycles at the
32-cycle minimum frame spacing, and a channel's turn comes every DPLL_CHANNELS cycles, so every channel sees every
tag with its own frame's fields.
A channel takes a frame only when its tag is new, so a later copy whose fields have moved on under the old tag is
never taken.

For the echo engine each quad has one sample register.
The engine names the port of the coming slot two cycles ahead; the quad that holds it copies the lane's oldest
sample, with its port number, and the lane pops it.

SRAM access
~~~~~~~~~~~

A slot that begins at edge E(t) with its pick register runs:

=====  ============================================================
Edge   Action
=====  ============================================================
t      pick: port, sample, pointer, count and sum registered
t+1    cluster registers: address {b, pointer}, read enable
t+2    macro read
t+3    DOUT captured beside the macro; cluster registers: write enable, data
t+4    macro write; old sample O moved to the engine
t+5    new sum, count, pointer
t+6    write-back and published delay
=====  ============================================================

The next slot uses another macro, and the same port's next slot is 64 cycles later, so no bypass is needed.
Only one macro of a cluster is accessed in any cycle.
The macro's clock-to-output is about 5.2 ns at the slow corner, so DOUT is captured in flops beside its pins.

Clock gating
~~~~~~~~~~~~

Every register group with a load enable is clocked through its own ``stx_clock_gate``, so that in normal operation a
register is clocked only in the cycles in which it may change.
A group is the set of registers of one unit that load under exactly one condition, clears included (an echo clear,
a lane disable, a register write).
A group of 8 flops or more gets a gate; a smaller group keeps its load enable as a multiplexer on the ungated branch
of its unit.
The gate's enable is the group's load condition.
For a group whose registers have a reset, it is ORed with that reset, so that they also see a clock edge while the
reset is held; a group without a reset gets no reset term, since it must hold its value through a reset of the other
domain (the bridge's request register during ``hresetn``).
A register loaded in every cycle (pipeline stages, free-running counters) has no load enable and no gate.

The gate's latch is open while the clock is low, so the enable must be settled by the rising edge at the gate, which
comes earlier than the edge at the group's registers by the tree below the gate.
An enable is therefore taken from registers of its own unit through shallow logic.
Where the exact condition is too deep for the gate, the gate takes a wider condition from earlier registers and the
group keeps its exact condition as a multiplexer.
Each gate is placed near its group, and the clock tree is built below it.
In scan shift the test enable (``scan_en``) opens every gate, and in capture the gates follow their enables.

Gated groups:

==================  ==========================================================  ===============================
Unit                Group                                                       Load condition
==================  ==========================================================  ===============================
lane receiver       stamp and capture lead                                      marker found
lane receiver       frame record (seconds, nanoseconds)                         ToD byte taken
lane receiver       echo field                                                  first or echo byte taken
lane receiver       sample queue head, sample queue tail                        pop or push, push
lane transmitter    pending request (t1, t2)                                    request received
lane transmitter    ToD capture                                                 ToD step of the frame
lane transmitter    echo fields (t1, turnaround)                                frame decided or time step
lane transmitter    frame CRC                                                   marker or data byte
lane                frame interval, echo interval                               register write
lane                good-frame counter, transmitted-frame counter               event or register write
lane                symbol counter                                              symbol taken or register write
lane                error counters                                              any error event or clear
lane                stamp high snapshot                                         read of STAMP_LO
quad                frame gather registers                                      channel turn hit
quad                sample register                                             fetch hit
quad                read data                                                   request seen by the lanes
DPLL channel        bus offset and write data                                   request valid
DPLL channel        each loop register (gains, holdover limit)                  write of that register
DPLL channel        record (port, tag, aligned), record fields                  turn, turn or scaling step
DPLL channel        last tag                                                    frame seen
DPLL channel        error, phase error and filter, correction, frequency        their steps of the sequence
DPLL channel        accepted and jump counters                                  event or register write
DPLL channel        read data, snapshots of 48-bit values                       request seen, read of low word
echo engine         pick registers, work registers                              pick phase, write phase
echo engine         cluster address, cluster write data                         read phase hit, write phase hit
echo engine         each port's sum, pointer and full flag                      commit to the port or its clear
echo engine         each port's published delay                                 publication for the port
echo engine         each port's asymmetry                                       write of the port's register
echo engine         sample count                                                commit or clear
echo engine         read data                                                   request seen
local time          read data, high-word snapshot                               request seen, read of low word
echo bank           DOUT capture                                                cycle after the macro's read
register root       request (write, address, data), acknowledge read data       issue, capture
register root       own read data                                               request valid
AHB bridge          request (address, write, data)                              issue
==================  ==========================================================  ===============================

A disabled lane or DPLL channel is also stopped by its unit gate.
Only the groups of the lane receiver and transmitter and of the channel's sequence (record fields, error, filter,
correction, frequency, accumulator) take their clock from the unit's gated clock, so two gates stand in series there.
Everything on the register bus inside a lane or channel (request stage, control and loop registers, intervals,
counters, snapshots, read data) is gated from ``core_clk``, so that a disabled unit still takes writes, clears and
snapshots and returns 0 for a read of another unit.
Disabling a lane first forces its frame record, aligned flag and sample queue to idle from ungated flops, and closes
the unit gate two cycles later.
The gate opens on enable and the lane's state is cleared in the first cycle; markers that reach the pins in the first
8 cycles after the enable takes effect are ignored.

Local time, every port register, the synchronizers, the lane and channel control registers and the free-running
schedule counters stay on ungated branches.
The ECO revision adds no gate: the reject counter's flops hang on existing leaves of the echo engine's ungated branch,
spread so that no leaf goes above the kit's fanout limit of 8, and keep their load enable as a multiplexer.
Leaves are built with at most 6 sinks to leave that room.

Floorplan
~~~~~~~~~

The floorplan and its derivation are in the plan document of this repository (STX floorplan and budgets).

ECO provisions
~~~~~~~~~~~~~~

The ECO revision adds a rejection rule to the echo engine: a sample more than one eighth above its port's window
average is discarded, neither written nor summed, and counted in an 8-bit saturating counter at the reserved address.
The rule applies only to a full window, and depends only on the new sample and the port's current sum, so it is known
before the slot's SRAM write.
The base revision reserves the register address, places the sample and sum registers beside the cluster mouths at a
density near 50%, leaves clock-tree leaves at most 6 sinks, and leaves room for 8 more flops in the chain that passes
the echo engine.
