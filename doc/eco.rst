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
flow/eco_base.tcl              the base's extracted timing, and the long nets of its near-critical paths
flow/eco.tcl                   insertion, placement, clock, reset and scan hook-up, repair and global route
flow/eco_route.tcl             detailed route and antenna check
flow/eco_timing.tcl            timing on the routed ECO's own extraction, its repair, fill and the written database
flow/eco_common.tcl            extraction at both corners, and the clearing of changed nets' wires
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

* The base is extracted and timed first, at the slow corner with maximum RC and the fast corner with minimum RC, with
  the kit's cell library.
  Every net of at least 150 um on a setup path under 0.5 ns of slack is watched (113 nets), and the global router
  gets no capacity on the watched nets' long runs, on their own layers, so that the ECO's new and rerouted wires
  keep off the tracks beside them.
* All existing cells are locked and keep their sizes, and only nets that the change touches lose their wires.
* Each existing register that the inserted logic reads feeds it through a ``buf_2`` of its own, placed beside the
  register, so that the old net gains one pin and a short stub (86 taps, ``phase[0]``, ``bus_addr`` and the pick
  registers among them).
* Each new cell starts at the mean of the pins it joins and is legalized into free sites. A cell that drives a
  register's new D input is held at that register, because some of the registers sit at the SRAM channel mouths, far
  from the engine.
* Each new flop joins the nearest clock leaf, reset net and scan-enable net of the echo engine that comes from the same
  ungated source and has room under the fanout limit of 8.
* The eight flops go into scan chain 31, the only core_clk chain with room, after its flop nearest to them. The
  chain report that the scan flush reads is written again.
* Repair then works on the touched nets only, and the incremental global route is followed by a detailed route of
  the cleared nets and the antenna repair.
* The routed result is extracted and timed at both corners again. Where setup falls under the base's own worst
  slack on that extraction (0.12 ns at least, since the flow's extraction reads up to 30 ps off the sign-off's), or
  hold under 0.05 ns, the cells on those paths are resized in place, old ones included, with the clock tree held.
  The nets of resized cells are routed again, and fill follows.

Figures
-------

These figures are from release 1.3, the ECO laid into release 1.3's base layout at commit 743764d and timed with
the kit's cell library (Runs, Release 1.3).
Release 1.2's re-laid ECO, on release 1.0's base, added 469 cells and resized 20, and the released ECO of release 1.0
(run E4's layout, E7's sign-off) added 395 cells and moved none.

==============================  ========================  ========================
Figure                          Base                      ECO
==============================  ========================  ========================
Cells added                     -                         499 (356 logic with 8 flops, 86 taps, 57 repair buffers and diodes)
Existing cells resized          -                         8, 1 of them moved by legalization
Existing cells removed          -                         0
Nets rerouted                   -                         929
Router DRC violations           0                         0
Antenna violations              0                         0
Setup WNS, slow, flow           +0.092 ns                 -0.099 ns routed, +0.141 ns repaired
Hold WNS, fast, flow            +0.054 ns                 +0.054 ns
Setup WNS, sign-off             +0.180 ns (R8)            +0.180 ns (E11)
Hold WNS, sign-off              +0.055 ns (R8)            +0.055 ns (E11)
Equivalence with the RTL        proved (CI, placed)       proved (routed netlist)
Scan flush, routed netlist      32 chains pass            32 chains pass
==============================  ========================  ========================

"flow" marks the flow's own extraction and timing, and "sign-off" the sign-off command's slack check.
The repair resized eight cells on the paths that the ECO's taps and new wires slowed, and legalization moved one of
them (``rebuffer17065``) by one site.
The base's worst path runs through the DPLL's multiply (``count[1]`` to ``error[35]``), which the ECO leaves alone, so
the two revisions' setup slack agrees within 0.1 ps.
The new flops hang on five ungated leaves of the echo engine, the fullest of which now carries 7 sinks, one under the
kit's fanout limit of 8.

Sign-off
--------

``make signoff-eco`` runs the whole sign-off of ``stx_eco`` at the base's locked limits, with the routed base as the
frozen start (placement, clock tree, ports, pins, pin order, outline and TopMetal1 kept; the counter's eight flops are
the only new clock-tree sinks) and at most 300 moved cells as its own target.
Run E2 ended in SIGNOFF PASS on R2's layout without the kit's extra DRC rules; run E7 passed with every rule set on R3's, byte for byte.
The frozen table lists the one cell that legalization moved, beside the eight new flops.
Its whole sign-off E11, with the kit's cell library at every corner, ended in SIGNOFF PASS with every rule set in
release 1.3's run (Runs, Release 1.3).
