Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading the requirements and the plan alone and
working concrete cases through it.
Every finding that held is listed here with its severity, the fix now in the specification, and the testbench run or
flow report that covers it.
Bench runs are named by their plusargs (``test=NAME``); their results are in the README and in runs/.

First review
------------

===  ========  ==================================================  ==================================================  ==========================================
#    Severity  Failing case                                        Fix                                                 Covered by
===  ========  ==================================================  ==================================================  ==========================================
R1   serious   With every AHB input registered, HREADYOUT cannot   HREADYOUT and HRESP load from a decode of the raw   ``test=ahb``: protocol assertions, back-to-
               know of a NONSEQ at the end of its address phase:   ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``;    back reads, write then read of one register
               either stale HRDATA or a wait on every IDLE.        all other inputs are registered.
R2   serious   Stamp depth subtracted again from the published     Every stamp is referenced to the pins, the          ``test=workload``: DELAY equals each port's
               delay: with a 40 ns cable the locked time runs      transmitted ToD is advanced by its fixed lead, and  cable delay within the stamp resolution;
               22.5 ns behind the reference.                       the published delay has no latency term.            ``test=dpll``: phase error settles at zero
R3   serious   SRAM write of one slot meets the next slot's read   Each 4-cycle slot owns its macro and writes in the  Assertion in ``stx_echo_bank``; the
               when ports 4 and 5 share a macro.                   cycle after its read; even ports first, then odd.   saturated ``test=workload``
R4   serious   A 2^-16 ns step LSB is 2 ppm: a +1 ppm lock         32-bit frequency word in 2^-40 ns a cycle, a 24-bit ``test=dpll``: lock to +1.0 ppm, then
               dithers and holdover drifts about 1 us/s.           fraction and a registered carry-in.                 holdover keeps FREQ
R5   serious   A reset of one domain alone breaks the handshake:   Held address and data change only with request and  ``test=core_reset`` and ``test=hclk_reset``:
               a zero write, a read one behind, or a write         acknowledge low and survive ``hresetn``; each side  each reset 0 to 3 cycles into a transfer,
               performed after its ERROR.                          waits for the other's signal low; the core-reset    then an access in the first cycle after it
                                                                   flag is set at once and released through a
                                                                   synchronizer.
R6   serious   A disabled lane's queued sample stays valid behind  The lane returns its record and queue to idle from   ``test=lane_enable``: disable mid-frame with
               the closed gate and fills the window with copies.   ungated flops before the gate closes; markers are   a sample queued, re-enable with a marker in
                                                                   ignored for 8 cycles after enable.                  the first cycle
R7   serious   A select change pairs a frame in flight with the    Frames carry port and tag; the delay is fetched by  ``test=dpll``: port switched with a frame in
               new port's delay, or passes a third lane.           the frame's own port; only new tags from an         flight and to a port with no link;
                                                                   aligned lane with a valid delay are taken.          ``tbus_time`` does not step
R8   serious   After a relink the window holds stale samples       Count, sum and valid clear on disable, loss of      ``test=relink``: valid falls and the window
               forever (and the ECO rejects every new one).        alignment and ECHO_CLEAR.                           refills
R9   serious   Gather stages were missing from the area budget.    One quad register set serves the channels in turn;  Per-unit counts of the trial synthesis in
                                                                   the budget lists gathers and wrappers.              runs/; utilization after global placement
R10  serious   The SRAM channel cannot hold the wrapper flops,     90 um channel, one address and data register set    Channel density after global placement,
               hold buffers and ties at 60 um.                     per cluster, capture flops beside each macro.       congestion at the mouths, hold cells
R11  minor     Requests every 32 cycles overflow the queues.       ECHO_INTERVAL has a minimum of 64 cycles; drops     ``test=workload`` at the maximum frame rate:
                                                                   are counted.                                        ECHO_DROPS reads 0
R12  minor     Port registers behind lane clock gates move from    Port registers stay on ungated branches; the        The clocks check of the sign-off run and the
               the mean clock arrival.                             spread is recorded after the clock tree.            skew script after clock tree synthesis
R13  minor     The echo engine's corridor region is too small to   The region runs from the corridor into the middle   Density map of that region after global
               hold 50% density for the ECO.                       band (about 500 x 500 um).                          placement
===  ========  ==================================================  ==================================================  ==========================================

Second review
-------------

===  ========  ==================================================  ==================================================  ==========================================
#    Severity  Failing case                                        Fix                                                 Covered by
===  ========  ==================================================  ==================================================  ==========================================
S1   serious   ``hresetn`` during a running core access: the       After ``hresetn`` the bridge holds its first        ``test=hclk_reset``: new write right after
               bridge sees acknowledge low only because the old    transfer for 24 ``hclk`` cycles, longer than any    the reset is performed and read back
               access is still running, and takes its late         core access plus both synchronizers, then waits
               acknowledge as the answer to a new write.           for acknowledge low.
S2   serious   A clear during the port's slot is undone by the     A clear cancels the port's slot in flight,          ``test=relink``: ECHO_CLEAR during the
               slot's write-back, leaving a full sum with count    including its write-back, and discards its samples  slot; DELAY after refill equals the model
               0, so the refilled delay is doubled.                in the lane queue and the gather stage.
S3   serious   A slot 20 ppm off frequency moves its comma one bit A one-bit move of the marker offset is tracked;     ``test=lane_errors``: a +20 ppm slot keeps
               every 37.5 us; read as loss of alignment, the       alignment is lost only after four bad frames or     alignment and its window
               window never fills.                                 4096 cycles without a marker.
S4   serious   The asynchronously set core-reset flag reaches      The flag passes through a synchronizer before any   ``test=core_reset``; the crossings check of
               several ``hclk`` flops directly and can give a      ``hclk`` logic uses it.                             the sign-off run
               malformed ERROR or a hung bridge.
S5   serious   ``tbus_time`` is late by its output pipeline.       The phase detector adds the 2-cycle output depth,   ``test=dpll``: ``tbus_time`` in cycle n
                                                                   so the accumulator leads by it.                     equals the reference time of cycle n
S6   serious   A select change soon after a taken frame feeds a    A channel takes no frame for 48 cycles after one    ``test=dpll``: select changed within a few
               second frame into a filter still busy with the      is taken, whatever the select does.                 cycles of a taken frame
               first.
===  ========  ==================================================  ==================================================  ==========================================
