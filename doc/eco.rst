STX ECO revision: echo rejection
================================

The ECO revision adds one rule to the echo engine.
A sample that lies more than one eighth above its port's window average is discarded, and ECHO_REJECTS counts it
(specification, Rejection (ECO revision), and the ECHO_REJECTS row of the register map).
Every other behaviour is that of the base revision, and both revisions are handed over.

What changes
------------

The base revision's RTL and flow stay frozen, so that make rebuilds the base database from them.
The ECO is kept as follows:

=============================  ==========================================================================
File                           Contents
=============================  ==========================================================================
eco/rtl.patch                  the ECO revision's RTL change to the echo engine
eco/tb.patch                   the testbench and reference model for the rule, and test=echo_reject, the ECO's only run
eco/stx_echo_reject.sv         the logic that the layout ECO inserts in front of the engine's registers
flow/eco.tcl                   insertion, placement, clock, reset and scan hook-up, repair and global route
flow/eco_route.tcl             detailed route, antenna check, fill and the written database
signoff/stx_eco.toml           the ECO's sign-off at the base's limits, with the base layout frozen
=============================  ==========================================================================

``make eco-source`` applies the patches to a copy of the sources in build/eco/source and writes the ECO's design file.
The ECO's sign-off runs the bench, coverage, mutants and gate-level simulation on that copy.

The decision needs only the new sample and the port's sum before it, so the inserted logic works on the engine's
existing registers:

* ``reject`` is the window-full flag and the compare 1024 x S > 9 x sum on the pick registers (43 bits wide, since
  nine times a 39-bit sum needs 43),
* the two cluster write enables and work_accept take their base next state ANDed with the inverse of ``reject`` in
  the write phase,
* work_sum takes the pick stage's sum instead of its base next state when a sample is rejected,
* the 8-bit counter holds the only new flops, and its count is ORed into the read data register at ECHO_REJECTS,
  which reads 0 in the base revision.

The equivalence proof below shows that this patched netlist equals the ECO revision's RTL.

Layout
------

The ECO starts from the routed base database and keeps the macros, the clock tree, the power grid and every existing
cell in place:

* All existing cells are locked and keep their sizes, and only nets that the change touches lose their wires.
* Each new cell starts at the mean of the pins it joins and is legalized into free sites. A cell that drives a
  register's new D input is held at that register, because some of the registers sit at the SRAM channel mouths, far
  from the engine.
* Each new flop joins the nearest clock leaf, reset net and scan-enable net of the echo engine that comes from the same
  ungated source and has room under the fanout limit of 8.
* The eight flops go into scan chain 31, the only core_clk chain with room, after its flop nearest to them. The
  chain report that the scan flush reads is written again.
* Repair then works on the touched nets only, and the incremental global route is followed by a detailed route of
  the cleared nets, antenna repair and fill.

Figures
-------

These figures are from run E4 (runs/), the ECO that ``make signoff`` laid on the base layout of R3 from a clean
checkout of commit 0246fba, with clock gating throughout.
E1 and E2 laid the same ECO on R2's layout, before clock gating, and added 516 cells.

==============================  ========================  ========================
Figure                          Base (R3)                 ECO (E4)
==============================  ========================  ========================
Cells added                     -                         395 (356 logic, 8 flops)
Existing cells moved            -                         0, none resized or removed
Nets rerouted                   -                         883
Router DRC violations           0                         0
Antenna violations              0                         0
Setup WNS, slow, flow           +0.310 ns                 +0.142 ns
Hold WNS, fast, flow            +0.067 ns                 +0.067 ns
Equivalence with the RTL        proved (CI, placed)       proved (routed netlist)
Scan flush, routed netlist      32 chains pass            32 chains pass
==============================  ========================  ========================

"flow" marks the flow's own extraction and timing.
The sign-off gives the ECO setup +0.071 ns and hold +0.081 ns (run E7), against the base's +0.226 and +0.085 ns.
The ECO's worst setup path is the base's, which it does not touch: wires that it routed beside two long nets of that
path add 18.9 and 13.6 fF of coupling, which the flow's estimates do not see (Runs, ECO revision, Worst setup paths
against the base).
A later ECO would put its taps on near-critical nets behind buffers of their own, keep its wires off the tracks
beside such nets, and time its routed result on sign-off's extraction.
The new flops hang on three ungated leaves of the echo engine: two of them now carry 8 sinks, the kit's fanout limit,
and two reset nets and two scan-enable nets carry 8 loads.

Sign-off
--------

``make signoff-eco`` runs the whole sign-off of ``stx_eco`` at the base's locked limits, with the routed base as the
frozen start (placement, clock tree, ports, pins, pin order, outline and TopMetal1 kept; the counter's eight flops are
the only new clock-tree sinks) and at most 300 moved cells as its own target.
Run E2 ended in SIGNOFF PASS on R2's layout without the kit's extra DRC rules; run E7 passed with every rule set on R3's, byte for byte.
