Release 1.2
===========

Up to release 1.1 the sign-off timed every level with the flow platform's copy of the standard-cell library
(revision 0.1.3), while synthesis, the layout's repair stages and the hand-off views read the kit's (revision 0.1.4).
The chip team times the block with the kit's library, so release 1.2 signs every level off with it.
Each level's configuration now lists the command's three corners for this kit, each with ``lib`` set to the kit's
Liberty of that corner (signoff/stx_common.toml, commit aa5a289); the locked limits are unchanged, and ``signoff
validate`` and the lock check pass.
The SRAM's Liberty was the kit's before and stays so.

The timing scripts of a sign-off run name the file that each corner reads (K1, ``timing/func/CORNER/sta.tcl``):

.. code-block:: text

   set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
   set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ...
   set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" ...

Each of the three files carries ``revision : "$Revision: 0.1.4 $"``.

The three levels on the kit's library
-------------------------------------

K1 to K3 are ``signoff run --only slack,electrical`` at aa5a289 on the three released layouts, rebuilt on this
machine from a checkout of aa5a289 (base and derivative DEF equal to their released digests, and the released ECO's
equal to release 1.0's).
The earlier figures are the sign-off's with the platform's library (R6, E8 and D4).

==============================  ==================  ==================  ==================
Sign-off slack (ns)             Base                ECO (release 1.0)   Derivative
==============================  ==================  ==================  ==================
Setup, platform's library       +0.226              +0.071              +0.784
Setup, kit's library            +0.075              **-0.075**          +0.556
Hold, platform's library        +0.085              +0.081              +0.083
Hold, kit's library             +0.068              +0.063              +0.056
==============================  ==================  ==================  ==================

The base and the derivative keep positive slack in both modes at every corner and keep their layouts.
The released ECO revision misses setup by 75 ps on its worst path, the base's worst path with the coupling that the
ECO added (Runs, ECO revision, Worst setup paths against the base), so it is laid again.

The ECO revision re-laid
------------------------

The ECO script keeps its logic, its clock, reset and scan hook-up and its rules (macros, clock tree and power grid
unchanged, at most 300 existing cells moved), and takes three fixes, each at the cause that run W1 found:

* Every tap on an existing register goes behind a ``buf_2`` of its own, placed beside the register, so that the old
  net gains one pin and a short stub.
  86 registers are tapped, ``phase[0]``, ``bus_addr[5]``, ``pick_sample[2]`` and the ``pick_sum`` bits among them.
  On ``phase[0]`` the ECO now adds 4.0 fF (the buffer's pin and 1.4 fF of wire), where W1 found 6.5 fF of taps.
* A first stage (flow/eco_base.tcl) extracts and times the base at both corners with the kit's library and
  watches every net of 150 um or more on a setup path under 0.5 ns: 113 nets, ``net18496`` and ``net30058`` among
  them.
  Before the incremental global route, each long run of a watched net loses all capacity on its layer in its cells
  (425 runs), so that new and rerouted wires keep off the tracks beside it.
  On the sign-off's extraction the load that the ECO adds to ``net18496`` fell from 13.6 to 4.1 fF and on
  ``net30058`` from 18.9 to 4.9 fF (E9a below).
* A last stage (flow/eco_timing.tcl) extracts the routed ECO, times it at the slow corner with maximum RC and the fast
  corner with minimum RC on the kit's library, and repairs there: cells on paths under the base's own worst slack on
  that extraction, and never under 0.12 ns, are resized in place, old cells included, with the clock tree held; then
  the changed nets are routed again and fill follows.

The flow's extraction is the router's own, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, as the sign-off's corners are.
On the base it reads setup +0.047 ns where the sign-off reads +0.075, and on the released ECO -0.094 where the
sign-off reads -0.075; its path order differs from the sign-off's, so the repair aims above the base's figure.

Before its repair the routed ECO read setup -0.016 ns on the flow's extraction, with the new read mux before
``rb_rdata[4]`` and the new mux before ``work_sum[38]`` as its worst paths.
E9a repaired up to the base's own worst slack on that extraction (+0.047 ns) and resized 7 cells; the sign-off's
slack check then read +0.041 ns, on the base's worst path, still 40 ps slower than in the base (+0.080 ns on that
path), where the flow's extraction had put it at +0.050 ns.
E9 repairs up to 0.12 ns at least, and resized 20 existing cells: ``rebuffer18496``, the ``buf_1`` that drives the 993 um
wire of the base's worst path, became a ``buf_2``, and the others lie on the bus-address decode before the read-data
register, the DPLL's error word and other paths of the echo engine.
Legalization moved three of them (``rebuffer15806``, ``rebuffer22275``, ``u_echo._04762_``), which the frozen table
lists beside the eight new flops.

=================================  ==================  ==================
Figure                             Released ECO (E8)   Re-laid ECO (E9)
=================================  ==================  ==================
Cells added                        395                 469
Existing cells resized             0                   20
Existing cells moved               0                   3
Nets rerouted                      883                 967
Setup, flow's extraction           -0.094              +0.138
Setup, sign-off, kit's library     -0.075              +0.161
Hold, sign-off, kit's library      +0.063              +0.063
Router DRC violations              0                   0
=================================  ==================  ==================

.. image:: eco_layout.png
   :width: 560

The re-laid ECO revision's routed layout (final.def of E9, equal to E10's), drawn by ``flow/layout_picture.tcl``
with ``BUILD_DIR=build/eco``; the change is too small to tell apart from the base at this scale.

The 469 cells are the 356 cells of the ECO logic with its 8 flops, the 86 tap buffers, and 27 repair buffers and
antenna diodes.
``make eco-gds`` after a change of the flow's settings, every ECO stage and the stream, took 1 min 39 s on eight
threads; the same make twice gave the same final.def.
On E9 at 3a0b391: ``make eco-equiv`` proved the routed netlist equal to the ECO revision's RTL (EQUIV EQUAL),
``make eco-scan-shift`` flushed all 32 chains (2,280 cycles), ``make eco-reset-x`` passed, ``make
test-eco-equiv-unit`` proved the echo engine and refuted its bad input, and ``make check-eco-views`` read 1,412
readings within 0.01 ns at each corner.
The sign-off's slack, electrical and placement checks passed, and its frozen check passed once the three moved cells
were listed.

Ten worst setup paths, before and after
---------------------------------------

W2 reads the worst ``core_clk`` setup paths, one an endpoint, with ``flow/worst_paths.tcl`` on the sign-off's own
extraction and the kit's library, from sign-off slack runs on the same layouts (base K1, released ECO K2, re-laid
ECO E9), and the worst path to the same endpoint in the other layouts with ``flow/path_loads.tcl``.
The released ECO was rebuilt from release 1.0's flow (final.def equal to release 1.0's).

The released ECO's ten worst:

===  ==========================================================  ========  ========  ========
#    Path                                                        Released  Re-laid   Base
===  ==========================================================  ========  ========  ========
1    ``u_echo.work_port[2]`` to ``u_echo.old_sample[15]``        -0.076    +1.000    +0.080
2    ``u_echo.bus_addr[5]`` to ``u_echo.rb_rdata[4]``            -0.037    +0.604    +0.161
3    ``u_echo.phase[0]`` to ``u_echo.work_sum[38]``              -0.036    +0.234    +0.491
4    ``u_echo.phase[0]`` to ``u_echo.delay[477]``                +0.071    +0.205    +0.152
5    ``g_dpll[0].u_dpll.count[5]`` to ``error[39]``              +0.074    +0.263    +0.075
6    ``u_echo.phase[0]`` to ``u_echo.work_sum[31]``              +0.080    +0.224    +0.587
7    ``u_echo.phase[0]`` to ``u_echo.delay[414]``                +0.080    +0.162    +0.194
8    ``g_dpll[0].u_dpll.count[5]`` to ``error[41]``              +0.087    +0.276    +0.088
9    ``u_echo.phase[0]`` to ``u_echo.delay[509]``                +0.091    +0.228    +0.171
10   ``u_echo.phase[0]`` to ``u_echo.delay[474]``                +0.091    +0.177    +0.170
===  ==========================================================  ========  ========  ========

The re-laid ECO's ten worst, with the load that the ECO added on their nets (``scripts/path_loads.py``):

===  ==========================================================  ========  ========  ===============================
#    Path                                                        Re-laid   Base      Load that the ECO added
===  ==========================================================  ========  ========  ===============================
1    ``u_echo.work_port[2]`` to ``u_echo.old_sample[3]``         +0.160    +0.310    coupling on two long nets, +9.7
                                                                                     and +4.3 fF
2    ``u_echo.phase[0]`` to ``u_echo.delay[414]``                +0.162    +0.194    the tap's pin on ``phase[0]``
                                                                                     (+4.0 fF), coupling on 6 nets
                                                                                     (+1.2 to +3.2 fF)
3    ``u_echo.phase[0]`` to ``u_echo.delay[95]``                 +0.163    +0.225    as path 2
4    ``u_echo.phase[0]`` to ``u_echo.delay[474]``                +0.177    +0.170    as path 2, +6.1 fF on
                                                                                     ``net20264``
5    ``u_echo.phase[0]`` to ``u_echo.delay[410]``                +0.179    +0.171    as path 4
6    ``u_echo.phase[0]`` to ``u_echo.delay[479]``                +0.182    +0.249    as path 2
7    ``u_echo.phase[0]`` to ``u_echo.delay[415]``                +0.185    +0.251    as path 2
8    ``g_quad[0].u_quad.lane_time[22]`` to ``echo_turn[31]``     +0.186    +0.186    none
9    ``u_echo.phase[0]`` to ``u_echo.delay[79]``                 +0.192    +0.239    as path 2
10   ``u_echo.phase[0]`` to ``u_echo.delay[90]``                 +0.195    +0.203    as path 2
===  ==========================================================  ========  ========  ===============================

The re-laid ECO's worst setup slack, +0.160 ns on this reading and +0.161 ns on the sign-off's, is above the base's
+0.075 ns, so the ECO gives the block more margin than the base has.
Path by path it still takes margin, which is listed as a weakness of the ECO script:

* The echo delay paths from ``phase[0]`` lose up to 62 ps, from the tap's pin and from 1 to 6 fF of coupling on
  their nets, most of which the watch left out (under 150 um, or over 0.5 ns of slack in the base).
* The path to ``old_sample[3]``, another bank-select path with ``X1`` stages on long wires like the base's worst, loses
  150 ps. Its nets ``u_echo._03133_`` and ``net18599`` are watched and still gained 9.7 and 4.3 fF; where that
  coupling comes from (a neighbouring global-route cell, the layers above and below, or the repair stage's reroute,
  which keeps no watch) was not traced.

Hold reads +0.041 ns on this script and +0.063 ns on the sign-off's check, against the base's +0.055 and +0.068 ns.

Tag proof at three channels
---------------------------

The tag mutant's proof at three channels (Runs, Three-channel derivative, Tag mutant at three channels) ended its
port-5 task 10 s inside the 3,600 s budget, and once timed out beside a sign-off.
port5 was not harder than the other units.
Two things made it slow:

* Each unit was one task, and each task runs two solver processes, for the base case and the induction step.
  With six processes for five units, the tasks took turns, and a task's budget counts from its creation, so the
  last one, port5, spent about half its time waiting.
  This is read from the recorded times and the prover's scheduling; the old target was not run again as a whole.
  Started together with four processes, port5 and quad1 alone took 1,575 s and 1,656 s.
* Every task carried all 1,203 pairs of the two copies, the three channels' datapaths included, through the 12 steps
  of induction that the tag relations need; the solver spent about 25 minutes on the last step alone.

Commit ce28351 splits each unit into eight tasks.
The relations, with every pair that they read through any number of registers (about 300: the lanes' frame logic,
the gather and the channels' tag control), are proved from reset by induction at depth 16, as before.
The other pairs are proved in seven groups (the DPLL's filter, its time, its counters, its record fields, the lane
receivers, the lane transmitters, and the rest) by induction at depth 4.
A group assumes the relations' pairs at every step, which the first task proves without them, and the other groups'
pairs only one step late, so the first pair to differ after reset would fail its own group's proof; the rest group
takes every pair that the named groups leave, so none is missed.
A unit passes only when all eight tasks pass, and the frozen case, which runs the relations task, is still refuted.
A group was seen to fail: with ``chan_time`` changed in a scratch copy of port5's sources, its time group ended
UNKNOWN.

Run T1 is ``make dpll3-mutant-prove-lane-tag`` and ``make mutant-prove-lane-tag`` at the same sources (commit
a7a458c of a work branch, equal to ce28351 in formal/ and the Makefile), six processes, each time counted from the
start of the run:

======  ===============  =====================  ===============  =====================
Unit    Three channels   Slowest task           Two channels     Slowest task
======  ===============  =====================  ===============  =====================
quad0   equal (8 of 8)   239 s                  equal            201 s
quad1   equal (8 of 8)   227 s                  equal            217 s
quad2   equal (8 of 8)   292 s                  equal            253 s
quad3   equal (8 of 8)   338 s                  equal            302 s
port5   equal (8 of 8)   392 s                  equal            351 s
frozen  refuted          263 s                  refuted          205 s
======  ===============  =====================  ===============  =====================

The whole target took 6 min 34 s at three channels and 5 min 53 s at two, and the longest solver run of any task
was 125 s, so the budget of 3,600 s a task now has ample headroom.
The slowest task of every unit is its rest group.
The groups are chosen by register name, so a renamed register falls into the rest group: the proof stays whole
but may slow down.

Release run
-----------

The release commit is b0cd504.
Its run is split by level, each part from a clean checkout of b0cd504 at /work/release-1.2, beside the project's
working folder, so that the lock check runs, with an empty build folder.

* RL2, ``make check-released-layouts``: the base's and the derivative's DEF and GDS equal release 1.0's and 1.1's
  digests, and the ECO revision's its new ones (``LAYOUTS EQUAL``), in 5 min 25 s; its case, ``make
  test-check-released-layouts``, gave ``LAYOUTS DIFFER`` on the moved cell at 3a0b391.
* T2, ``make dpll3-mutant-prove-lane-tag``: every unit equal and the frozen tag refuted, in 6 min 10 s, beside the
  landing check of the same commit; the slowest tasks were port5's rest group (368 s), quad3's (318 s) and quad2's
  (271 s), and the other units' slowest ended within 255 s.
* CI, ``.ci/run`` from a second clean clone of b0cd504 with an empty HOME, beside RL2 and T2: passed in 11 min 37 s.

* E10, ``make signoff LEVELS=stx_eco SIGNOFF_FLAGS=--record``: it built the base and the ECO revision, ran the ECO's
  own checks (equivalence of the routed netlist, the echo engine's proof and its bad input, scan flush, four-state
  reset, views written and read) and the whole sign-off, which ended in SIGNOFF PASS with DRC over every rule set of
  the kit (862 rules, no marker), in 81 min 28 s, the sign-off itself 4,615 s of it, beside nothing else.

* R7, ``make signoff LEVELS=stx SIGNOFF_FLAGS=--record``: the base revision's own checks and its whole sign-off on
  release 1.0's layout, SIGNOFF PASS with DRC over every rule set (862 rules, no marker), in 79 min 6 s, the
  sign-off itself 4,538 s of it, after E10 and beside nothing else.
  Setup +0.075 ns and hold +0.068 ns equal K1's, shift setup +5.946 ns and hold +0.068 ns, power 70.3 mW against
  69.4 mW with the platform's library, and static drop 0.09% on VDD and 0.12% on VSS.
* D5, the derivative's whole sign-off from a clean checkout of b0cd504, is still to run.

The lock check ran and passed in E10 and R7, whose checkout lies beside the project's working folder.

.. code-block:: text

   base.def   same  d7adc25e9c8f4e426b35896740b1113a  build/stx/final.def
   base.gds   same  b5d19e312632475dbdbce1624326666907ea51824e09bd85368b884b8d3ab874  build/stx/final.gds
   eco.def    same  8b7e6f3a17f636de41edc0274e603823  build/eco/final.def
   dpll3.def  same  87420ba8cc460ae43c3dfe2a25461a4c  build/dpll3/final.def
   eco.gds    same  b5e4f33c6a2a75edffc84bd7eafa48063ce7b483587811e7034dc9184da1dcee  build/eco/final.gds
   dpll3.gds  same  0f8aab99b76a086b85fc134b6bb9bbe3379e895bde0b1a66528bfa35583f8af3  build/dpll3/final.gds
   LAYOUTS EQUAL

The derivative's final.def is D4's byte for byte, but its GDS digest on this machine,
0f8aab99b76a086b85fc134b6bb9bbe3379e895bde0b1a66528bfa35583f8af3, is not the one recorded in D4
(f4cd57f6350528fae5661d0cb4c8385312c562a889ecf0d185a2142a6548cd31).
Two streams of the same DEF here give the same digest, the stream script and the digest script are unchanged since
667fd70, and the base's and the released ECO's GDS digests reproduce release 1.0's.
The cause of the difference was not found, the two GDS files were not compared shape by shape (D4's is gone with its
machine), and release 1.2's digests carry this machine's value.

E10's sign-off report, from its log:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 411 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  lvs          10 of 10 items passed, 1037 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  gatesim      24 of 24 items passed, 1378 s
   PASS  mutants      2 of 2 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 4615 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=81527 ... cell_area_um2=1.9423e+06 wire_length_um=7.3633e+06 power_mw=70.475
            period_ns=7.5 setup_slack_ns=0.16088 hold_slack_ns=0.062823 ...
   SIGNOFF PASS stx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check counted 469 cells added, 20 resized, 3 moved, none removed and 967 nets rerouted; the static drop
was 0.09% on VDD and 0.12% on VSS.
The power, 70.5 mW against E8's 69.5 mW, is the first with the kit's library; the re-laid ECO's 86 taps and 20 larger
cells are in it as well, and the two parts were not separated.
With ``--record`` the record check writes the figures in place of comparing them; runs/signoff.csv holds E10's.

R7's verdict line:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4538 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
