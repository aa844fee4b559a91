First routed layout
===================

R1 is the flow at commit 544cb30 from synthesis to GDS (3 minutes on 8 threads), and the sign-off run on it.

Changes that made it route
--------------------------

The global route of P2 (Runs, First placements) overflowed on 22,784 tracks and missed setup by 1.37 ns at the
SRAM read capture.
Reading the congestion map and the paths gave three causes, and the fixes went into one run:

* The region fences kept every repair and clock buffer of the quads outside the quad boxes, up to 1 mm from its loads.
  That congested the region corners and gave the clock tree 2.2 ns of skew and 1 ns slews.
  The quad and echo regions now guide global placement only and are removed after it; the DPLL regions, which piled
  the channels' delay selects against the echo region, are gone.
* The DOUT capture flops sat far from their macros.
  A script now places each macro's 32 capture flops under its pins and the cluster registers at the channel mouth.
* One tie net of 5,952 pins had been buffered across the die; each tie load now gets its own cell.

Figures
-------

==============================  =========================  ==========================
Figure                          P2 / G2                    R1
==============================  =========================  ==========================
Global-route overflow           22,784 tracks              22 tracks on 22 gcell edges
Setup WNS at global route       -1.368 ns                  +0.597 ns
Hold at global route            not run                    +0.100 ns
Detailed-route violations       not run                    0, and 0 antenna violations
Setup / hold, slow, extracted   not run                    +0.400 / +0.161 ns (flow)
Setup / hold, fast, extracted   not run                    +1.862 / +0.052 ns (flow)
core_clk latency and skew       not run                    1.55 to 1.81 ns, 0.257 ns (slow)
Port registers from the mean    not run                    0.034 ns worst, limit 0.150 ns (slow)
Hold buffers                    not run                    378
Utilization after routing       54.0% placed               53%
==============================  =========================  ==========================

"flow" marks the flow's own extraction and timing; the sign-off command's figures are in the run table (Runs).
The last overflowed gcells lie under TopMetal1 straps in the DPLL area, where the via stacks from Metal1 take tracks;
detailed routing is clean regardless.

Sign-off
--------

``make signoff`` ran the whole sign-off on this layout.
Its report lines, in the order they came.
The DRC check had not reported when they were read: the kit's front-end and back-end decks, the well rules and
parts 1, 2, 4 and 5 of the extra rules had finished with no marker, and parts 0 and 3 were still running, part 0
after 100 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  antenna      1 of 1 items passed, 265 s
    PASS  crossings    7 of 7 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 439 s
    PASS  electrical   19 of 19 items passed, 440 s
    PASS  macros       7 of 7 items passed, 500 s
    PASS  slack        36 of 36 items passed, 505 s
    PASS  corners      12 of 12 items passed, 506 s
    PASS  exceptions   3 of 3 items passed, 1131 s
    PASS  clocks       10 of 10 items passed, 1131 s
    PASS  sdc          21 of 21 items passed, 1133 s
    PASS  constrained  19 of 19 items passed, 1134 s
    PASS  power        4 of 4 items passed, 1338 s
    PASS  rtl          6 of 6 items passed, 1447 s
    PASS  gatesim      20 of 20 items passed, 1675 s
    PASS  ir           2 of 2 items passed, 1779 s
    PASS  routing      6 of 6 items passed, 1874 s
    PASS  mutants      2 of 2 items passed, 2128 s
    PASS  lvs          10 of 10 items passed, 2505 s

The worst slacks in its reports are setup +0.402 ns (functional mode, slow corner) and hold +0.056 ns (fast
corner, both modes).
With every supply pin shape as a feed, the static drop read 0.09% on VDD; a second run of power and ir on the same
layout, fed only where the chip's TopMetal2 straps would cross the TopMetal1 pins (scripts/feed_points.py), read
0.10% on VDD and 0.12% on VSS, at 142 mW from the workload run.
