ECO revision
============

E1 is ``make signoff-eco`` on a clean checkout of commit a5b11b1, with the sign-off of ``stx_eco`` on 8 cores and
``--record``.
It rebuilt the base layout (identical to R2's), applied the ECO patches to a copy of the sources, ran the ECO script
on the routed base database, and signed the result off at the base's limits with the base layout frozen.
Its ECO layout is byte for byte the one that the ECO script at commit 6453b48 had given.
Every check but DRC passed.
Its DRC was stopped after 55 minutes, with the back-end deck and parts 1 and 2 of the extra rules finished without a
marker, because part 0 of the extra rules alone had taken 2 hours 51 minutes in the base run R2 and the session could
not wait for it.

E2 repeats E1 on a clean checkout of commit 7527b9b, on 6 cores, with the kit's extra DRC rules left out as at a
release; nothing else differs.
At that commit the setting stood in the shared file signoff/stx_common.toml; it moved to signoff/stx_eco.toml alone
afterwards, since the base run R2 had passed with the extra rules in.
E2 ended in SIGNOFF PASS, and its ECO layout, timing and bench figures equal E1's.

E3 signs off the same ECO layout with the kit's extra DRC rules in, as both revisions are now checked: the sign-off of
``stx_eco`` alone on 4 cores, at commit a8ab660, on copies of E2's ECO build and base DEF.
Every check but DRC passed.
Its DRC was stopped 2 hours 25 minutes in, to free memory and cores for the whole sign-off runs of the gated design
(R3, E4), which check both revisions with those rules: the well rules had not ended, parts 1, 2 and 3 of the extra
rules had finished without a marker, and the main deck and parts 0, 4 and 5 were stopped.

Cause and fix on the way
------------------------

* The first compare of the rejection rule was 42 bits wide.
  Nine times a 39-bit sum needs 43 bits, so the product wrapped for window averages near 2^32 and rejected samples
  that the exact rule accepts.
  The compare is now 43 bits wide in the RTL patch and in the inserted logic, and the ECO bench's top-of-range case
  fails on the 42-bit version.
* A first layout missed setup by 0.020 ns at ``u_echo.cluster_write[0]``, whose register sits at a cluster's channel
  mouth, far from the engine.
  Each cell that drives a register's new D input is now held at that register, and the ECO's setup repair keeps a
  0.15 ns margin.

Figures
-------

==============================  ========================  ========================
Figure                          Base (R2)                 ECO (E1)
==============================  ========================  ========================
Cells added                     -                         516 (356 logic, 8 flops)
Existing cells moved            -                         0, none resized or removed
Nets rerouted                   -                         971
Router DRC violations           0                         0
Setup WNS, sign-off             +0.402 ns                 +0.258 ns
Hold WNS, sign-off              +0.056 ns                 +0.057 ns
Static drop VDD / VSS           0.10% / 0.12%             0.10% / 0.12%
Equivalence with the RTL        sign-off equiv, rtl       sign-off equiv, rtl; own proof of routed netlist
==============================  ========================  ========================

The eight new flops hang on existing clock leaves, three of which now carry 8 sinks, the kit's fanout limit.
Five reset nets and three scan-enable nets also carry 8 loads now; the sign-off's electrical check passes with them.

Own checks
----------

* ``make eco-equiv``: the equivalence tool proved the routed ECO netlist equal to the ECO revision's RTL in 200 s.
* ``make test-eco-equiv`` runs the same proof of the same netlist against a copy of the ECO sources with a bad input
  from tests/cases, and passes only on a refutation.
  The proof script writes its verdict to ``verdict.txt`` in the proof's folder (``EQUIV EQUAL``, ``EQUIV NOT EQUAL``
  with each difference, or ``EQUIV NO ANSWER``), and a run without an answer fails the target.
  No bad input has been refuted on the whole block, so this target fails; it is not a prerequisite of ``make signoff``
  or ``make signoff-eco``, which run the echo engine's proof and its refuted case instead (below).
* ``make eco-scan-shift``: all 32 chains flush on the routed ECO netlist, chain 31 with its 8 new flops (555 flops).
* ``make eco-reset-x``: no output is unknown after reset on the ECO revision's RTL.

Bad inputs for the equivalence proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first row is the earlier run of ``make eco-equiv`` against the base revision's RTL.
The other two are ``make test-eco-equiv EQUIV_THREADS=4``, with ``ECO_EQUIV_CASE`` naming the patch, on the routed
ECO netlist of the RTL before clock gating.

================================  ===========================================  ==========  ========
Bad input                         Earliest difference at an output             Verdict     Run time
================================  ===========================================  ==========  ========
base revision's RTL               first rejection, once a window is full       no answer   28 min
eco_reject_threshold.patch        a sample between 9/8 and 10/8 of the mean    no answer   1,701 s
eco_reject_count_reset.patch      a read of ECHO_REJECTS after reset           no answer   1,490 s
================================  ===========================================  ==========  ========

A window is full after 128 samples of one port, and a port has one slot every 64 cycles, so the threshold case can
part the designs no earlier than 8,192 cycles after reset.
The reject counter's reset value shows in a single bus read, yet no run to it was found either.
In each run the search for a relation between the registers used its whole share of the budget, and the search for a
run from reset on which the designs part found none.
The proof of the routed ECO netlist has therefore not been seen to refute a bad input.
A saturation value moved by one was not tried, since it shows only after 255 rejections.
These runs had 4 threads, where the proof takes 8 by default; more threads were not tried.
A larger budget was tried once on the gated design: ``EQUIV_WALL_S=5400 EQUIV_THREADS=4 make test-eco-equiv`` with
eco_reject_count_reset.patch, on the routed ECO netlist of E7's build (commit fe4e836), again gave no answer after
3,566 s (peak 4.9 GB).
The tool's verdict line: ``INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at
3564 s; no-proof no relation between the registers was found``; it found no run from reset that parts the designs,
with 6,627 registers of the reference still unknown and 320 without a partner.

The echo engine alone holds all of the ECO's logic, and there the same proof decides at once.
``make test-eco-equiv-unit`` synthesizes the ECO revision's ``stx_echo`` by itself and runs the proof with ``-u
stx_echo`` (its reset held over four clock ticks): against the ECO revision's RTL it is EQUIVALENT, and against the
same RTL with eco_reject_count_reset.patch it is NOT EQUIVALENT, with ``difference at rb_rdata[0] in frame 12 from
reset``; both proofs and the unit's synthesis took 24 s at commit abbfd65's script on the gated RTL.
That target is a prerequisite of the ECO revision's sign-off, and ``make test-eco-equiv`` on the whole block stays a
listed miss, with no answer.

Sign-off
--------

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  placement    3 of 3 items passed, 155 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  antenna      1 of 1 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  crossings    7 of 7 items passed, 445 s
    PASS  macros       7 of 7 items passed, 485 s
    PASS  parasitics   3 of 3 items passed, 583 s
    PASS  electrical   19 of 19 items passed, 584 s
    PASS  equiv        6 of 6 items passed, 586 s
    PASS  slack        36 of 36 items passed, 624 s
    PASS  corners      12 of 12 items passed, 627 s
    PASS  gatesim      22 of 22 items passed, 1138 s
    PASS  power        4 of 4 items passed, 1248 s
    PASS  frozen       9 of 9 items passed, 1268 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  exceptions   3 of 3 items passed, 1426 s
    PASS  clocks       10 of 10 items passed, 1432 s
    PASS  sdc          21 of 21 items passed, 1451 s
    PASS  constrained  19 of 19 items passed, 1472 s
    PASS  routing      6 of 6 items passed, 2495 s
    PASS  rtl          6 of 6 items passed, 2500 s
    PASS  mutants      2 of 2 items passed, 2505 s
    PASS  ir           2 of 2 items passed, 2614 s
    PASS  lvs          10 of 10 items passed, 2993 s

The two surviving mutants of the ECO bench's draw are those of the base revision (``refresh_pending`` never reset in
the echo engine, ``tag[0]`` inverted in the lane receiver), outside the lines that the ECO changes.

Worst setup paths against the base
----------------------------------

W1 is ``make worst-paths`` at commit ffde35a, with sign-off's own extraction of both layouts at the slow and fast
corners from ``signoff run --only slack`` on each level at af34c82 (setup +0.226 and +0.071 ns, hold +0.085 and
+0.081 ns, R4's and E7's figures, on the same layouts byte for byte).
It reads the ten worst ``core_clk`` setup paths of the ECO revision, one an endpoint, with the library that sign-off
reads, and the same endpoints and nets on the base revision.
Its worst slacks are sign-off's within 1 ps.
``scripts/path_loads.py`` splits the change of each net's load into new pins and wire.

===  ========================================================  ========  ========  ================================
#    Path                                                      ECO (ns)  Base      Load that the ECO added
===  ========================================================  ========  ========  ================================
1    ``u_echo.work_port[2]`` to ``u_echo.old_sample[15]``      +0.071    +0.226    coupling on two long wires,
                                                                                   +18.9 and +13.6 fF
2    ``u_echo.bus_addr[5]`` to ``u_echo.rb_rdata[4]``          +0.108    +0.304    a tap on ``bus_addr[5]`` (+3.0
                                                                                   fF) and the ECHO_REJECTS read
                                                                                   mux before the flop
3    ``u_echo.phase[0]`` to ``u_echo.work_sum[38]``            +0.259    +0.754    a tap on ``phase[0]`` (+6.5 fF),
                                                                                   coupling on 11 nets (+1.5 to +9.0
                                                                                   fF) and a mux before the flop
4    ``g_dpll[0].u_dpll.count[5]`` to ``error[39]``            +0.279    +0.280    none
5    ``u_echo.bus_addr[5]`` to ``u_echo.rb_rdata[6]``          +0.300    +0.515    as path 2
6    ``u_echo.pick_sample[2]`` to ``u_echo.echo_rejects[6]``   +0.301    -         new logic of the reject counter
7    ``g_dpll[0].u_dpll.count[5]`` to ``error[41]``            +0.306    +0.307    none
8    ``g_dpll[0].u_dpll.count[5]`` to ``error[35]``            +0.308    +0.309    none
9    ``g_dpll[0].u_dpll.count[5]`` to ``error[47]``            +0.314    +0.315    none
10   ``u_echo.phase[0]`` to ``u_echo.delay[414]``              +0.316    +0.408    the tap on ``phase[0]`` and
                                                                                   coupling on 3 nets
===  ========================================================  ========  ========  ================================

The worst path is the base revision's worst path (Closure of both revisions, The base revision's worst path), and the
ECO changed none of its cells, pins or wires: its two long nets keep their loads and their routes byte for byte in
the DEF (``net30058``, 582.5 um from ``rebuffer30090``, and ``net18496``, 993.0 um from ``rebuffer18496``).
Their capacitance grew only in the wire part, from wires that the ECO routed beside them:

.. code-block:: text

   net30058    100.1 ->  119.0 fF (+18.9), wire 83.4 -> 102.3 fF, same loads, wire 582.5 -> 582.5 um
   net18496    223.2 ->  236.8 fF (+13.6), wire 220.3 -> 233.9 fF, same loads, wire 993.0 -> 993.0 um

In sign-off's SPEF the coupling of ``net30058`` rose from 13.3 to 38.1 fF and that of ``net18496`` from 73.8 to
93.5 fF.
The new neighbours are ECO nets (``u_echo.eco__023_``, ``eco__030_``, ``eco__063_``, ``eco__168_``), the ECO's repair
buffers (``net36636``, ``net36646``, ``net36647``) and ``u_echo.pick_sum[34]``, which the reject compare taps, so the
ECO rerouted it.
The stages that drive the two nets got 31.5 and 59.7 ps slower, the stages after them 24.5, 7.5 and 34.7 ps from the
slower slews, and the path lost 0.155 ns.

The ECO script could not see this.
It repairs on global-route estimates, which count no coupling, and holds the nets that it did not touch unchanged, so
the loss shows only in the extraction after detailed routing.
Paths 2, 3, 5 and 10 lose their slack to the ECO's own logic, a tap on an existing net or a mux before the flop, as
its design intends, and keep at least +0.108 ns.
The DPLL paths moved by 1.5 ps.

A later ECO on this block would do three things differently, and the missing ones are listed as a weakness of the
ECO script:

* put its taps on an existing near-critical net (here ``phase[0]``, ``bus_addr[5]``, ``pick_sample[2]`` and
  ``pick_sum``) behind a buffer of their own, so that the old net sees one pin,
* keep its new wires off the tracks beside the old design's long near-critical nets, with a spacing rule on those
  nets for its detailed route,
* extract and time its routed result in the ECO stage, at sign-off's corner, and repair there.

The signed-off ECO layout stays as it is.

Surviving mutants
-----------------

The base configuration's mutant check (``signoff run signoff/stx.toml --only mutants -j 4``) was run on the RTL
before clock gating (commit a18eee2, 547 s) and after it (commit 599d390, 610 s, whose RTL is still current).
Both runs leave the two survivors above, and the gated RTL adds two of its own, covered at the end of this section.

===================================  =======  =======  ==================================================
Survivor                             a18eee2  599d390  Change
===================================  =======  =======  ==================================================
``u_echo.refresh_pending``           0        0        never reset
``tag[0]`` of lane 1 in quad 1       26       29       inverted at the register's output
``read_done`` of one echo bank       -        13       never reset
``cut`` in a lane's ``frame_end``    -        103      stuck at 1 (control draw)
===================================  =======  =======  ==================================================

Neither of the first two changes an output from reset, so no bench run can catch them:

* The check ties the clear of ``refresh_pending`` off, so the flag is clocked through the engine's reset.
  While that reset is held, ``phase`` stays 0 and ``bus_valid`` low, so a pending refresh is taken at the first clock
  edge and clears the flag, and no ASYM write can set it.
  The engine's reset leaves its synchronizer only after clock edges, so the flag is low when the reset ends, as in
  the RTL.
* With bit 0 inverted at the register's output, which both the frame record and the increment read, a lane's tag
  counts 1, 3, 5 and so on instead of 0, 1, 2.
  A channel only asks whether the tag differs from the one it saw at its previous turn, two cycles earlier.
  A frame takes at least 22 cycles, so the two tags are at most one step apart, and both sequences show that step as
  a change.

Each survivor is kept as a patch of the RTL in tests/cases, and its target synthesizes the patched copy and proves it
equal to the RTL from reset.
The runs below used ``EQUIV_THREADS=4`` on the RTL of 599d390, and the times are the equivalence tool's.

=============================  ===================================  ===================  ==========  =======
Target                         Patch                                Proof                Verdict     Time
=============================  ===================================  ===================  ==========  =======
mutant-equiv-echo-refresh      mutant_echo_refresh_no_reset.patch   echo engine alone    equal       61 s
test-mutant-equiv              mutant_echo_refresh_never_set.patch  echo engine alone    not equal   10 s
mutant-equiv-lane-tag          mutant_lane_tag_inverted.patch       whole block          no answer   1,590 s
=============================  ===================================  ===================  ==========  =======

The case of test-mutant-equiv keeps an ASYM write from setting ``refresh_pending``, so the new delay reaches DELAY only
in the port's next slot.
The proof parts it from the RTL at bit 0 of port 8's delay, 14 frames after reset, so the echo engine's proof is seen
to refute a mutant that does change an output.
Both echo targets were run again at commit 0bb8ed9, with the same RTL, and gave the same verdicts in 64 s and 12 s.
Together they take under a minute and a half with synthesis, and ``make signoff`` waits for them.

The echo engine's mutant is proved on that unit alone, from its reset held over four clock ticks, with ``test_en``
low and every input free afterwards.
On the whole block the same patch gave no answer three times: set up as the other proofs (1,635 s), with both resets
held over three rounds of both clocks (26 minutes), both on the RTL before clock gating, and on the gated RTL with
``test_mode`` held low and each reset's release taken as timed as well (1,531 s).
The tool reports the block's start as both resets applied at once with no clock tick counted, where the unit's reset
is held over four ticks of its one clock.
In none of the three runs did it find a relation between the registers within its budget, and why it finds one on
the unit and not on the block is not known.
The unit's proof leaves the reset synchronizer out and rests on the engine's reset being held over a clock edge,
which the synchronizer gives in functional mode.
With ``test_mode`` at 1 a reset can end without an edge; the refresh then taken republishes port 0's delay from a zero
sum and a zero ASYM, which is the delay's reset value, but no run covers that case.

The two survivors of the gated RTL are proved the same way, each on its unit alone, on the RTL of 599d390:

=============================  ======================================  ===================  ==========  =======
Target                         Patch                                   Proof                Verdict     Time
=============================  ======================================  ===================  ==========  =======
mutant-equiv-echo-read-done    mutant_echo_read_done_no_reset.patch    echo engine alone    equal       8 min
mutant-equiv-lane-frame-end    mutant_lane_frame_end_cut_stuck.patch   lane alone           equal       25 s
=============================  ======================================  ===================  ==========  =======

``read_done`` only opens its bank's DOUT capture gate, and the captured word is read only in the cycle after the bank's
own read, by which time the flop holds that read.
``frame_end`` is the wider gate enable of a lane's frame and error counters, which keep their exact load conditions,
so a gate open in more cycles changes no register.
Both runs had 2 threads; make signoff waits for both targets.

The tag mutant on its unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

We looked first for a bench case in which the inverted bit reaches a port.
A channel copies its port's tag at every turn, two cycles apart, whether it is enabled or not, and forgets the last
tag it saw only at a select change or its reset.
Every unit leaves reset in the same cycle, since each local reset stage is fed from the one synchronized core reset.
A lane that is disabled or relinks keeps its tag, and its first good frame afterwards steps it once.
So after reset, after a lane enable, after a relink and after a channel enable alike, the tag advances by at most one
step between two turns, and both the RTL's step (0 to 1) and the mutant's (1 to 3) are a change.
No bench case can show the mutant, and none was added.

``make mutant-prove-lane-tag`` proves the mutant equal to the RTL instead, on the smallest unit that holds the tag
and every reader of it: one quad, with its four lanes and its gather, and both DPLL channels.
The other quads' gather registers are free inputs with their quad number fixed, the register bus is free, one reset
serves every unit, and ``test_en`` is low.
The two copies are paired by name with the tag registers left out, and five relations take their place: each lane's
tag, the quad's gathered copy, and each channel's record and last tag, where the RTL's t stands as 2t + 1 in the
mutant.
Three invariants of the RTL copy come with them: the gathered port lies in its quad, the turn stays in range, and
between two frames seen from a port the tag advances by at most one step.
Temporal induction (depth 16, Yices) closes each proof.

==========  =====================================  ==========================  ==========  =========
Task        Patch                                  Unit                        Verdict     Time
==========  =====================================  ==========================  ==========  =========
quad0       mutant_lane_tag_inverted.patch         quad 0 and both channels    equal       1,630 s
quad1       mutant_lane_tag_inverted.patch         quad 1 and both channels    equal       1,697 s
quad2       mutant_lane_tag_inverted.patch         quad 2 and both channels    equal       1,037 s
quad3       mutant_lane_tag_inverted.patch         quad 3 and both channels    equal       2,040 s
port5       mutant_lane_tag_inverted_port5.patch   quad 1 and both channels    equal       1,004 s
frozen      mutant_lane_tag_frozen.patch           quad 1 and both channels    refuted     27 s
==========  =====================================  ==========================  ==========  =========

The table is one run of ``make mutant-prove-lane-tag`` at commit 9f0d6c7, whose RTL is release 1.0's with the
channel count's define left unset, beside a sign-off run.
Six solver processes ran at a time, so each time is the wall time from the start of the run and counts the wait for
a free process; the whole target took 2,042 s and passed.
An earlier run of the same proofs, with the frozen case then a bounded search, gave the same five verdicts.

The patch of the whole-block target inverts the bit in every lane.
Its four quad proofs chain from the RTL to that patch one quad at a time, each step proved with the rest of the block
as free inputs.
The sign-off's own survivor sits in lane 1 of quad 1 (port 5) alone, and port5 proves that mutant directly.
The frozen case, a tag that never steps, changes the outputs, and the same unit refutes it at step 0 on the lane tag
relation.

Limits of the proof:

* The registers without a reset start at 0 in both copies.
* The case is refuted by a relation, not at an output.
  A bounded search for its first output difference had reached step 19 after 6 minutes and was stopped.
* The whole-block target ``make mutant-equiv-lane-tag`` still gives no answer (1,590 s) and is kept as a listed miss.
* The bench is unchanged, and the ECO configuration's mutant check was not rerun.

Known weaknesses of the ECO bench
---------------------------------

The first ECO bench left three gaps, which the meeting trials of test=echo_reject now close.

* ECHO_REJECTS written in the cycle of a rejection.
  The bench plans each transfer so that its unit sees it in a chosen core cycle, while every port's sample is
  rejected in every slot.
  Of 15 writes, 9 land in the cycle of a rejection's decision, 3 of them with the counter saturated, and 6 land one
  to three cycles before or after one.
  A read planned the same way follows each write and must return exactly the rejections decided between the two.
* A clear that meets a rejected sample.
  Twelve clears of full windows, eight by ECHO_CLEAR and four by a lane disable, reach the engine from five cycles
  before the sample's decision to three cycles after it.
  Each is checked for ECHO_REJECTS, ECHO_COUNT, DELAY, ECHO_VALID and ECHO_SAMPLES, and every cleared window is
  checked again once it holds three new samples.
* Lane-queue drops.
  The model now follows each lane's two-entry queue and the engine's fetch cycles, so it knows which samples are
  dropped and leaves them out of the window and of the rejection decisions.
  Every run compares RX_ERRORS.DROPS with it.
  In the meeting trials every card answers each request twice, so 168 samples are dropped, rejected ones and
  accepted ones alike, and samples on the exact boundary then test the window that the drops left.
  Where a clear of unknown cycle leaves a queue's depth uncertain, a rejection check that meets a sample the queue
  may have dropped fails the run.

What remains open:

* The planned transfers and the drop model rest on the bench's timing of the bridge, the register bus and the slot
  schedule after reset.
  If these latencies change, test=echo_reject fails rather than passes, and the bench's constants must follow.
* A planned transfer needs an idle bus, so the bench leaves four hclk cycles before each one.
  Transfers back to back are not planned.
* A loss of alignment is not among the clears tried, only ECHO_CLEAR and a disable.
* The base bench's DELAY and ECHO_COUNT checks do not try the windows without the samples that a queue may have
  dropped.
  Such samples arise only where a clear of unknown cycle meets a full queue, which no run does.
* The rule trials and the meeting trials share one run, because the sign-off allows 12 runs.
  A hang in the rule trials ends the run before the meeting trials start, so their results are then unknown.

The ECO RTL clears the window for a clear that the engine sees after the decision, but keeps that rejection counted,
while the same late clear keeps an accepted sample out of ECHO_SAMPLES.
The specification said only that a slot cancelled by a clear neither accepts nor rejects, which can be read either
way for such a late clear.
It and the register map now state the outcome that the RTL gives.

One run for the rule and the meeting trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The meeting trials first stood in a run of their own, test=echo_reject_meet.
Once the base bench gained test=gating, the base design had 11 runs and the ECO design 13, and the sign-off's design
check failed with ``bench/runs: 13 runs (at most 12)``.
The two ECO runs were therefore merged into test=echo_reject, which runs the rule trials, restarts the bench and then
runs the meeting trials, and the ECO design lists 12 runs again.

The restart builds every line card and lane model anew and applies both resets as at power-up.
A core reset alone is not enough, because the models keep their steering counts, lane queues, drops and rejection
cycles through it.
With the meeting trials simply called after the rule trials, the run failed at the first check of the second part:

::

    ERROR cycle 35476: after the fill: bench formed 142 samples on port 0 for 381 steered replies

Every check of both former runs is kept, and the merged run prints the same figures as the two did apart.

=====================================  ================================  ================
Figure                                 Runs apart                        test=echo_reject
=====================================  ================================  ================
Cycles                                 26,089 and 23,807                 49,897
Writes in the cycle of a rejection     9 of 15                           9 of 15
Samples dropped at full queues         168                               168
Clears counted / cancelled / retried   5 / 7 / 1                         5 / 7 / 1
=====================================  ================================  ================

On the sources of commit 0625c8a, which holds the clock-gating RTL, all 12 runs of the ECO design passed the
sign-off's design and bench checks.
test=echo_reject took about 5 s in Verilator (374 us simulated) beside three other runs, and the 12 runs took about
20 s together, under the 40 s that the sign-off asks for.
It also passed in the simulator's four-state mode in 9 s, on those sources and on the RTL of commit a18eee2, before
the gating change.
The coverage check gave the same with the runs merged as apart, lines 839 of 839 and branches 383 of 384 (one else
branch of the DPLL).
test=echo_reject_meet also passed on a synthesized ECO netlist of an earlier build with the kit's cell models.
The merged run was not tried on a netlist, and the sign-off's gate-level check, mutants and the rest were not rerun.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run on a bad input, a one-line change to a copy of the sources that ``make eco-source`` gives.
The rule run and the meeting run are the former test=echo_reject and test=echo_reject_meet, and the merged run is
the present test=echo_reject on the sources of commit 0625c8a.

==================================================================  ================  ================  ================
Change                                                              Rule run          Meeting run       Merged run
==================================================================  ================  ================  ================
stx_echo.sv: the write wins over a rejection in its cycle           pass              fail              fail
stx_echo.sv: a rejection is counted in a slot that a clear cancels  pass              fail              fail
stx_lane_rx.sv: the full queue keeps the newest sample              pass              fail              fail
stx_lane_rx.sv: drops are not counted                               pass              fail              fail
bench: lane 0's queue depth made unknown while it overflows         not run           fail              fail
stx_echo.sv: the rejection compare is 42 bits wide                  fail              not run           fail
==================================================================  ================  ================  ================

The changed lines, in order:

::

    end else if (reject_count && !rejects_clear && rejects_base != 8'hFF) begin
    assign sample_reject = pick_found & pick_full & sample_high;
    if (sample && !echo_clear) begin            // was: if (push) begin, in front of queue_tail
    assign drop_event = 1'b0;
    if (lane == 0 && env.cycle > 41390 && env.cycle < 41790) queue_lo = 0;    // in queue_push
    assign sample_high   = 42'({pick_sample, 10'b0}) > 42'(pick_sum) * 42'd9;

In the runs apart the bench's change used cycles 15300 to 15700, where lane 0's queue overflows in
test=echo_reject_meet.
The first message of the merged run in each case:

::

    ERROR cycle 36376: write 0: ECHO_REJECTS 6, written 0 cycles from a rejection in cycle 36337, read in 36363, expected 7
    ERROR cycle 45595: ECHO_CLEAR of port 1 -2 cycles from a rejection: ECHO_REJECTS 1, expected 0
    ERROR cycle 42217: after replies that overran the lane queues: DELAY(1) 000035f8, model 000035f9
    ERROR cycle 42877: lane 0 RX_ERRORS.DROPS 0, model 10 to 10
    ERROR cycle 41436: lane 0: sample 00007800 would be rejected, but the full queue may have dropped it
    ERROR cycle 11142: after samples on the boundary: DELAY(14) 7800dc8e, model 7810dad2

The first five are the messages of test=echo_reject_meet, 26,090 cycles later, except that the first planned write
now meets the next rejection, 4 cycles on.
The last is the message of the former test=echo_reject, in the same cycle.
On the first five changes the rule trials pass, and on the 42-bit compare the meeting trials pass.

test=lane_enable, which overruns one queue, also fails on the uncounted drops, and passes with the queue that keeps
the newest sample.

E2
--

Its report lines from DRC on (every check before them passed with E1's item counts, mutants and LVS included):

::

    PASS  lvs          10 of 10 items passed, 3316 s
    PASS  mutants      2 of 2 items passed, 3605 s
            note: survivor 0 (all): build/eco/source/rtl/stx_echo.sv:337: u_echo.refresh_pending is never reset
            note: survivor 25 (all): build/eco/source/rtl/stx_lane_rx.sv:328: ...tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
    PASS  drc          3 of 3 items passed, 3616 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.258 ns, hold +0.057 ns, 142.2 mW of workload power against the base's 142.0, standard-cell
area 2.0738 mm2 against 2.0682, and the goal of at most 300 moved cells met with none.
