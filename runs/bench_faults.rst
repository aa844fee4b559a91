Two faults that passed the bench
================================

Two one-line faults of the RTL passed every run of the bench up to commit 3a2f172, although each changes what the
block's pins show.
The bench's run ``+test=ports`` now fails on each, and ``make test-bench-faults`` keeps both as cases
(tests/cases/mutant_dpll_addend_z_ones.patch and tests/cases/mutant_lane_clear_bit1.patch).
No RTL changed, so the layouts of release 1.3 stand as they are.

The faults
----------

=====================================  ===================================================================================
Fault                                  What the pins show
=====================================  ===================================================================================
DPLL channel, third addend all ones    The multiplier's adder takes all ones as its third addend outside the steps that
(rtl/stx_dpll.sv, line 415)            set it, that is at the take and at the marker step, so every taken frame's phase
                                       error ends 2 units (2^-15 ns) low: in PHASE_ERROR, and through the loop filter in
                                       ``tbus_time`` and ``tbus_freq``.
Lane, ECHO_CLEAR from bit 1            CONTROL bit 1 (ECHO_ENABLE) clears the port's echo window instead of bit 2
(rtl/stx_lane.sv, line 126)            (ECHO_CLEAR): a CONTROL write that keeps echo on empties the window, so ECHO_VALID
                                       falls and DELAY restarts, and a write of ECHO_CLEAR without ECHO_ENABLE clears
                                       nothing.
=====================================  ===================================================================================

Run BF1 took each fault as a patch of the RTL at 3a2f172 and ran the bench's twelve runs in the simulator: all twelve
passed on each fault, as on the RTL.

* The phase error of a taken frame was checked against the bench's prediction within 64 units.
  In the run ``+test=ports`` a channel with KP and KI at 0 monitors each port in turn, and there the prediction is
  exact: a copy of the bench that printed each distance (not kept) found all 16 frames 0 units off on the RTL and
  2 units off with the fault.
  In the run ``+test=dpll``, whose channels steer or carry a frequency word, the prediction leaves out the
  correction and the frequency word's share over two cycles: on the RTL its 38 checked frames read 0 to 2 units off
  (6, 10 and 22 frames), and with the fault 0 to 4.
* Every write of ECHO_CLEAR in the bench was CONTROL = 0x7, with ECHO_ENABLE set as well, and no CONTROL write with
  ECHO_ENABLE and without ECHO_CLEAR was followed by a check of that port's window.

The new checks
--------------

Commit 912ec57 changes only the bench's run ``+test=ports``:

* The monitor channel's PHASE_ERROR must equal a recent frame's prediction exactly, for a delay within one unit of
  those that the port published around the frame; before, 64 units were allowed.
  The channel's KP, KI and FREQ are 0 there, so its time advances by exactly 7.5 ns a cycle.
* Beside the writes with bit 2 set to each lane's other registers, CONTROL is written again with ENABLE and
  ECHO_ENABLE and without ECHO_CLEAR (0x3), and every window must still be full: ECHO_VALID 0000ffff, each port's
  ECHO_COUNT and DELAY as the model has them.

Run BF2 is ``make test-bench-faults`` at 2e37bd6 in the simulator (tools/sim_bench.sh).
The run passes on the RTL and fails on each fault with the error of the check that catches it:

.. code-block:: text

   +test=ports: BENCH PASS, 0 errors, simulation wall 6.96 s
   +test=ports: BENCH FAIL, 16 errors, simulation wall 7.63 s
   ERROR cycle 11397: channel 0 PHASE_ERROR -384 units on port 0, no recent frame predicts it exactly (closest 2 off)
   +test=ports: BENCH FAIL, 49 errors, simulation wall 7.07 s
   ERROR cycle 19625: ECHO_VALID 00000000 after writes with bit 2 set and CONTROL writes without it, expected 0000ffff
   bench faults: test=ports passes on the RTL and fails on both faults

With 3a2f172's bench in the working folder the same target failed at its first fault, whose run passed.
In the simulator the run ``+test=ports`` also passed at three channels and on the ECO revision's patched sources,
and failed on each of them with 16 errors on the DPLL fault and 49 on the lane fault.

The bench at every level
------------------------

B3 to B5 are the sign-off command's design, bench, gate-level, coverage and mutant checks with the new bench, at
2e37bd6 for B5 and with the same bench and RTL at 912ec57 for B3 and B4.
Their netlists are those of a build in the working folder (RL4): ``make check-released-layouts``, started at 3a2f172
with the bench's edit landing while it ran, rebuilt the three layouts in 4 min 26 s and found them equal to
tests/release_1_3.digests; no layout stage reads the bench.

=====  =========  ======================================  ===========================  =========================
Run    Level      Bench, gate-level (synthesized, final)   Coverage                     Mutants (all, control)
=====  =========  ======================================  ===========================  =========================
B3     stx        16 of 16, 24 of 24                       3 of 3                       27 of 30, 19 of 20
B4     stx_dpll3  16 of 16, 24 of 24                       3 of 3                       29 of 30, 19 of 20
B5     stx_eco    16 of 16, 24 of 24                       3 of 3                       27 of 30, 19 of 20
=====  =========  ======================================  ===========================  =========================

The sign-off command's lines for B3 and B5 (survivors' notes shortened):

.. code-block:: text

   signoff 1.6d: stx (block, ihp-sg13g2)
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 432 s
           note: survivor 0 (all): rtl/stx_echo.sv:419: u_echo.refresh_pending is never reset
           note: survivor 13 (all): rtl/stx_echo_bank.sv:40: ...u_bank.read_done is never reset
           note: survivor 29 (all): rtl/stx_lane_rx.sv:375: ...u_rx.tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
           note: survivor 103 (control): rtl/stx_lane_rx.sv:455: ...u_rx.cut stuck at 1 in 'last || cut', ...
   figures: bench_lane_words_per_cycle=16 bench_echo_cycles_per_sample=4 bench_marker_latency_cycles=3
     bench_marker_latency_spread_cycles=0 bench_ahb_transfer_cycles_max=13 bench_dpll_channels=2

   signoff 1.6d: stx_eco (block, ihp-sg13g2)
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  gatesim      24 of 24 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 461 s

B4 gave the same bench figures with bench_dpll_channels=3, and B3 to B5 give the same bench figures as R8, E11 and
D6 (the targets table in the README).

B3's and B5's survivors are the four that the project's own proofs take up (README, Own checks; the tag
mutant's whole-block proof is a listed miss): the echo engine's
refresh flag and read flag without reset, the tag bit inverted, and the frame end's cut stuck at 1; B4's are the
first and the last of these.
B5's gate-level and mutant checks ran the ECO's own twelve runs, and its mutant and coverage checks the gains run as
its second bench as well.
B3 took 7 min 13 s and B4 7 min 39 s side by side on 7 processes each, and B5 7 min 43 s alone on 12.
The base bench's twelve runs took 15.2 s of simulation together in a bench check alone at 912ec57, within the
sign-off's 40 s.

The landing check (``.ci/run`` with an empty HOME, run LC2) passed from a clean clone of b1fec15 in 15 min 53 s, with
``make test-bench-faults`` among its targets (16 and 49 errors on the faults, as in BF2).
Its lock check had nothing to compare outside the working folder (N/A); ``signoff lock`` in the working folder
printed LOCK PASS.

Whole sign-off with the new bench
---------------------------------

R10 and E13 are ``make signoff LEVELS="stx stx_eco"`` without ``--record`` from a clean clone of b6eb967, so that
each record check compared the run's figures with R8's and E11's in runs/signoff.csv.
Both ended SIGNOFF PASS, and the make took 2 h 50 min; ``make digests`` in it found the three layouts equal to
tests/release_1_3.digests, and its base layout picture is byte for byte runs/layout_1_3.png.
The clone stood outside the working folder, so the lock check had nothing to compare (N/A).

.. code-block:: text

   R10 (stx):
   PASS  bench        16 of 16 items passed, 329 s
   PASS  gatesim      24 of 24 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 2775 s
   PASS  drc          3 of 3 items passed, 4722 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   E13 (stx_eco):
   PASS  frozen       9 of 9 items passed, 313 s
   PASS  bench        16 of 16 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 2960 s
   PASS  drc          3 of 3 items passed, 4816 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stx_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

R10 read setup +0.179678 ns, hold +0.055266 ns and 74.049 mW, and E13 setup +0.179665 ns, hold +0.055265 ns and
74.212 mW, the figures of R9 and E12.

What stays open
---------------

* The derivative's whole sign-off (D6) ran the bench of 3a2f172; with the new bench it has had the function checks
  B4 and the landing check LC2, not a whole sign-off, and its layout and every other input of D6 are unchanged.
* In the run ``+test=dpll`` the phase error is still checked within 64 units, so a fault that moves it by a few units
  only while a channel steers or carries a frequency word goes unseen; the exact check is the monitor sweep of
  ``+test=ports``, at KP, KI and FREQ 0 on channel 0.
* The ECO revision's gains run stays a second bench (signoff/pending, row ``eco_gains_run``).
