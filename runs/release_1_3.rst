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

* The ECO level's bench, which would hold 13 runs, one over the sign-off command's limit.
  The ECO's bench patch leaves the gains run out, and signoff/stx_eco.toml gives it as a second bench of the same
  patched sources, which the sign-off runs for coverage and mutants but not on the netlists, and not at a release
  (signoff/pending, row ``eco_gains_run``).
  In a coverage run of the ECO's configuration it passed with 0 errors.
* Channels other than 0, jump frames, monitor and standby roles, and writes after the frequency step.
* The frame between two trials, which has no PHASE_ERROR read.
* Whether a write that lands well before the take reaches that frame: the specification asks only for one whole
  value.
* Two cycle constants of the run (from a write's address phase to the register, and from the take to the frequency
  step at the pins) were read from a simulation with internal signals; they place the writes and the coverage of
  cycles, not the verdict on a frame.
* The ECO's netlists: the base's and the derivative's gate-level checks in R8 and D6 run the gains run on their
  synthesized and final netlists, and the ECO's, in E11, does not.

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
* ``make dpll3-check-views``: FAIL on L3, PASS on L4 (see The derivative's hand-off views).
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

The workload power
------------------

PW1 and PW2 are the sign-off's power check alone (``--only power``) on the base layout rebuilt from clean clones of
release 1.2 (3a0b391) and of 2090b8c, whose DEFs equal their releases' digests.
The workload is the same in both (97,128 ns), and every pin has activity.

=========================  ==========  ==========  ==========
Power (mW)                 PW1 (1.2)   PW2 (1.3)   Change
=========================  ==========  ==========  ==========
Total                      70.332      74.049      +3.717
Clock network              20.061      23.551      +3.490
Sequential                 40.012      39.979      -0.033
Combinational              10.043      10.303      +0.261
Internal                   50.169      53.120      +2.952
Switching                  20.139      20.904      +0.764
=========================  ==========  ==========  ==========

The rise is the clock tree's.
Its cells draw 22.32 mW against 18.87 mW, and the 109,572 other instances that both layouts share differ by 0.06 mW in
all.
The new copy registers and their two gates draw about 0.01 uW each, since the gate opens only during reset.
Release 1.2's tree held 3,546 inverters among its 5,828 cells, and release 1.3's has none.
The tree builder chooses its cells from the netlist, and on release 1.3's 17,719 core_clk sinks it chose buffers alone
(Tools, Clock tree cells).
That tree is shallower, with less skew (104 ps against 145 ps), 6.1% more clock wire and larger drivers on the lanes'
gated branches and the trunk, which add 1.8 and 0.9 mW.
Clock-tree runs on the two placements showed that the placement is not the cause: release 1.3's gets its inverters
back when the tree builder is given its cells, and release 1.2's builds the buffer-only tree when inverters are barred.
Taking any one sink off the tree in release 1.3 also gave the inverter tree back.
A flow with the tree's cells given explicitly was not laid out to the end, so the power that it would save is not
measured.
Release 1.3 keeps the layout that the tree builder gave, and its record holds the new figure.

The derivative's hand-off views
-------------------------------

On L3, ``make dpll3-check-views`` failed at the slow corner, where the derivative's model read its earliest output
(``serdes_tx_data[145]``), its worst input setup (``serdes_rx_phase[31]``) and its early clock tree 12.6, 12.8 and
13.9 ps later than flat timing, against the tolerance of 10 ps.
The typical corner failed by less (early clock tree +10.8 ps) and the fast corner passed (+9.0 ps).
All three are the early clock tree, which launches the outputs and captures the inputs.

The earliest sinks of core_clk are the SRAM clock pins of cluster 0.
Along the path to one of them, the flat reading and the model writer's own session, with the pin's slew set to the
flat reading's, agree stage by stage from the input of the root buffer ``clkbuf_0_core_clk`` on.
The whole difference lies on the pin's own net, about 600 um of wire (66 fF) from the core_clk pin on the north edge to
the root buffer near the middle of the block.
In the model reading the outside driver sees that net's capacitance lumped on the pin (71 fF), so its delay already
covers the wire, and the model's tree arc then starts with an ideal ramp at the pin and times the same wire again.
That adds 7.4 ps of wire delay and raises the slew at the root buffer from 0.151 to 0.167 ns, which costs about 9 ps
more in the buffer.
The base's root stands about 260 um from its pin, and its model reads 8.0 ps late at the slow corner for the same
reason, inside the tolerance (release 1.3's run R8).

The derivative's settings now give each clock pin a buffer of its own (``clock_port_buffer``, an sg13g2_buf_8 at the
pin), which drives the wire to the tree's root, so the pin's net is a stub and the wire belongs to the block in both
readings (commit 5e5294e).
A first try put the buffers in ahead of the tree.
That changed the CTS stage's repair, and the new layout missed setup by 0.120 ns at sign-off on a multiply path of
channel 1 (``count[4]`` to ``error[31]``), where two repair inverters of size 1 drove 57 and 66 fF; the flow's own
report on extracted wires read +0.131 ns.
The buffers now go in after that repair, where they add the same delay to every register of their clock, and the
repair's results stay as they were.
L4 is the sign-off's slack and electrical checks on the derivative laid out so:

==============================  ==================  ==================
Derivative                      L3                  L4
==============================  ==================  ==================
Views, worst reading, slow      +13.9 ps, FAIL      +3.3 ps, PASS
Views, worst reading, typical   +10.8 ps, FAIL      -2.9 ps, PASS
Views, worst reading, fast      +9.0 ps             -2.2 ps, PASS
Setup slack, sign-off (ns)      +0.325              +0.386
Hold slack, sign-off (ns)       +0.057              +0.049
Setup slack, flow's report      +0.415              +0.474
==============================  ==================  ==================

.. code-block:: text

   L4  PASS  slack        36 of 36 items passed, 306 s
       figures: period_ns=7.5 setup_slack_ns=0.3857 hold_slack_ns=0.049286
   slow  tree_early     core_clk                     1.6199      1.6232     +0.0033
         1412 readings compared, tolerance 0.01 ns: PASS

The derivative's own checks (``make signoff-dpll3-checks``) pass on L4, and its layout reproduces from a clean clone
(tests/release_1_3.digests, DEF 6186e4b1).
The base and the ECO revision keep their layouts, since a buffer at the base's pins would also move the ECO's frozen
start.

Marker timestamp latency
------------------------

The bench's figures ``marker_latency_cycles`` and ``marker_latency_spread_cycles`` come from RX_CAPTURE, which the RTL
rebuilds from the stamp as LT(n+3) whatever edge loads the stamp register, so they cannot fail.
The sign-off command's bench may not reach inside the design, so the measurement is a check of our own,
``make marker-latency``: the bench's workload run with a probe bound into it (tb/stx_marker_probe.sv), on the RTL of
each level.
The sign-off command's help was read again on 2026-12-24, at version 1.6d: its bench still may not reach inside the
design, so signoff/pending keeps the row ``marker_latency_figure``.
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

Figures on the released layouts
-------------------------------

CK1, F1 and LP3 read the released layouts again for the integration notes, in the working folder at 3e109e5, after
``make digests`` had found all three layouts equal to tests/release_1_3.digests.

CK1 is the project's own checks on them: the clock check on the routed database with the views' extraction
(``make routed-clock-check eco-routed-clock-check dpll3-routed-clock-check``, new at 3e109e5, whose case puts three
delay cells ahead of a port register's clock pin and fails as it must), the views against flat timing at every
corner, the SerDes pin order and the feed points.
All of them pass:

==========================================  ==============  ==============  ==============
Reading                                     Base            ECO             Derivative
==========================================  ==============  ==============  ==============
core_clk mean arrival, slow, fast (ns)      2.040, 0.895    2.041, 0.895    2.287, 0.978
Worst port register from the mean (ns)      -0.081          -0.081          -0.062
hclk mean arrival, slow, fast (ns)          0.636, 0.270    0.636, 0.270    0.709, 0.305
Views, worst reading, slow (ps)             +8.0            +8.1            +3.3
Views, worst reading, typical (ps)          +6.2            +6.2            -2.9
Views, worst reading, fast (ps)             +4.6            +4.6            -2.2
==========================================  ==============  ==============  ==============

.. code-block:: text

   clock     corner      sinks  mean_ns   min_ns   max_ns  skew_ns  ports port_skew worst_ns limit_ns
   core_clk  slow        17719    2.040    1.907    2.115    0.209    617     0.111   -0.081    0.150
   hclk      slow          108    0.636    0.629    0.648    0.019     84     0.019    0.012    0.200
   CLOCK CHECK PASS

The west and east pin rows of the base and the ECO revision start at y = 924.84 and 925.68 um, where release 1.2
and the derivative start them at 921.06 and 921.90 um.
The floorplan starts those rows at the top of the south band, whose depth it derives from the lanes' cell area
(914.76 um in release 1.3's base), so a netlist with other lane cells moves them.
The pins of the other two edges are the same in all three levels, and the integration notes give each level's rows.

F1 is the sign-off's slack, power and drop checks alone (``--only slack,power,ir``) on E11's layout, since E11's own
report was not kept past its run: power 74.212 mW and setup +0.17966 ns as in E11, drop 0.1065% on VDD and 0.1155% on
VSS, shift setup +5.9938 ns and hold +0.055273 ns.
LP3 is ``make locked-power``, the sign-off's power check on the bench's dpll run, in which every channel is locked:
47.467 mW for the base and 49.785 mW for the derivative (44.31 and 49.02 mW in release 1.1).

Release run
-----------

Each level's whole sign-off ran with ``--record``, one after the other, from a clean checkout beside the working
folder of the commit where that level last changed, with every DRC rule set of the kit (862 rules):

=====  ==========  ========  =========================  ===========  =============  ==============
Run    Level       Commit    Verdict                    Checks       DRC (s)        ``make signoff``
=====  ==========  ========  =========================  ===========  =============  ==============
R8     stx         2090b8c   SIGNOFF PASS               29 passed    6,609          1 h 59 min
E11    stx_eco     743764d   SIGNOFF PASS               30 passed    6,520          1 h 58 min
D6     stx_dpll3   010afdc   SIGNOFF PASS               29 passed    5,198          1 h 30 min
=====  ==========  ========  =========================  ===========  =============  ==============

D6 ran on a new machine, after the one of R8 and E11 was replaced, and its layout reproduced the digests there.
Its record check wrote its figures to runs/signoff.csv instead of comparing them, as R8's and E11's did, so the
three levels' rows there are release 1.3's.
The ECO's frozen check is its thirtieth.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2668 s
   PASS  ir           2 of 2 items passed, 2842 s
   PASS  mutants      2 of 2 items passed, 3978 s
           note: survivor 0 (all): rtl/stx_echo.sv:419: u_echo.refresh_pending is never reset
           note: survivor 103 (control): rtl/stx_lane_rx.sv:455: ...u_rx.cut stuck at 1 in 'last || cut', ...
   PASS  drc          3 of 3 items passed, 5198 s
           note: density was not checked
   figures: ... synth_cells=88191 ... power_mw=72.574 period_ns=7.5 setup_slack_ns=0.3857 hold_slack_ns=0.049286
   SIGNOFF PASS stx_dpll3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

D6 read setup +0.3857 ns and hold +0.049286 ns, as L4 on the same layout, shift setup +6.333 ns, drop 0.104% on VDD
and 0.119% on VSS, and caught 29 of 30 mutants over all modules and 19 of 20 in control logic.
Its gate-level check ran the bench's twelve runs, the gains run among them, on the synthesized and the final netlist
(24 items), as R8's did on the base.
The derivative draws 72.6 mW, 1.5 mW below the base, since its clock network draws 21.2 mW against 23.6 mW; its tree
was not compared with the base's.

RL3, ``make check-released-layouts`` from a clean checkout of 3e109e5, rebuilt the three layouts in 4 min 29 s and
found each DEF and GDS equal to tests/release_1_3.digests, so the layouts that R8, E11 and D6 signed off are those
that the later commits build.

The landing check (``.ci/run`` with an empty HOME) passed from a clean clone of 3e109e5 in 16 min 44 s, with the
marker probe and its case, the gains run in the base's and the derivative's bench, and the ECO's twelve runs.

R9 and E12 are ``make signoff LEVELS="stx stx_eco"`` without ``--record`` from a clean clone of 8a1689f on the
machine that replaced D6's, so that each record check compared the run's figures with R8's and E11's in
runs/signoff.csv; the commits after 2090b8c leave the base and the ECO's layouts and sign-off inputs as R8 and E11
had them, and ``make digests`` in the same make found all three layouts equal to tests/release_1_3.digests.
The clone stood outside the project's working folder, so the sign-off's lock check had nothing to compare (N/A);
``signoff lock`` in the working folder at the same commit printed LOCK PASS.
The make took 2 h 45 min in all, the ECO's sign-off 1 h 15 min of it:

.. code-block:: text

   R9   PASS  slack        36 of 36 items passed, 318 s
        PASS  gatesim      24 of 24 items passed, 888 s
        PASS  ir           2 of 2 items passed, 1116 s
        PASS  mutants      2 of 2 items passed, 1302 s
        PASS  drc          3 of 3 items passed, 4825 s
        PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS stx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   E12  PASS  frozen       9 of 9 items passed, 350 s
        PASS  slack        36 of 36 items passed, 376 s
        PASS  gatesim      24 of 24 items passed, 987 s
        PASS  drc          3 of 3 items passed, 4462 s
        PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS stx_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

R9 read setup +0.17968 ns, hold +0.055266 ns, 74.049 mW, drop 0.1155%, shift setup +5.9938 ns and hold
+0.055274 ns; E12 read setup +0.17967 ns, hold +0.055265 ns, 74.212 mW, drop 0.1155%, shift setup +5.9938 ns and
hold +0.055273 ns, and its frozen check passed all 9 items.
The ECO's chain report in the same make counts 17,835 flops, 567 of them on chain 31.

LC1, the same landing check from a clean clone of ed04d00 on the machine that replaced D6's, passed in 13 min 23 s.
Its synthesis gave 81,529 cells for the base and 88,199 for the derivative, and its floorplan check read on the
globally placed netlists:

.. code-block:: text

   utilization 0.498 (target 0.52)
   scan chains 32, flops chained 17827 of 17827
   FLOORPLAN CHECK PASS
   utilization 0.520 (target 0.52)
   scan chains 32, flops chained 18563 of 18563
   FLOORPLAN CHECK PASS

The clock-gate report on the same netlists counts 435 gates in the base, with 16,015 of its 17,827 flops behind a
gate and 74.4% behind a group gate, and, run by hand on LC1's derivative build, 451 gates, with 16,665 of 18,563
flops behind a gate and 74.1% behind a group gate.
