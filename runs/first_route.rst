First routed layout
===================

R1 is the flow at commit 544cb30 from synthesis to GDS (3 minutes on 8 threads), and the sign-off run on it.

Changes that made it route
--------------------------

The global route of P2 (runs/first_placement.rst) overflowed on 22,784 tracks and missed setup by 1.37 ns at the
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

"flow" marks the flow's own extraction and timing; the sign-off command's figures are in runs/README.rst.
The last overflowed gcells lie under TopMetal1 straps in the DPLL area, where the via stacks from Metal1 take tracks;
detailed routing is clean regardless.
