Three-channel derivative
========================

The derivative ``stx_dpll3`` is the base revision's RTL with the channel count set to 3 by its design file
(designs/stx_dpll3.json), laid out in the base revision's outline, pins and grid with the flow of the base revision.
Its one layout setting of its own, in flow/stx_dpll3.tcl, is the fix for the base revision's worst path (Runs,
Closure of both revisions, The base revision's worst path): the repair stages hold every slew to 1.0 ns and keep
0.1 ns of setup in hand.
The released levels set neither, and their synthesis netlist stays byte for byte that of release 1.0.

First layout, D1
----------------

D1 is ``make dpll3-gds dpll3-final-report`` at commit f998a0c, stage by stage, with 8 threads.
The third channel has no region, as the other two have none, and the floorplan check holds the middle band and the
echo region to their densities.

=====================================  ==============================  ==============================
Figure                                 Base revision (R4)              D1
=====================================  ==============================  ==============================
Instances after synthesis              81,512                          88,320
Registers                              17,763                          18,467
DPLL unit cells (all channels)         10,245                          14,976
Utilization at the floorplan check     49.7%                           51.8% (ceiling 52%)
Placement slack, slow corner           +0.587 ns                       +0.832 ns
Global route overflow (last pass)      72 tracks on 72 edges           56 tracks on 54 edges
Router DRC count                       0                               0
Utilization after routing              51%                             54%
Area, cells and SRAMs                  2.333 mm2                       2.483 mm2
Setup slack, sign-off slack check      +0.226 ns                       +0.784 ns
Hold slack, sign-off slack check       +0.085 ns                       +0.083 ns
=====================================  ==============================  ==============================

The slack of D1 is the sign-off command's slack and electrical checks alone (``--only slack,electrical``, 261 s,
both passed) on the same layout.
Its worst setup path runs from ``g_dpll[1].u_dpll.record_port[1]`` to ``g_dpll[1].u_dpll.error[47]``, the phase
detector of channel 1; the worst hold path is the hclk reset synchronizer's input at the fast corner.
The overflow left after global routing is against the adjusted capacity, and every edge over it has free tracks, as
on the base revision.
The instance count is 1.5% above the plan's estimate of about 87,000, and the floorplan check's utilization sits
0.2 points under its ceiling.
The figures of R4 come from the build of release 1.0.1's ``make signoff`` (Runs, Release 1.0.1), whose layout is R4's.

The project's own checks of the base revision passed on D1, each run as ``make dpll3-TARGET`` with the Makefile of
27bdd21, which keeps their results under build/dpll3:

* ``check-floorplan``: utilization 0.518 against the ceiling of 0.52, 32 chains with all 18,467 flops.
* ``clock-check`` at both corners: core clock skew 0.173 ns slow and 0.133 ns fast over 18,359 sinks, and the port
  registers within 0.068 ns and 0.099 ns of the mean arrival against the limit of 0.150 ns.
* ``clock-gates-final``: 448 gates (19 unit gates, 429 group gates), 16,569 of 18,467 flops behind a gate and 74.0%
  behind a gate of their own group, no failure.
* ``scan-shift-final``: 32 chains shifted through the routed netlist in 2,372 cycles.
* ``reset-x`` on the RTL and ``reset-x-gate`` on the netlist after scan stitching: all 8 outputs known for 400 cycles
  after reset.

::

    core_clk  slow        18359    2.227    2.174    2.347    0.173    617     0.068   -0.036    0.150  tbus_status[6]$_DFF_PP0_
    core_clk  fast        18359    1.082    1.023    1.156    0.133    617     0.099    0.060    0.150  tod_q[78]$_DFF_P_
    CLOCK CHECK PASS
    SCAN SHIFT PASS 32 chains, 2372 cycles
    RESET X PASS 8 outputs known for 400 cycles after reset

The derivative's views (``make dpll3-check-views dpll3-test-check-views``, same Makefile) carry the 5% derates, and
their 1,412 readings at each corner agree with the flat timing of D1 within 6.6 ps; the slow model without derates
fails the reading, as on the released revisions.

::

    reading        worst item                flat (ns)  model (ns)  difference
    output_late    serdes_tx_data[156]          3.3413      3.3439     +0.0027
    output_early   ahb_hrdata[17]               1.1536      1.1589     +0.0054
    input_setup    ahb_hwrite                   9.6475      9.6531     +0.0057
    input_hold     serdes_rx_phase[73]         -1.4300     -1.4271     +0.0030
    tree_late      hclk                         0.7046      0.7044     -0.0002
    tree_early     core_clk                     1.3606      1.3672     +0.0066
    1412 readings compared, tolerance 0.01 ns: PASS

.. image:: dpll3_layout.png
   :width: 480

Bench of three channels
-----------------------

The bench and the reference model take the channel count from the design's package, which the level's define sets,
and build the expected CONFIG and ACTIVE values from it.
The new checks went into the existing ahb and dpll runs: a twelfth run would give the ECO level, whose bench patch
adds ``test=echo_reject``, thirteen, over the limit of twelve.

* ``test=ahb``: CONFIG from the count, every channel's block written and then read back, and the block past the last
  channel unmapped.
* ``test=dpll``: every channel locks and is checked against the model on the time bus (time, frequency and the
  phase correction); channel 2 then follows channel 0's port as a monitor, and ACTIVE goes 2, 3, 2, 0 twice while
  frames are taken; the last channel's port changes 16 times around a frame being taken; channel 1 is disabled while
  the others keep taking frames and stay locked; one channel's counters are cleared alone; and holdover is checked on
  every channel.
  The run prints ``FIGURE dpll_channels``, the channels locked and checked without a mismatch.

The specification gives no reset of one channel through the registers, so the disable and the counter clear stand
for it.
Each new check was seen to fail on a broken copy of the RTL or the model, 14 cases in all, among them CONFIG with
two channels, channel 2 answering at channel 0's block, ACTIVE 3 showing the last channel, the time bus a cycle late
after an ACTIVE write, a port change aborting the frame in flight, and a monitor that steers.

Runs with the bench of commit 3c89609 (``--only``, 4 cores each, beside the derivative's whole sign-off):

=================================  =============================  =============================
Check                              stx (released layout)          stx_dpll3 (D1)
=================================  =============================  =============================
design, bench, coverage            pass, 11 runs                  pass, 11 runs
``bench_dpll_channels``            2                              3 (goal: at least 3)
Other bench figures                16 / 4 / 3 / 0 / 13            16 / 4 / 3 / 0 / 13
Lines, branches                    100%, 99.7%                    100%, 99.7%
Mutants                            not rerun                      pass, 2 survivors (494 s)
Power (workload run)               69.402 mW, as R6               -
Gate-level simulation              not rerun                      pass, 22 of 22 (339 s)
Record                             pass, 8 of 8                   -
=================================  =============================  =============================

The other bench figures are lane words a cycle, echo cycles a sample, marker latency and its spread, and the longest
AHB transfer; the marker latency is 3 cycles on both levels.
The workload run is unchanged, and the base revision's power from it is R6's to the microwatt.
The bench now prints ``dpll_channels`` on the released levels too, so its figure (2) was recorded for ``stx`` and
``stx_eco`` with ``--only bench --record``; the ECO level's bench passed with it as well.

The derivative's first mutant draw left two survivors in the channels: ``g_dpll[2].u_dpll.idle_cycles[8]`` stuck
at 0, the third channel's holdover counter, and ``g_dpll[1].u_dpll.at_spread_end`` stuck at 0.
The holdover check on every channel and the correction check on the time bus now kill both.
The two left are the base revision's, which ``make mutant-equiv`` proves equal to the RTL.
A second draw with another seed (``--seed 2``) passed the bars and left seven survivors: the third channel's reset
synchronizer bypassed, and six in the lane and echo-sample logic.
Each lane survivor sits in one lane only, where the bench did not reach the behaviour, so the new checks in
``test=ports`` run on all 16 ports (commits bcaecd2, 8541fee and 08d2f8c):

===  ===========================================  ====================================================================
No.  Survivor                                     Check that now catches it
===  ===========================================  ====================================================================
20   port 10's echo sample loses bit 28           after a loss of alignment every line card answers 2^28 units short,
                                                  and DELAY and ECHO_COUNT are checked against the model
93   port 11's bad-frame decision inverted        four bad frames in a row (CRC and bad 6b block) lose alignment
94   port 15 loses alignment after three          three bad frames and then a good one keep alignment
103  port 5 misses a bad 6b block                 a D.0.1 of the wrong disparity alone counts as a code error
108  any lane register write clears port 5        FRAME_INTERVAL, ECHO_INTERVAL and STATUS written with bit 2 set
                                                  leave every window full
===  ===========================================  ====================================================================

::

    ERROR cycle 25669: DELAY(10) 000028b7, model 01f028b7 over the last 128 samples
    ERROR cycle 24370: lane 11 RX_ERRORS.LOST 0, expected 1 to 1
    ERROR cycle 23446: lane 15 RX_ERRORS.LOST 1, expected 0 to 0
    ERROR cycle 21394: lane 5 RX_ERRORS.CODE 0, expected 1 to 1
    ERROR cycle 19305: ECHO_VALID 0000ffdf after writes with bit 2 set, expected 0000ffff

The lines are from the runs of each mutant in the seed-2 draw with the bench of 08d2f8c (``--only mutants --seed 2``,
4 cores), which then left only survivors 14 and 21 and caught 28 of 30 over all modules and 20 of 20 in control
logic; the default draw caught 29 of 30 and 19 of 20, its two survivors being the base revision's proved ones.
The bench and coverage checks of the derivative and of the base level, and the ECO level's bench on its patched
sources, passed with the same bench (run B2).
On R6's layout the base level's design, bench, coverage, mutant, power and record checks passed as well (``--only``,
4 cores, at 13075a2): the workload power is 69.402 mW as in R6, and its mutant draw leaves the four survivors of
release 1.0.1, which are proved or listed as there (Runs, ECO revision).
The runs' simulation time grew by about 0.6 s of CPU, all in
``test=ports``.
The old code-error fault of the line card is not used in a run of bad frames: with some neighbouring bytes it forms a
false K28.5, and where the fourth bad frame is cut by such a marker the model realigns on it while the RTL waits for
the next marker.
The specification does not settle that case, and it is listed as a weakness of the bench.
The read-back of FRAME_INTERVAL and the check that a STATUS write changes nothing were not seen to fail on their own.

Survivor 21 keeps the good-frame counter's gate open in every cycle, where the RTL opens it in reset as well as at
frame ends; the counter still takes only its own events, so no bench can show it.
``make mutant-equiv-lane-good-frames-gate`` proves its patch equal to the RTL on the lane unit (``EQUIV EQUAL`` in
8 s at 13075a2), and the refutation that this kind of proof must give stays ``make test-mutant-equiv``'s.
Survivor 14 is proved equal in two parts (Reset mutant of the third channel, below).

Power with every channel locked
-------------------------------

``make locked-power`` at 2aa607d runs the sign-off's power check on the activity of the dpll run, in which every
channel is locked, on the released base layout and on D1; each check passed (``--only power``, 4 cores).

=======================================  ==============  ==============
Power                                    stx             stx_dpll3
=======================================  ==============  ==============
Workload run, channels idle (sign-off)   69.402 mW (R6)  73.127 mW (D1)
dpll run, every channel locked           44.307 mW       49.016 mW
=======================================  ==============  ==============

The dpll run carries less lane and echo traffic than the workload run, so its figure is the lower one; it gives the
channels' share, not a worst case.

Whole sign-off of D1 with the released bench (D2)
-------------------------------------------------

D2 is ``signoff run signoff/stx_dpll3.toml -j 6`` on D1, started at 03:48 at commit 7d7f1d6, before the
bench of three channels had landed; it ended at 05:14 in SIGNOFF FAIL, with 24 checks passed.
Every layout check passed, DRC with all the kit's rule sets (862 rules, no marker, 5,143 s), LVS, routing, antenna,
grid, static drop and power among them.
The checks that run the bench failed as T1 of the design review predicts, since that bench still held two channels
(CONFIG read 0x0000_1003 against 0x0000_1002), and so did the goal on ``dpll_channels``, which it does not print.
The record check failed because runs/signoff.csv has no row for the derivative yet; its first whole run with the new
bench is to write them with ``--record``.

::

    PASS  lvs          10 of 10 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1202 s
    FAIL  gatesim      18 of 22 items passed, 1395 s
            fail synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 129: CONFIG (0x004) reads 00001003, expected 00001002
    PASS  routing      6 of 6 items passed, 1527 s
    PASS  drc          3 of 3 items passed, 5143 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=88312 ... power_mw=73.127 period_ns=7.5 setup_slack_ns=0.78362 hold_slack_ns=0.08346
    SIGNOFF FAIL stx_dpll3 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record

B1 then ran the bench, coverage, mutant and gate-level checks with the new bench on the same layout, and all passed.

Whole sign-off with the bench of three channels (D3)
----------------------------------------------------

D3 is ``make signoff LEVELS=stx_dpll3 SIGNOFF_FLAGS=--record`` at commit 3279fc4 on the build of D1, with the bench
of three channels, started at 06:21 and ended at 07:44 (1 h 23 min, the level's own checks first).
It ended in SIGNOFF PASS with 29 checks passed, DRC with every rule set of the kit (862 rules, no marker, 4,948 s),
and wrote the derivative's 19 figures to runs/signoff.csv, which the record check of later runs compares with.
The machine's memory peaked at 31.7 GB, the run and two proof and bench runs beside it.

::

    PASS  bench        15 of 15 items passed, 104 s
    PASS  slack        36 of 36 items passed, 415 s
    PASS  lvs          10 of 10 items passed, 1113 s
    PASS  gatesim      22 of 22 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 2645 s
    PASS  drc          3 of 3 items passed, 4948 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... bench_dpll_channels=3 synth_cells=88312 ... power_mw=73.127 period_ns=7.5 setup_slack_ns=0.78362 hold_slack_ns=0.08346
    SIGNOFF PASS stx_dpll3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are D1's, since the layout is the same; the bench's checks of the second draw's survivors came after it.

Tag mutant at three channels
----------------------------

``make dpll3-mutant-prove-lane-tag`` runs the tag mutant's proof (Runs, ECO revision, The tag mutant on its unit)
with the derivative's channel count: the unit is read with the level's defines, so it holds one quad and all three
channels, and the third channel's tag registers join the blacklist, which the target now writes from the count.

Its run at commit 13075a2 (RTL of the derivative, SymbiYosys with 6 processes, so every task had its own, and the
per-task budget of 3,600 s) passed in 3,592 s of wall time with a peak of 0.54 GB:

==========  =====================================  ==========================  ==========  =========
Task        Patch                                  Unit                        Verdict     Time
==========  =====================================  ==========================  ==========  =========
quad0       mutant_lane_tag_inverted.patch         quad 0 and three channels   equal       1,829 s
quad1       mutant_lane_tag_inverted.patch         quad 1 and three channels   equal       2,641 s
quad2       mutant_lane_tag_inverted.patch         quad 2 and three channels   equal       1,796 s
quad3       mutant_lane_tag_inverted.patch         quad 3 and three channels   equal       2,901 s
port5       mutant_lane_tag_inverted_port5.patch   quad 1 and three channels   equal       3,590 s
frozen      mutant_lane_tag_frozen.patch           quad 1 and three channels   refuted     11 s
==========  =====================================  ==========================  ==========  =========

So the sign-off's own survivor, and the tag inverted in every lane, are equal to the RTL with three channels too.
The figures were read from the run's verdicts and logs while it ran; its folder was lost when the machine was shut
down in the session after, and the run has not been repeated.

Weaknesses:

* port5 ended 10 s inside its budget, so a slower machine, or the run beside a sign-off, can give it no answer.
  The first run of the target, at a6052e1 beside D3's sign-off, did: port5 timed out (no answer), which is a fail of
  the target, while the other tasks of that run were not read.
* The target is not in CI and not among the sign-off's prerequisites (an hour on six cores); it is run by hand.
* The earlier hand run at three channels (tasks quad1, port5 and frozen on a copy of the folder, RTL of 3da5db4,
  4 processes) gave the same verdicts in 2,088 s and 1,973 s.

Reset mutant of the third channel
---------------------------------

The second mutant draw (seed 2) left the third channel's reset synchronizer bypassed: ``test_mode`` stuck at 1 as the
condition of ``g_dpll_rst[2].u_rst_sync.rst_n_out``.
That channel's reset then follows the synchronized core reset, asserts with it and is released two core clock edges
early.
No bench case can show it if nothing reaches the channel in those two edges, so the survivor is kept as a patch
(tests/cases/mutant_dpll_reset_bypassed.patch) and proved equal to the RTL instead.

The whole-block equivalence proof of the patched netlist, set up as the other mutants' (``make
dpll3-mutant-equiv-dpll-reset-block``, 4 threads, a budget of 1,500 s), gave no answer after 1,493 s with a peak of
2.4 GB, and its verdict file reads ``EQUIV NO ANSWER``.

``make dpll3-mutant-equiv-dpll-reset`` proves the mutant in two parts instead:

* window, on the whole RTL block from a core reset, with both clocks and every other input free at every step and
  the third channel's outputs cut free: while that channel's synchronizer holds (its ``released`` flop low),
  ``rb_valid`` is low and no quad's ``q_fr_chan`` names channel 2.
* channel, the RTL's channel and the mutant's, each behind its own synchronizer, on shared inputs: every register and
  output stays equal, under the assumption that window proves, on the same flop, and with ``scan_en`` low while the
  synchronizer holds.

The two resets differ only while that flop is low, and the channel's inputs are all registers of other units, so
the rest of the block sees the same channel in both designs.
Window does not rest on the bridge: the register root leaves reset unarmed with its request synchronizer at 1, so
``rb_valid`` can rise at the fourth core clock edge after the release at the earliest, whatever hclk does, and the
quads leave reset with the RTL's channel and give channel 2 its turn three edges later.
A cover task of each part reaches a request and channel 2's turn after the release, and a taken frame in both
channels.

The case target must refute two inputs: window on the RTL with the register root leaving reset armed
(tests/cases/mutant_dpll_reset_armed_at_reset.patch), where the re-issued write reaches the channels while the
synchronizer holds, and channel without window's assumption, where a quad gives channel 2 its turn and the mutant's
``chan_qualified`` rises while the RTL's channel is still in reset.

Runs on the sources of fc401a2, pinned to 4 cores (SymbiYosys with 4 processes):

=================================  ==========================  =============  =========  ========  ==========
Target                             Task                        Verdict        Task time  Wall      Peak
=================================  ==========================  =============  =========  ========  ==========
mutant-equiv-dpll-reset-block      whole block, equivalence    no answer      1,493 s    1,510 s   2.4 GB
mutant-equiv-dpll-reset            window (PDR)                proved         4 s        15 s      0.32 GB
mutant-equiv-dpll-reset            channel (induction, k = 8)  proved         14 s
mutant-equiv-dpll-reset            window_cover                reached        5 s
mutant-equiv-dpll-reset            channel_cover               reached        3 s
test-mutant-equiv-dpll-reset       window_case                 refuted        3 s        4.5 s     0.17 GB
test-mutant-equiv-dpll-reset       channel_case                refuted        1 s
=================================  ==========================  =============  =========  ========  ==========

::

    window: PASS
    channel: PASS
    window_cover: PASS
    channel_cover: PASS
    window_case: FAIL
    channel_case: FAIL

The derivative's sign-off checks (``make signoff-dpll3-checks``) now wait for both targets.

Limits of the proof:

* ``scan_en`` low while the synchronizer holds is taken as given.
  With it high there, a run of the channel task refuted the mutant, since the open gates let the mutant's channel
  load HOLDOVER_LIMIT and advance its time and idle count while the RTL's is still in reset.
* The channel task toggles its clock at every step, so its inputs change at most once a clock phase.
  A glitch of ``test_mode`` or ``scan_en`` inside a phase is not modelled there, while window has no such limit.
* That no input of the channel follows its outputs within a cycle is read from the RTL, not proved.
* The unit in formal/stx_dpll_reset_channel.sv copies how stx.sv connects ``g_dpll_rst[2]`` and ``g_dpll[2]``, and its
  mutant copy sets the patch's parameter by a define.
* The blacklist takes 83 names out of the pairing, which are the channel's reset, ``bus_write``, the gate enables that
  hold open in reset, and the latches and clocks behind them, and no output.
* An earlier release of the same reset, such as from the reset pin, would be equal by the same argument (not run),
  so the cases are a write and a turn in the window rather than an earlier release.
* The whole-block target gives no answer and is a listed miss.
* CI runs both targets beside the derivative's function checks, in about 18 s.

Release 1.1 (D4)
----------------

The release run of 1.1 is, on a clean checkout of the release commit 667fd70 with an empty build folder, ``make
check-released-layouts`` and then ``make signoff LEVELS=stx_dpll3``, one after the other (``-j 6`` in the sign-off,
8 threads in the flow), on a machine of 15 cores and 47 GB.

* ``make check-released-layouts`` rebuilt both released revisions to GDS and ended with ``LAYOUTS EQUAL`` in 308 s
  (11:49 to 11:54): the DEF and GDS digests of both are release 1.0's.
* ``make signoff LEVELS=stx_dpll3`` rebuilt the derivative to GDS, ran its own checks and then its whole sign-off,
  D4, in 10,639 s (11:54 to 14:51); D4 ended in SIGNOFF PASS with 29 checks passed, DRC with every rule set of the
  kit (862 rules, no marker, 10,358 s, most of it the extra rules' part 0 on one core), and its record check compared
  all 21 items with D3's recorded figures and passed.
* The memory of the machine peaked at 29.2 GB.

::

    base.def   same  d7adc25e9c8f4e426b35896740b1113a  build/stx/final.def
    eco.def    same  7f53b4c322ab9a1ecf154663ffa8ae78  build/eco/final.def
    base.gds   same  b5d19e312632475dbdbce1624326666907ea51824e09bd85368b884b8d3ab874  build/stx/final.gds
    eco.gds    same  38e0deece1481b13c819647ac8e6762e357a56bb628892e573afb2cbd3ca2fd6  build/eco/final.gds
    LAYOUTS EQUAL

    PASS  bench        15 of 15 items passed, 169 s
    PASS  slack        36 of 36 items passed, 666 s
    PASS  lvs          10 of 10 items passed, 1828 s
    PASS  ir           2 of 2 items passed, 2732 s
    PASS  gatesim      22 of 22 items passed, 2740 s
    PASS  mutants      2 of 2 items passed, 3506 s
    PASS  drc          3 of 3 items passed, 10358 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... bench_dpll_channels=3 synth_cells=88312 ... power_mw=73.127 period_ns=7.5 setup_slack_ns=0.78362 hold_slack_ns=0.08346
    SIGNOFF PASS stx_dpll3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The derivative's layout is D1's: its final.def has the MD5 87420ba8cc460ae43c3dfe2a25461a4c in D1, D3 and D4, and
its GDS, write times at zero, the SHA-256 f4cd57f6350528fae5661d0cb4c8385312c562a889ecf0d185a2142a6548cd31 in D4.
The level's own checks in the same make passed as on D1: floorplan (utilization 0.518), clock check at both corners
(port registers within 0.068 ns slow and 0.099 ns fast), clock gates, scan chains and scan shift (32 chains, 2,372
cycles), four-state reset on the RTL and the netlist, the views read against the layout (1,412 readings within
0.01 ns at each corner, and the case without derates failing), the reset mutant's two-part proof and its cases, and
the good-frame gate's proof (EQUIV EQUAL).

Notes on the run:

* The lock check was not applicable in D4, since the locked limits' source is not at hand beside a checkout outside
  the project's working folder.
  It passed in D3, and again at 1f18bf3 (``--only lock``), whose signoff/ folder is 667fd70's.
* The sign-off took 2 h 57 min against D3's 1 h 23 min on the machine before; the digest check took 308 s against
  141 s there, so this machine runs the same work at about half the speed.
* The first release run from a clean checkout of e9138c2 failed after ``LAYOUTS EQUAL``: the target wrote its report
  through ``tee`` into a folder that a clean checkout lacks.
  667fd70 makes the folder first; a second run from a clean checkout of 667fd70 then gave ``LAYOUTS EQUAL`` in 141 s
  and had passed the sign-off's checks up to the mutants when its machine was shut down, before DRC ended, and its
  results were lost.
  D4 is the third, complete, run.
