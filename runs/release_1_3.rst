Release 1.3
===========

Release 1.3 mends the DPLL channel's multiplier, which read the live KP and KI registers two bits a cycle, most
significant first.
A write of KP or KI during a taken frame's eight multiply steps gave that frame the high digits of one gain and the
low digits of the other, in its correction or in its frequency step, and a channel stopped in the middle of the
multiply resumed with the new bits.
Each channel now copies both gains in the cycle that it takes a frame, and the multiplier reads the copies
(commit 46ea86f).
The other steps of the channel's sequence read a register once (ROLE at the filter step, the port's delay at the
take), so they need no copy.
The mend is in the base RTL, so it reaches the ECO revision, whose patches leave the channel alone, and the derivative.

The gains test
--------------

The bench's run ``+test=gains`` follows port 5 on channel 0 with ROLE active and steers the line card's ToD so that
every frame carries a phase error of about 2^22 units.
It writes KP (0xE00B and 0xACC1, then 0x00FF and 0xFF00) and KI (256 and 255), each pair both ways, so that the write
lands in every cycle from two before the take to the frequency step, and it stops the channel eight times in the
middle of the multiply, writes both gains while it stands and enables it again.
Every checked frame's 32 corrections must be round(e x KP / 2^21) and its frequency step round(e x KI / 2^8) for the
old or the new gain whole, with e read from PHASE_ERROR, and a frame that leaves no frequency step fails.
It uses only the pins and registers.

G1 ran the bench's design and bench checks on the RTL before and after 46ea86f:

==============================  ==========================  ==========================
Bench                           Base (2 channels)           Derivative (3 channels)
==============================  ==========================  ==========================
Before the mend                 gains FAIL (33 errors),     gains FAIL (35 errors),
                                11 other runs pass          11 other runs pass
After the mend                  12 of 12 runs pass          12 of 12 runs pass
Gains run alone                 2 to 4 s                    3 to 4 s
==============================  ==========================  ==========================

Before the mend the mixes came from KP writes 6 to 12 cycles after the take and KI writes 18 to 21 cycles after it,
some frames got no frequency step at all (a gain of 0), and stops 8, 10 and 21 cycles in gave mixes too:

.. code-block:: text

   ERROR cycle 14870: frame stepping tbus_freq in cycle 10022, write or stop 6 cycles after the take: correction
     121240 a cycle for phase error 4195057, KP 0xe00b gives 114731, KP 0xacc1 gives 88466
   ERROR cycle 26637: frame stepping tbus_freq in cycle 22886, write or stop 20 cycles after the take: FREQ 0028a2e8
     after ffe4e2f4 for phase error 4194293, KI 256 gives 0024e2e9, KI 255 gives 0024a2e9
   ERROR cycle 29160: no step of tbus_freq for the frame stopped in cycle 29026, the next in cycle 29158

After the mend a write that takes effect up to the take cycle reaches that frame, and a later one the next frame.
The bench's twelve runs now take 29 to 36 s together on a loaded machine, within the sign-off's 40 s.

What the gains run leaves out:

* The ECO level: its bench would hold 13 runs, one over the sign-off command's limit, so the ECO's bench patch leaves
  the gains run out (signoff/pending, row ``eco_gains_run``).
  On the ECO's patched sources the 13 runs passed once outside the sign-off.
* Channels other than 0, jump frames, monitor and standby roles, and writes after the frequency step.
* The frame between two trials, which has no PHASE_ERROR read.
* Whether a write that lands well before the take reaches that frame: the specification asks only for one whole
  value.
* Two cycle constants of the run (from a write's address phase to the register, and from the take to the frequency
  step at the pins) were read from a simulation with internal signals; they place the writes and the coverage of
  cycles, not the verdict on a frame.
* Gate-level simulation of the run has not been run yet; it comes with each level's whole sign-off.

The three levels laid out again
-------------------------------

The flow is unchanged; each level is laid out again from its RTL, and the ECO script runs on the new base.
L1 to L3 are the sign-off command's slack and electrical checks on the three layouts, and L2 its frozen and
placement checks as well; their layouts are those of commit aeded91 byte for byte (tests/release_1_3.digests).
The earlier figures are release 1.2's, with the same library (K1, E10 and K3).

==============================  ==================  ==================  ==================
Layout                          Base                ECO                 Derivative
==============================  ==================  ==================  ==================
Instances after synthesis       81,529 (81,512)     as the base         88,199 (88,320)
Setup slack, sign-off (ns)      +0.180 (+0.075)     +0.180 (+0.161)     +0.325 (+0.556)
Hold slack, sign-off (ns)       +0.055 (+0.068)     +0.055 (+0.063)     +0.057 (+0.056)
Setup slack, flow's report      +0.377              +0.346              +0.415
ECO cells added                 -                   499 (469)           -
Existing cells resized, moved   -                   8, 1 (20, 3)        -
==============================  ==================  ==================  ==================

The copy registers are 64 in the base and 96 in the derivative; synthesis gave the base 17 instances more and the
derivative 121 fewer, which was not traced further.
The ECO's own timing stage read +0.092 ns on the new base and +0.141 ns after its repair, and the sign-off read the
ECO revision's setup within 0.1 ps of the base's; the cell that legalization moved (``rebuffer17065``, one site)
is the only entry besides the reject counter in the ECO's frozen table, whose check passed (9 of 9 items).

The sign-off's verdict lines of L1 to L3, and of L2's frozen check after its table named the moved cell:

.. code-block:: text

   L1  PASS  slack        36 of 36 items passed, 447 s
       figures: period_ns=7.5 setup_slack_ns=0.17968 hold_slack_ns=0.055266
   L2  PASS  slack        36 of 36 items passed, 425 s
       figures: ... setup_slack_ns=0.17966 hold_slack_ns=0.055265
       PASS  placement    3 of 3 items passed, 58 s
       PASS  frozen       9 of 9 items passed, 211 s
   L3  PASS  slack        36 of 36 items passed, 462 s
       figures: period_ns=7.5 setup_slack_ns=0.32476 hold_slack_ns=0.056826

.. image:: layout_1_3.png
   :width: 560

The routed base layout of aeded91 (``make layout-picture``).

The own checks on these layouts:

* ``make eco-equiv``: the routed ECO netlist equal to the ECO revision's RTL (``EQUIV EQUAL``, 4 min 17 s).
* ``make check-views`` and ``make check-eco-views``: 1,412 readings each within 0.01 ns, PASS.
* ``make dpll3-check-views``: **FAIL** at the slow corner, where the derivative's model reads its earliest output
  (``serdes_tx_data[145]``), its worst input setup (``serdes_rx_phase[31]``) and its early clock tree 12.6, 12.8 and
  13.9 ps later than flat timing, against the tolerance of 10 ps.
  The target stops at the first corner that fails; read by hand with the same scripts, the typical corner fails by
  less (input setup +10.1 ps, early clock tree +10.8 ps) and the fast corner passes (early clock tree +9.0 ps).
  In each corner the model's early clock tree is about 1% later than flat timing.
  The cause was not traced, and it stays open for the derivative's hand-off.
* ``make dpll3-mutant-equiv-dpll-reset`` and its case: the four tasks pass once the gains copy's clock gate, opened
  during reset like the channel's other gates, joins the proof's blacklist; its registers are still compared.
* ``make dpll3-mutant-prove-lane-tag``: every unit equal and the frozen tag refuted in 9 min 39 s, beside other work;
  port5's rest group was the slowest task (577 s of its 3,600 s budget).

TR1 is a whole sign-off of the base layout, ``signoff run signoff/stx.toml -j 6`` in the working folder before the
gains run was in the bench, so it is not a run of record.
It passed 29 checks, DRC with every rule set among them (9,086 s, on a machine about half as fast as release 1.2's),
and failed only the record check, which compares with release 1.2's figures:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1773 s
   PASS  gatesim      22 of 22 items passed, 1989 s
   PASS  mutants      2 of 2 items passed, 3073 s
   PASS  drc          3 of 3 items passed, 9086 s
   FAIL  record       19 of 21 items passed, 0 s
           fail excepted_endpoints: 18220, recorded as 18088 (within 0.02)
           fail power_mw: 74.049, recorded as 70.332 (within 1.41)
   SIGNOFF FAIL stx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The 132 more excepted endpoints, against 64 copy registers, were not traced.
The workload power rose from 70.3 to 74.0 mW with the new layout, although the workload leaves the channels idle and
the copies' gate closed; the cause (clock tree, placement or the new cells) was not traced.

Marker timestamp latency
------------------------

The bench's figures ``marker_latency_cycles`` and ``marker_latency_spread_cycles`` come from RX_CAPTURE, which the RTL
rebuilds from the stamp as LT(n+3) whatever edge loads the stamp register, so they cannot fail.
The sign-off command's bench may not reach inside the design, so the measurement is a check of our own,
``make marker-latency``: the bench's workload run with a probe bound into it (tb/stx_marker_probe.sv), on the RTL of
each level.
The probe counts the edges of each lane's gated stamp clock, pairs every load with the marker of the line card's
model whose stamp it holds, and takes the latency as the cycle in which the new stamp is first visible minus the cycle
n whose word at the pins holds the marker.
It fails on any latency other than 3 cycles, a marker without a load, a load without a marker, two loads in one cycle
or no marker at all.

ML1 is ``make marker-latency`` on the RTL of the three levels, in the landing check from a clean clone of aeded91:

==============  ========  ===============  ==========  ======
Level           Markers   Largest latency  Spread      Result
==============  ========  ===============  ==========  ======
stx             5,952     3 cycles         0 cycles    PASS
stx_eco         5,952     3 cycles         0 cycles    PASS
stx_dpll3       5,952     3 cycles         0 cycles    PASS
==============  ========  ===============  ==========  ======

The requirement is a constant latency of at most 4 cycles from the SerDes pins, so the measured 3 cycles with no
spread meet it at every level.

Its case, ``make test-marker-latency``, adds a register stage ahead of the stamp register
(tests/cases/marker_stamp_late.patch), so that the stamp loads one edge later with the same value.
The bench passes it with its figure of 3 and the probe fails it:

.. code-block:: text

   FIGURE marker_latency_cycles 3
   FIGURE marker_latency_spread_cycles 0
   BENCH PASS
   marker latency: 5952 markers measured, largest 4 cycles, spread 0 cycles, expected 3
   marker latency pairs: 5952 off 3 cycles, 0 markers without a load, 0 loads without a marker, 0 double loads
   MARKER LATENCY FAIL (5952 faults)

What the probe does not cover:

* The gate-level netlists, since it names RTL signals (``u_rx.stamp_clk``, ``stamp``).
* The bench's other runs.
  Run by hand on them, every latency that it measured was 3, but its pairing reported markers without a load or
  loads without a marker in ``core_reset``, ``lane_enable``, ``gating`` and ``relink``, where the model's enable and
  reset windows differ from the design's by a cycle or so; these were not traced.
* Markers that the model marks as optional (in the eight cycles after an enable) are counted when loaded and not
  failed when skipped.
* Pairing is by stamp value, so a late load with a wrong value shows as an unpaired marker and load, which still
  fail.
* The workload gives each lane one bit offset and one phase code.

Release run
-----------

The release commit of 1.3 is to be declared once each level's whole sign-off at it passes, from a clean checkout
beside the working folder, with ``--record`` (each about three hours on this machine).
None of them has run yet, so release 1.3 is not signed off, and the hand-off stays release 1.2, which carries the
gains defect.

The landing check (``.ci/run`` with an empty HOME) passed from a clean clone of aeded91 in 18 min 0 s, with the
probe and its case, the gains run in the base's and the derivative's bench, and the ECO's twelve runs.
