Closure of both revisions (R3, E4)
==================================

R3 and E4 are one ``make signoff`` on a clean checkout of commit 0246fba, with an empty build folder: it built the
gated base revision to GDS, ran its own checks and views, laid the ECO on the routed base, proved it, ran the ECO's
own checks and views, and then ran the two whole sign-off runs side by side on 6 cores each, from 04:55 on.
Neither run had given its verdict when this record was written: part 0 of the kit's extra DRC rules, which runs on
one core, was still running in both (R3's for 3.0 hours, E4's for 2.6 hours), and the goals are judged after it.
Every other check had ended, and passed.
Both configurations hold the locked limits of that commit, with the outline as a goal on the die area, and run every
DRC rule set of the kit, the extra rules included.

Changes since R2 and E2
-----------------------

* Clock gating throughout (design review finding C1), the fix of the SRAM clock that it required, and the figures
  before and after: runs/clock_gating.rst.
* The outline is taken from the flow's settings, no longer from the netlist (finding C2).
* The ECO revision's DRC runs the kit's extra rules (finding C3).
* The clock check counts the registers in front of output ports as well, and leaves the SRAMs out.
* The hand-off views include the shift mode's SDC.

DRC
---

Each DRC part writes its marker database when it ends.
In both runs the kit's front-end and back-end decks, the well rules and parts 1 to 5 of the extra rules had ended
with no marker; part 0 had not ended.

Own checks in the run
---------------------

All passed, and their kept cases failed as they must:

* base: the floorplan check, the clock check at both corners (and its case), the clock-gate report on the routed
  netlist (433 gates, 0 failures), the scan flush on the stitched and the routed netlist (32 chains, 2,280 cycles, and
  both kept cases), the four-state reset check on the RTL and the netlist (and its case), and the views;
* ECO: the equivalence proof of the routed ECO netlist against the ECO revision's RTL (EQUIVALENT), the scan flush of
  the routed ECO netlist (32 chains), the reset check on the ECO revision's RTL, and the views.

The own checks added after 0246fba (``make test-eco-equiv-unit``, ``make mutant-equiv-echo-refresh
mutant-equiv-echo-read-done mutant-equiv-lane-frame-end test-mutant-equiv``) were run on their own at 23c98f8 on the
same RTL, and passed (runs/eco.rst).


Sign-off
--------

R3 (``stx``), the report lines in the order they came, up to the time of writing::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 58 s
            note: the design has 78088 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 148 s
    PASS  bench        15 of 15 items passed, 246 s
    PASS  placement    3 of 3 items passed, 412 s
    PASS  crossings    7 of 7 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 505 s
    PASS  grid         7 of 7 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 549 s
    PASS  coverage     3 of 3 items passed, 643 s
    PASS  macros       7 of 7 items passed, 1146 s
    PASS  electrical   19 of 19 items passed, 1247 s
    PASS  parasitics   3 of 3 items passed, 1251 s
    PASS  slack        36 of 36 items passed, 1259 s
    PASS  corners      12 of 12 items passed, 1259 s
    PASS  power        4 of 4 items passed, 1538 s
    PASS  exceptions   3 of 3 items passed, 2444 s
    PASS  clocks       10 of 10 items passed, 2451 s
    PASS  sdc          21 of 21 items passed, 2452 s
    PASS  constrained  19 of 19 items passed, 2455 s
    PASS  lvs          10 of 10 items passed, 2714 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  rtl          6 of 6 items passed, 2812 s
    PASS  gatesim      22 of 22 items passed, 3478 s
    PASS  ir           2 of 2 items passed, 3762 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  routing      6 of 6 items passed, 3845 s
    PASS  mutants      2 of 2 items passed, 5321 s

E4 (``stx_eco``), the same::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 54 s
            note: the design has 78019 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 143 s
    PASS  placement    3 of 3 items passed, 313 s
    PASS  bench        16 of 16 items passed, 327 s
    PASS  grid         7 of 7 items passed, 408 s
    PASS  crossings    7 of 7 items passed, 488 s
    PASS  antenna      1 of 1 items passed, 525 s
    PASS  equiv        6 of 6 items passed, 595 s
    PASS  macros       7 of 7 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 842 s
    PASS  parasitics   3 of 3 items passed, 1051 s
    PASS  electrical   19 of 19 items passed, 1053 s
    PASS  slack        36 of 36 items passed, 1070 s
    PASS  corners      12 of 12 items passed, 1071 s
    PASS  frozen       9 of 9 items passed, 1221 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  exceptions   3 of 3 items passed, 2148 s
    PASS  clocks       10 of 10 items passed, 2150 s
    PASS  sdc          21 of 21 items passed, 2155 s
    PASS  constrained  19 of 19 items passed, 2159 s
    PASS  lvs          10 of 10 items passed, 2829 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  power        4 of 4 items passed, 2987 s
    PASS  routing      6 of 6 items passed, 3295 s
    PASS  rtl          6 of 6 items passed, 3486 s
    PASS  gatesim      24 of 24 items passed, 3705 s
    PASS  ir           2 of 2 items passed, 4233 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  mutants      2 of 2 items passed, 6019 s


Clock tree
----------

The project's clock check on R3's tree (``make clock-check``, on the tree before routing, with estimated wires):

========  ======  ========  ======  ======  =========================
Clock     Corner  Mean, ns  Skew    Ports   Worst port register, ns
========  ======  ========  ======  ======  =========================
core_clk  slow    2.280     0.206   617     +0.058 (limit 0.150)
core_clk  fast    1.086     0.140   617     +0.048
hclk      slow    0.686     0.007   84      +0.004 (limit 0.200)
hclk      fast    0.298     0.003   84      -0.002
========  ======  ========  ======  ======  =========================

The routed insertion delays that the chip balances against are in the integration notes (core_clk 2.103 ns slow and
0.924 ns fast at the port registers, with the flow's extraction).
The ECO adds eight sinks and no buffer to the tree: [frozen] clock_tree passes with its eight allowed changes.

After the run
-------------

The commits after 0246fba change the bench (three checks that kill survivors of the gated RTL), add own checks
(equivalence cases, mutant proofs), and documents; none touches the RTL, the constraints, the flow or the sign-off
configuration, so the layout, views and sign-off of R3 and E4 stand for them.
CI (``make ci``, with the sign-off's lock, design, bench, coverage and mutant checks) passed on a clean clone of 8a86a32 with an empty HOME, in 21.6 minutes.
