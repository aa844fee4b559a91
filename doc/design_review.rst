Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading the requirements and the plan alone and
working concrete cases through it.
Every finding that held is listed here with its severity, the fix now in the specification, and the testbench run or
flow report that covers it.
Bench runs are named by their plusargs (``test=NAME``); their results are in the README and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With every AHB input registered, HREADYOUT cannot know of a NONSEQ at the end of its address phase: either stale HRDATA or a wait on every IDLE.
     - HREADYOUT and HRESP load from a decode of the raw ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``; all other inputs are registered.
     - ``test=ahb``: protocol assertions, back-to-back reads, write then read of one register
   * - R2
     - serious
     - Stamp depth subtracted again from the published delay: with a 40 ns cable the locked time runs 22.5 ns behind the reference.
     - Every stamp is referenced to the pins, the transmitted ToD is advanced by its fixed lead, and the published delay has no latency term.
     - ``test=workload``: DELAY equals each port's cable delay within the stamp resolution; ``test=dpll``: phase error settles at zero
   * - R3
     - serious
     - SRAM write of one slot meets the next slot's read when ports 4 and 5 share a macro.
     - Each 4-cycle slot owns its macro and writes in the cycle after its read; even ports first, then odd.
     - Assertion in ``stx_echo_bank``; the saturated ``test=workload``
   * - R4
     - serious
     - A 2^-16 ns step LSB is 2 ppm: a +1 ppm lock dithers and holdover drifts about 1 us/s.
     - 32-bit frequency word in 2^-40 ns a cycle, a 24-bit fraction and a registered carry-in.
     - ``test=dpll``: lock to +1.0 ppm, then holdover keeps FREQ
   * - R5
     - serious
     - A reset of one domain alone breaks the handshake: a zero write, a read one behind, or a write performed after its ERROR.
     - Held address and data change only with request and acknowledge low and survive ``hresetn``; each side waits for the other's signal low; the core-reset flag is set at once and released through a synchronizer.
     - ``test=core_reset`` and ``test=hclk_reset``: each reset 0 to 3 cycles into a transfer, then an access in the first cycle after it
   * - R6
     - serious
     - A disabled lane's queued sample stays valid behind the closed gate and fills the window with copies.
     - The lane returns its record and queue to idle from ungated flops before the gate closes; markers are ignored for 8 cycles after enable.
     - ``test=lane_enable``: disable mid-frame with a sample queued, re-enable with a marker in the first cycle
   * - R7
     - serious
     - A select change pairs a frame in flight with the new port's delay, or passes a third lane.
     - Frames carry port and tag; the delay is fetched by the frame's own port; only new tags from an aligned lane with a valid delay are taken.
     - ``test=dpll``: port switched with a frame in flight and to a port with no link; ``tbus_time`` does not step
   * - R8
     - serious
     - After a relink the window holds stale samples forever (and the ECO rejects every new one).
     - Count, sum and valid clear on disable, loss of alignment and ECHO_CLEAR.
     - ``test=relink``: valid falls and the window refills
   * - R9
     - serious
     - Gather stages were missing from the area budget.
     - One quad register set serves the channels in turn; the budget lists gathers and wrappers.
     - Per-unit counts of the trial synthesis in runs/; utilization after global placement
   * - R10
     - serious
     - The SRAM channel cannot hold the wrapper flops, hold buffers and ties at 60 um.
     - 90 um channel, one address and data register set per cluster, capture flops beside each macro.
     - Channel density after global placement, congestion at the mouths, hold cells
   * - R11
     - minor
     - Requests every 32 cycles overflow the queues.
     - ECHO_INTERVAL has a minimum of 64 cycles; drops are counted.
     - ``test=workload`` at the maximum frame rate: ECHO_DROPS reads 0
   * - R12
     - minor
     - Port registers behind lane clock gates move from the mean clock arrival.
     - Port registers stay on ungated branches; the spread is recorded after the clock tree.
     - The clocks check of the sign-off run and the skew script after clock tree synthesis
   * - R13
     - minor
     - The echo engine's corridor region is too small to hold 50% density for the ECO.
     - The region runs from the corridor into the middle band (about 500 x 500 um).
     - Density map of that region after global placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - ``hresetn`` during a running core access: the bridge sees acknowledge low only because the old access is still running, and takes its late acknowledge as the answer to a new write.
     - After ``hresetn`` the bridge holds its first transfer for 24 ``hclk`` cycles, longer than any core access plus both synchronizers, then waits for acknowledge low.
     - ``test=hclk_reset``: new write right after the reset is performed and read back
   * - S2
     - serious
     - A clear during the port's slot is undone by the slot's write-back, leaving a full sum with count 0, so the refilled delay is doubled.
     - A clear cancels the port's slot in flight, including its write-back, and discards its samples in the lane queue and the gather stage.
     - ``test=relink``: ECHO_CLEAR during the slot; DELAY after refill equals the model
   * - S3
     - serious
     - A slot 20 ppm off frequency moves its comma one bit every 37.5 us; read as loss of alignment, the window never fills.
     - A one-bit move of the marker offset is tracked; alignment is lost only after four bad frames or 4096 cycles without a marker.
     - ``test=lane_errors``: a +20 ppm slot keeps alignment and its window
   * - S4
     - serious
     - The asynchronously set core-reset flag reaches several ``hclk`` flops directly and can give a malformed ERROR or a hung bridge.
     - The flag passes through a synchronizer before any ``hclk`` logic uses it.
     - ``test=core_reset``; the crossings check of the sign-off run
   * - S5
     - serious
     - ``tbus_time`` is late by its output pipeline.
     - The phase detector adds the 2-cycle output depth, so the accumulator leads by it.
     - ``test=dpll``: ``tbus_time`` in cycle n equals the reference time of cycle n
   * - S6
     - serious
     - A select change soon after a taken frame feeds a second frame into a filter still busy with the first.
     - A channel takes no frame for 48 cycles after one is taken, whatever the select does.
     - ``test=dpll``: select changed within a few cycles of a taken frame

Review of the signed-off state
------------------------------

After the base revision (R2) and the ECO revision (E2) were signed off, a review of the landed state found six gaps.
Each is closed by a change and a test or run, or stands as a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 30

   * - #
     - Severity
     - Finding
     - Fix
     - Covered by
   * - C1
     - serious
     - Clock gates closed only while a lane or channel was disabled, so in normal operation no clock was gated and every register with a load enable recirculated through a multiplexer.
     - Every register group of 8 flops or more is gated by its own load enable (specification, Clock gating), after the review below.
     - The clock-gate report, the bench, the equivalence proofs and the sign-off's power figure (runs CG1 to CG3, R4)
   * - C2
     - serious
     - The floorplan sized the core from each run's cell area, so any RTL change moved the die.
     - The outline fixed at freeze stands in the flow's settings; the locked limits hold the die area as a goal.
     - The sign-off's goals check on R4, REL-B and REL-E
   * - C3
     - serious
     - The ECO revision's DRC left out the kit's extra rules that the base ran.
     - Both configurations run every rule set.
     - DRC of R4 and E7 with every rule set
   * - C4
     - minor
     - The ECO equivalence proof had no refuted bad input.
     - The ECO RTL with the reject counter leaving reset at 1 is kept as a case; the echo engine's proof refutes it, the whole block's gives no answer.
     - ``make test-eco-equiv-unit``; ``make test-eco-equiv`` stays a listed miss
   * - C5
     - minor
     - The ECO bench met a write or a clear on a rejection only by chance and ignored lane-queue drops.
     - Directed meeting trials and a model of the drops; the outcomes are in the register map.
     - ``test=echo_reject``
   * - C6
     - minor
     - Two surviving mutants were argued, not shown.
     - Survivors are proved equivalent from reset where they are, or get a better test.
     - The mutant targets of the Makefile; the tag mutant is proved on one quad and both channels

Clock gating review
-------------------

Clock gating throughout (the specification, Clock gating) was an RTL change after freeze.
Before the RTL changed, its plan was reviewed in two passes, each reading only the requirements, the specification
and the written plan of the change, and working cases of enable timing at the gate, reset and test mode, the lane
drain sequence and the ECO's leaves through it.
The second pass read the specification with the first pass's fixes in it.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - With every group of a lane or channel behind its unit gate, a disabled channel never sees the write that enables it again, writes and counter clears to a disabled lane are lost, a STAMP_LO read takes no snapshot, and a frozen read-data register is ORed into every later read.
     - Only the receiver's, transmitter's and channel sequence's groups take the unit's gated clock; every register-bus group of a lane or channel is gated from ``core_clk``.
     - ``test=gating``: configuration and clears while disabled, a stamp read on a disabled lane, a channel enabled again, a read of another unit after a channel is disabled
   * - G2
     - serious
     - The ECO's 8 new flops on one leaf of 6 sinks give 14 loads against the kit's fanout limit of 8.
     - The new flops spread over existing leaves of the echo engine's ungated branch, none above the fanout limit.
     - The ECO revision's sign-off: electrical (fanout) and frozen clock tree
   * - G3
     - serious
     - A reset term in every gate's enable lets the bridge's request register load during ``hresetn`` while the core may still read it.
     - Only groups whose registers have a reset get the reset term.
     - ``test=hclk_reset``: ``hresetn`` during a running core access
   * - G4
     - serious
     - With their multiplexers gone, each port's sum, pointer and full flag load on every commit, so the ECO could no longer stop a rejected sample by a cheap change at those registers.
     - The ECO applies the rejection at the work registers' inputs in the write phase, upstream of every per-port gate, so no gate enable changes.
     - ``test=echo_reject`` on the ECO revision; the equivalence proof of the routed ECO netlist against the ECO RTL
   * - G5
     - minor
     - The table's short load conditions leave out clears, cancels and the end of the DPLL correction spread; an enable taken from them would let a cleared sample commit.
     - A group is defined by every condition that loads it, clears included, and each gate's enable is taken from those conditions in the RTL.
     - ``test=relink`` and ``test=gating``: a clear at every cycle offset of a slot; ``test=dpll``
   * - G6
     - minor
     - The clear in a lane's first enabled cycle does not reach data registers behind group gates (stamp, frame record, pending request).
     - The clear covers the lane's control state (alignment, frame receiver, queue depth, transmit schedule) as before the change; data registers keep their values until loaded, and nothing reads them before that.
     - ``test=lane_enable``; ``test=gating``: a lane disabled and enabled with a stamped marker and a pending reply
   * - G7
     - minor
     - Read-data registers, local time's and the channels' snapshots, the symbol counter and the root's own read data were missing from the table.
     - Added to the table.
     - The clock-gate report: gates, flops behind a group gate and multiplexer count on the stitched netlist

A further remark of the second pass, that the lane and channel gates have no reset term, did not hold: both unit
gates' enables already include their unit's reset.

Review of the three-channel derivative
--------------------------------------

The plan of the derivative ``stx_dpll3`` (three DPLL channels in the base revision's outline) was read against the
requirements and the released design, tracing the quad turn, the channel tags, ACTIVE, the channel register decode,
CONFIG, reset, scan and the third channel's clock gate through the released RTL with three channels.
No fault was found in the RTL; two serious faults were found in the bench that the levels share, and four statements
of the plan were wrong about the released design.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The bench holds its own channel count of 2: at three channels it expects CONFIG 0x0000_1002 and channel 0 on the time bus for ACTIVE = 2, and no run locks three channels.
     - The bench and the model take the count from the design's setting and build CONFIG and the ACTIVE checks from it; the dpll run locks every channel, with channel 2 as a monitor on channel 0's port, and switches ACTIVE to 2 and back in flight.
     - ``test=dpll``: every channel locked and checked against the model, channel 2 as a monitor on channel 0's port, ACTIVE switched 2, 3, 2, 0 twice in flight, a port changed in flight 16 times, channel 1 disabled while the others stay locked, one channel's counters cleared, holdover on every channel, ``FIGURE dpll_channels``; ``test=ahb``: CONFIG and ACTIVE from the count, every channel's block, the block past the last channel unmapped; the derivative's design, bench, coverage and mutant checks
   * - T2
     - serious
     - Locking the channels in the workload run would add 2 to 3 mW to the released revisions' sign-off power, beyond the record check's 2%.
     - The channel figure comes from the dpll run, and the workload run stays as released.
     - ``test=workload`` unchanged; the base level's bench, power and record checks on the released layout (Runs, Three-channel derivative, Bench of three channels)
   * - T3
     - plan
     - The plan said the channel count was chosen per build, that the released builds repeat byte for byte, and that the channels sit side by side in the middle band.
     - The count comes from the design file's define (2 when unset); both released layouts are compared with release 1.0's, DEF and GDS; the third channel is placed freely in the middle band, as the other two are.
     - ``make check-released-layouts`` and its case; run D1 (Runs, Three-channel derivative)
