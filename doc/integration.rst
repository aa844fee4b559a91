STX chip integration notes
==========================

STX is one flat block on IHP SG13G2 with a fixed outline of 2,724.0 x 1,712.3 um.
It faces the SerDes bank on its south edge, the clock synthesizer and the PTP unit on its north edge, and the AHB-Lite
fabric on its west edge.
Its two clocks are ``core_clk`` (7.5 ns) and ``hclk`` (10 ns), and it holds eight RM_IHPSG13_1P_256x32_c2_bm_bist
SRAMs in two clusters along the north edge.
Every register group with a load enable is clocked through its own clock gate (specification, Clock gating).

The block is handed over as release 1.3, three levels that ``make signoff`` builds from a clean checkout of the
release commit that the README names.
In release 1.3 each DPLL channel copies KP and KI in the cycle that it takes a frame, and the loop filter reads the
copies, so a frame is filtered with one value of each gain (STX backplane timing transceiver: specification, Loop
filter).
Every level is laid out again from that RTL, and the sign-off times each with the kit's cell library (revision
0.1.4), which synthesis, the layout's repair stages and the hand-off views read as well.
The levels are:

* the base revision, run R8, with its database, GDS and views,
* the ECO revision, which adds the ECHO_REJECTS register (STX ECO revision: echo rejection), laid into the routed
  base (run E11), with its views and its equivalence proof,
* the three-channel derivative ``stx_dpll3``, run D6 (The three-channel derivative, below).

All three share the outline, the SerDes-edge pin order and the power grid.
Their layouts' digests are in tests/release_1_3.digests, and ``make check-released-layouts`` rebuilds the three and
compares them.
Power, cell counts, insertion delay and slack each stand in one table below, with the run that gave them.
Positions are in um from the lower-left corner of the die, and pin positions are pin centres.

Outline and pins
----------------

===========================  ================================================
Item                         Value
===========================  ================================================
Die                          2,724.0 x 1,712.3 um
Core                         2,714.4 x 1,697.2 um at (4.8, 7.56)
Row height, site width       3.78 um, 0.48 um
Signal routing               Metal2 to Metal5 (Metal1 for cell pins)
Supply straps and pins       TopMetal1
===========================  ================================================

Every signal pin sits on the die edge, 0.2 um wide and 0.72 um deep.

======  =========  =====  ================================================  ===============================
Side    Layer      Pins   Ports, in order along the edge                    Span along the edge (um)
======  =========  =====  ================================================  ===============================
South   Metal2     448    ``serdes_rx_data``, ``serdes_rx_phase``,          x 7.68 to 2,716.32
                          ``serdes_tx_data``, lane by lane from the west
North   Metal2     171    ``tbus_tod``, ``tbus_tod_valid``,                 x 1,123.68 to 1,600.80
                          ``core_rst_n``, ``core_clk``, ``tbus_time``,
                          ``tbus_freq``, ``tbus_status``
West    Metal3     96     ``hclk``, ``hresetn``, ``ahb_*``                  y 924.84 to 1,369.62
East    Metal3     66     ``scan_en``, ``test_mode``, ``scan_in``,          y 925.68 to 1,368.78
                          ``scan_out``
======  =========  =====  ================================================  ===============================

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps (see Power).
Pin positions were read from the routed databases of release 1.3, where the base and the ECO revision agree.
The west and east rows start at the top of the south band, whose depth the floorplan derives from the lanes' cell
area, so they differ by level:

=========================  ==========================  ==========================
Row                        Base and ECO revision       Derivative
=========================  ==========================  ==========================
West, ``hclk`` first       y 924.84 to 1,369.62        y 921.06 to 1,369.62
East, ``scan_en`` first    y 925.68 to 1,368.78        y 921.90 to 1,368.78
=========================  ==========================  ==========================

Release 1.2 placed both revisions' rows as the derivative's, so a chip that takes release 1.3's base or ECO
revision must take its LEF view again.

SerDes-edge pin order
~~~~~~~~~~~~~~~~~~~~~

Lane n owns a slice of the south edge, 169.65 um wide (the core width over 16), starting at x = 4.8 + 169.65 n.
Its 28 pins run west to east in the order ``serdes_rx_data[10n]`` to ``[10n+9]``, ``serdes_rx_phase[8n]`` to
``[8n+7]`` and ``serdes_tx_data[10n]`` to ``[10n+9]``, about 6.06 um apart (5.76 to 6.24 um, on the Metal2 track
grid).
Each lane's port registers lie under its pins, within 34 um of the south edge.

The pin-order table of this repository lists all 448 pins west to east, with their order, port, lane, position and
layer.
It is generated from the layout by ``make pin-order``, never edited by hand.
``make ci`` generates it again from the placed layout and fails on any difference from the committed table, and the
ECO's sign-off holds the pins and the pin order of the routed base.
The SerDes pins of the routed databases of all three levels match the committed table in order, position and layer.

Keep-outs
~~~~~~~~~

* Metal1 to TopMetal1 belong to the block over the whole outline, and the LEF view obstructs them there.
  The chip may route over the block on TopMetal2 only.
* TopMetal2 and TopVia2 belong to the chip.
  Neither revision's GDS has a shape on them.
* The chip's TopMetal2 supply straps reach the block's TopMetal1 supply pins by TopVia2 wherever they cross.
* Each signal pin is reached from outside the outline on its own layer.

Power
-----

The block has one supply domain, VDD and VSS, at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast one).
The SRAMs' ``VDD!`` and ``VDDARRAY!`` join VDD.

=====================  ============  ==========  ==========  ===============================================
Layer                  Direction     Width (um)  Pitch (um)  Use
=====================  ============  ==========  ==========  ===============================================
Metal1                 east-west     0.44        7.56        follow-pins, VDD and VSS on alternate rows
Metal5                 east-west     1.2         30.24       straps between two follow-pins, VDD and VSS
                                                             four rows apart
Metal5 over the SRAMs  east-west     1.8         9.0         cross the macros' Metal4 supply pins
TopMetal1              north-south   2.2         75.6        straps and supply pins, VDD and VSS alternate
TopMetal2                                                    none, the chip's
=====================  ============  ==========  ==========  ===============================================

Pitches are per net.
Metal1 and Metal5 each reach TopMetal1 by their own via stacks, because they run the same way.
``VDD`` and ``VSS`` have 36 TopMetal1 straps each, running from y = 7 to 1,705 um.
The VDD straps are centred at x = 56.2 + 75.6 k and the VSS straps at x = 18.4 + 75.6 k (k = 0 to 35).

Chip straps at the feed
~~~~~~~~~~~~~~~~~~~~~~~

The static drop is computed with the block fed where the chip's TopMetal2 straps cross its TopMetal1 supply pins.
The sign-off's feed model assumes these chip straps:

======  ==========  ===================================  ==========  ===========
Net     Direction   Centres (y, um)                      Pitch (um)  Feed points
======  ==========  ===================================  ==========  ===========
VDD     east-west   100 to 1,700, every 200              200         324
VSS     east-west   200 to 1,600, every 200              200         288
======  ==========  ===================================  ==========  ===========

VDD and VSS alternate, one strap every 100 um.
Each crossing with a TopMetal1 strap of the same net is one feed point (36 straps x 9 for VDD, 36 x 8 for VSS).
The model gives the chip's straps no width and no resistance, and each feed point is an ideal supply.
``make feed-points`` writes the model from the layout, and ``make ci`` holds the committed model to the placed layout.
If the chip's straps take another pitch or offset, the model and the drop below must be redone.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

========================================  ===========  ===========  ===========
Figure                                    R8 (base)    E11 (ECO)    D6
                                                                    (derivative)
========================================  ===========  ===========  ===========
Power, workload, typical corner           74.0 mW      74.2 mW      72.6 mW
Static drop, VDD                          0.11%        0.11%        0.10%
Static drop, VSS                          0.12%        0.12%        0.12%
========================================  ===========  ===========  ===========

The power is the sign-off's, from the activity of the testbench's workload run, without glitches, with the kit's
cell library.
The ECO revision's drop is from run F1, the sign-off's slack, power and drop checks alone on E11's layout, whose
power they repeat to the last digit.
The clock network draws 23.6 mW of the base's figure (run PW2).
The drop is static, at that power, fed at the points above.
The limit of 3% per rail covers the block and the chip together.
The chip's own drop from its supply down to the crossings adds to the figures above, and the sum must stay within 3%.

Clocks
------

``core_clk`` enters at the centre of the north edge (x = 1,365.12 um, Metal2), beside ``core_rst_n``.
``hclk`` enters at the bottom of the west pin row (y = 924.84 um in the base and ECO revision, 921.06 um in the
derivative, Metal3), beside ``hresetn``.

The two clocks are asynchronous, and the chip may take them from unrelated sources.
No port is timed against both, and every crossing inside the block passes the register handshake or the core-reset
flag, each through a two-flop synchronizer (specification, Registers and the AHB-Lite bridge).
The crossing wires are bounded inside the block, so the chip needs no timing relation between the clocks.

Clock gates
~~~~~~~~~~~

The base and the ECO revision hold 435 clock gates (``sg13g2_slgcp_1``).
Of these, 18 stop a disabled lane or DPLL channel, and 417 clock a register group only in the cycles in which it
loads, two of them the channels' gain copies.
In R8, 16,015 of the 17,827 flops sit behind a gate, 13,265 of them behind a group gate, and the ECO's eight new
flops sit on ungated leaves.

``scan_en`` drives the test enable of each gate.
It is 0 in functional mode and in a capture cycle, where each gate follows its enable, and 1 in a shift, where it
holds all gates open so that the chains shift through them.
The gates need nothing from the chip, but they place the gated registers one gate and a subtree further from the
clock pins, which is why the insertion delay below is higher than before clock gating.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers (see Port timing), so the chip balances the
block's clock pins against the SerDes bank, the clock synthesizer and the AHB-Lite fabric with these delays.
Every port register sits on an ungated branch but the 32 AHB-Lite write-data registers (``u_bridge.req_wdata``),
which sit behind the bridge's request gate and are counted in the figures below.

=========  ======  ==========  ============  ==========  ==========  ============  ==========
Clock      Corner  Base mean   Port          Worst port  ECO mean    Port          Worst port
                   (ns)        registers,    register    (ns)        registers,    register
                               spread (ns)   (ns)                    spread (ns)   (ns)
=========  ======  ==========  ============  ==========  ==========  ============  ==========
core_clk   slow    2.040       0.111         -0.081      2.041       0.111         -0.081
core_clk   fast    0.895       0.031         -0.025      0.895       0.033         -0.026
hclk       slow    0.636       0.019         +0.012      0.636       0.019         +0.012
hclk       fast    0.270       0.007         +0.004      0.270       0.007         +0.004
=========  ======  ==========  ============  ==========  ==========  ============  ==========

Each delay runs from the clock pin to a register's clock pin, taken midway between its early and late arrival, with
the ports driven as in Port timing.
The mean is over all registers, the 17,719 ``core_clk`` flops of the base (17,727 in the ECO revision) and the 108
``hclk`` flops, with the clock gates and SRAMs aside, as in the mean that the written SDC view refers to.
The port registers are the 617 ``core_clk`` and 84 ``hclk`` registers behind an input or in front of an output of
the SerDes, time bus and AHB-Lite ports; the spread is the latest less the earliest of them, and the worst is the
one farthest from the mean.
The requirement puts each within 2% of the period of the mean (0.150 ns on ``core_clk``, 0.200 ns on ``hclk``).
The figures are the project's clock check read on the routed database with the views' extraction, at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) libraries (``make routed-clock-check eco-routed-clock-check``, run CK1 on
the layouts of tests/release_1_3.digests).
The same check before routing, with estimated wires, gives a ``core_clk`` mean of 1.668 ns for the base with both
corners loaded; the routed figures above are the ones to balance against.

The Liberty views also carry the tree's shortest and longest insertion at each corner, as clock-tree path arcs.
These arcs carry the 5% derates (see Port timing), and the shortest of them ends at an SRAM's clock pin, not at a
register.

Resets
------

Each domain has its own reset, active low.
The behaviour below is the specification's (Local time, and Reset of one domain alone).

==============  ==========  ======================  =============================================================
Reset           Domain      Assertion               Release
==============  ==========  ======================  =============================================================
``core_rst_n``  core_clk    asynchronous, at any    asynchronous at the pin, taken through a two-flop
                            time                    synchronizer on ``core_clk``
``hresetn``     hclk        at any time, low for    just after an ``hclk`` edge, as AHB-Lite requires
                            at least two ``hclk``
                            edges
==============  ==========  ======================  =============================================================

``core_rst_n`` needs no timing relation to either clock.
Local time takes its first step at the second edge after the first edge that samples ``core_rst_n`` high.
``hresetn`` is timed as an AHB-Lite input, with that interface's budget, because HREADYOUT and HRESP take it at
``hclk`` edges.
The rest of the bridge leaves reset through its own synchronizer.

A core reset alone:

* returns every core-side register, counter and window to its reset value, and restarts local time from 0,
* makes the lanes ignore their inputs and the transmitters send K28.0, and holds ``tbus_time``, ``tbus_freq`` and
  ``tbus_status`` at 0,
* ends every transfer that meets it, waiting or new, with an ERROR response, and never performs a request caught by
  it.

A fabric reset alone:

* leaves the core running with every register unchanged,
* holds HREADYOUT high and HRESP low from the first ``hclk`` edge that samples ``hresetn`` low,
* makes the first transfer that it passes to the core after it wait at least 24 ``hclk`` cycles,
* may or may not perform an access that it catches, so the master must write again.

Port timing
-----------

Every budget counts from the mean clock arrival at the registers of its clock, and so does the outside delay that
the chip must meet.
In the written SDC view the reference is the clock pin of one register, which stands for the mean arrival.

===========  ==============================================  ========  =============  ==============
Interface    Ports                                           Clock     Outside, max   Inside budget
                                                                       (ns)           (ns)
===========  ==============================================  ========  =============  ==============
SerDes bank  ``serdes_rx_data``, ``serdes_rx_phase`` in,     core_clk  4.9            2.375
             ``serdes_tx_data`` out
Time bus     ``tbus_tod``, ``tbus_tod_valid`` in,            core_clk  3.0            4.275
             ``tbus_time``, ``tbus_freq``, ``tbus_status``
             out
AHB-Lite     ``ahb_*`` and ``hresetn`` in, ``ahb_hrdata``,   hclk      4.5            5.2
             ``ahb_hreadyout``, ``ahb_hresp`` out
===========  ==============================================  ========  =============  ==============

The inside budget is the period less the outside delay and the setup uncertainty (0.225 ns on ``core_clk``, 0.3 ns on
``hclk``).
The outside minimum is 0 ns on every port above, with a hold uncertainty of 0.05 ns, so the block meets hold with no
delay outside it.
The SerDes budget is the one that binds, and its derivation is in the floorplan document (STX floorplan and budgets,
Timing budgets).

The timing assumes that a ``sg13g2_buf_4`` drives every input, clock pins included, and a load of 10 fF on every pin,
20 fF on the SerDes pins.
Cells and nets carry 5% early and late derates.
The Liberty views leave the input driver out, so a chip timing run adds its own.

The Liberty views carry the derates on every arc.
Their setup and hold arcs come derated from the model, and the clock-to-output and clock-tree path arcs are scaled by
0.95 on the early arc and 1.05 on the late one.
Read against the flat derated timing of the same layout at each corner, every output's arrival, every budgeted
input's setup and hold and each clock's tree arcs agree within 8.1 ps in the base and the ECO revision and within
3.3 ps in the derivative, against the check's tolerance of 10 ps (``make check-views``, run CK1).
In the base and the ECO revision the largest reading is the early ``core_clk`` tree arc at the slow corner, where
the model times the wire from the clock pin to the tree's root once more than flat timing does; the derivative's
clock pins drive a buffer at the pin, which keeps that wire out of the pin's net.
A chip timing run therefore takes the views as they are, with no derate of its own on the block's instance.

In each mode the pins are timed as follows:

===========================================  ==========================  ==========================
Pins                                         Functional mode             Shift mode
===========================================  ==========================  ==========================
SerDes, time bus and AHB-Lite pins           budgets above               bound of 40 ns
``hresetn``                                  AHB-Lite budget             bound of 40 ns
``core_rst_n``                               bound of 7.5 ns             bound of 40 ns
``scan_in``, ``scan_out``                    bound of 7.5 ns             bound of 30 ns
``scan_en``, ``test_mode``                   constant 0                  constant 1
===========================================  ==========================  ==========================

A bound limits the wire inside the block and asks nothing of the chip.
Removal is not checked from ``core_rst_n``, nor from ``hresetn`` in shift.

Worst slack from the sign-off timing, setup at the slow corner and hold at the fast one, with the kit's cell
library (the ECO revision's shift slack from F1):

===============================================  ==============  ==============  ==============
Check                                            Base, R8 (ns)   ECO, E11 (ns)   Derivative,
                                                                                 D6 (ns)
===============================================  ==============  ==============  ==============
Setup, functional                                +0.180          +0.180          +0.386
Hold, functional                                 +0.055          +0.055          +0.049
Setup, shift                                     +5.994          +5.994          +6.333
Hold, shift                                      +0.055          +0.055          +0.049
===============================================  ==============  ==============  ==============

Test
----

Every flop is a scan flop.

=============================  =============  ===========  =====================================================
Pin                            Functional     Shift        Effect in shift
=============================  =============  ===========  =====================================================
``scan_en``                    0              1            every flop loads its scan input, and every clock gate
                                                           is opened through its test enable
``test_mode``                  0              1            the reset synchronizers are bypassed, so each reset
                                                           pin acts on its domain at once
``core_clk``, ``hclk``         7.5, 10 ns     40 ns        both shift at 25 MHz
``core_rst_n``, ``hresetn``    functional     1            held inactive
=============================  =============  ===========  =====================================================

During a shift the tester must hold ``scan_en``, ``test_mode``, ``core_rst_n`` and ``hresetn`` high, and run both
clocks at 40 ns.
A reset pin that falls during a shift clears its domain's flops directly, because the synchronizers are bypassed.
The tester drives ``scan_in`` and strobes ``scan_out`` a quarter of the period (10 ns) from the clock edge.
The functional inputs are not loaded in a shift, and the outputs are not strobed.

==========  =========  ===========  ===========  ============
Chain       Clock      Flops, R8    Flops, E11   Flops, D6
==========  =========  ===========  ===========  ============
0           hclk       108          108          108
1 to 30     core_clk   572 each     572 each     596 each
31          core_clk   559          567          575
Total                  17,827       17,835       18,563
==========  =========  ===========  ===========  ============

The lengths are the chain reports that the flow and the ECO write for each routed netlist.
No chain crosses between the clocks, none inverts its data, and none ends on a synchronizer's first stage.
A load takes 572 shift cycles in the base and the ECO revision, 22.9 us at 25 MHz, and 596 in the derivative.
The ECO's eight new flops join chain 31.
The project's scan flush shifts every chain of each routed netlist at 40 ns against its chain report, and passes on
all three levels in their ``make signoff`` runs.

The SRAMs' BIST ports are tied off, so the arrays are outside every chain and have no test access of their own.

Fill and checks
---------------

The block carries the kit's filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) in every free site, and no
decap cells, because they break the Metal1 spacing rule M1.b.
It carries no metal fill, so the chip's fill is expected to cover the outline as well.
The kit's density rules therefore belong to the chip and are checked after its fill.

==================================================  ================  ================  ================
Check                                               Base (R8)         ECO (E11)         Derivative (D6)
==================================================  ================  ================  ================
DRC, the kit's front-end and back-end decks         pass, no marker   pass, no marker   pass, no marker
DRC, well rules                                     pass, no marker   pass, no marker   pass, no marker
DRC, the kit's extra rules (parts 0 to 5)           pass, no marker   pass, no marker   pass, no marker
DRC, density rules                                  not run           not run           not run
LVS, SRAMs as black boxes                           pass              pass              pass
Antenna                                             pass              pass              pass
Router's own DRC                                    0 violations      0 violations      0 violations
Equivalence of the netlists with the RTL            pass              pass              pass
==================================================  ================  ================  ================

R8, E11 and D6 are the three levels' whole sign-offs of release 1.3, each from a clean checkout with every rule set
of the kit's decks (862 rules) and the kit's cell library (Runs, Release 1.3).
The SRAMs are the kit's and are checked at their pins only.
The sign-off's equivalence checks compare the netlists with ``scan_en`` and ``test_mode`` at 0, and leave the scan
outputs out.

SRAM views
----------

==========================  ====================================  ============================================
View                        Used for                              Note
==========================  ====================================  ============================================
Liberty, slow_1p08V_125C    setup, synthesis, equivalence, the    the kit's
                            block's slow view
Liberty, typ_1p20V_25C      power, the block's typical view       an estimate, since the SRAMs' power comes
                                                                  from this view alone
Liberty, fast_1p32V_m55C    hold, the block's fast view           characterized at -55 C, against the cells'
                                                                  -40 C
LEF                         placement, routing, power grid        an abstract, with obstructions up to Metal4
GDS                         the block's GDS                       the kit's, not checked inside by DRC or LVS
==========================  ====================================  ============================================

The macro's clock-to-output is about 5.2 ns at the slow corner, and its DOUT is captured in flops beside its pins.

Hand-off views
--------------

Each revision's views are written by its own target into its build folder.

=====================  ==================================  =============================================================
View                   File                                Contents
=====================  ==================================  =============================================================
GDS                    ``stx.gds``                         the routed block with the cells' and SRAMs' layouts merged
LEF                    ``stx.lef``                         an abstract with the pins and their antenna data, the
                                                           TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
Liberty                ``stx_slow.lib``, ``stx_typ.lib``,  one timing model for each corner, from the SPEF below,
                       ``stx_fast.lib``                    without the input driver and without power, with the 5%
                                                           early and late derates on every arc
Netlist                ``stx.v``                           the routed flat netlist, fill and antenna cells included
SPEF                   ``stx.spef``                        the flow's extraction at nominal RC
SDC, functional mode   ``stx.sdc``                         the functional constraints as read after the clock tree,
                                                           with propagated clocks and the reference pins resolved
SDC, shift mode        ``stx_shift.sdc``                   the shift constraints as read after the clock tree, with
                                                           propagated clocks, written in a session of their own
Equivalence (ECO)      ``build/eco/equiv/report.json``     the proof of the routed ECO netlist against the ECO
                                                           revision's RTL
=====================  ==================================  =============================================================

==============================  =======================  ============================================================
Level                           Views in                 Targets
==============================  =======================  ============================================================
Base (R8)                       ``build/stx/views``      ``make views``, or ``make signoff-base`` with the sign-off
ECO (E11)                       ``build/eco/views``      ``make eco-views`` and ``make eco-equiv``, or
                                                         ``make signoff-eco`` with the sign-off
Derivative (D6)                 ``build/dpll3/views``    ``make dpll3-views``, or ``make signoff LEVELS=stx_dpll3``
==============================  =======================  ============================================================

``make signoff`` builds all three from a clean checkout.
The ECO is laid into the routed base database, so ``make eco-views`` builds the base first.
The ECO's own proof holds ``scan_en`` at 0, starts from a reset of both domains, compares the SRAMs at their pins
and leaves the scan outputs out.
It does not look for glitches on clocks and resets, nor at the crossings between the clocks.

What differs between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==========================  ==========================================
Item                                      Base (R8)                   ECO (E11)
========================================  ==========================  ==========================================
ECHO_REJECTS (0x084)                      reserved, reads 0, writes   [7:0] rejected samples, saturating at
                                          ignored                     255, cleared by any write
ID (0x000)                                0x5354_0001                 0x5354_0001
Instances, fill aside                     102,167                     102,666 (499 added, 8 resized, 1 moved)
Standard-cell area                        1.9663 mm2                  1.9721 mm2
Nets rerouted by the ECO                                              929
Clock tree                                                            the same, with 8 new sinks on existing
                                                                      leaves
========================================  ==========================  ==========================================

The ports are the same in both revisions.
The two LEF views are identical to the byte, and so are the two revisions' SDC views.
The pin-order table is the same for both layouts.
On the flat timing of the two layouts (``make check-views`` and ``make check-eco-views``, run CK1), the AHB-Lite
ports read the same, the SerDes ports differ by under 1 ps, the time-bus outputs by up to 38 ps and its inputs by up
to 14 ps at the slow corner (14 and 6 ps at the fast one), and the clock arrivals at the registers by up to 2.8 ps.
The ECO keeps the base's outline, pins, placement, clock tree and power grid, and its sign-off holds the ports, the
pin order, the placement, the clock tree and TopMetal1 to the routed base.
Software cannot tell the revisions apart by the ID register, only by ECHO_REJECTS (STX backplane timing transceiver:
ports and registers, section Global).

The three-channel derivative
----------------------------

The derivative ``stx_dpll3`` is the base revision with a third DPLL channel, so that one port can have an active, a
standby and a monitor channel at once.
Its outline, pin order, supply straps, clocks, modes and port budgets are the base revision's, and its views have
the same names and are written the same way (``make dpll3-views``, under build/dpll3/views).
Its west and east pin rows start lower than the base's (Outline and pins).
Each of its clock pins drives an ``sg13g2_buf_8`` at the pin, which drives the wire to the root of the tree.
Its whole sign-off D6, from a clean checkout, ended in SIGNOFF PASS with every DRC rule set of the kit, and its
bench locks all three channels (Runs, Release 1.3).

========================================  ==========================  ==========================================
Item                                      Base (R8)                   Derivative (D6)
========================================  ==========================  ==========================================
CONFIG (0x004)                            0x0000_1002                 0x0000_1003
Channel blocks                            0x200, 0x240                0x200, 0x240, 0x280 (channel 2)
ACTIVE (0x010)                            0 or 1; 2 and 3 show        0 to 2; 3 shows channel 0
                                          channel 0
Setup slack, slow corner                  +0.180 ns                   +0.386 ns
Hold slack, fast corner                   +0.055 ns                   +0.049 ns
Instances after synthesis                 81,529                      88,199
Area, cells and SRAMs                     2.362 mm2                   2.475 mm2
Power, workload run (channels idle)       74.05 mW                    72.57 mW
Power, dpll run (every channel locked)    47.47 mW                    49.79 mW
core_clk mean arrival, slow, fast         2.040, 0.895 ns             2.287, 0.978 ns
Worst core_clk port register              -0.081 ns                   -0.062 ns
hclk mean arrival, slow, fast             0.636, 0.270 ns             0.709, 0.305 ns
========================================  ==========================  ==========================================

The channel block past the last channel reads 0 and ignores writes in both.
The sign-off's power figure comes from the workload run, in which every channel is disabled behind its own gate.
The project's own figure with every channel locked comes from the bench's dpll run (``make locked-power``, the
sign-off's power check on that run's activity); that run carries less lane and echo traffic than the workload run,
so its figure is lower and tells the channels' share, not a worst case.
The derivative's arrivals are its routed clock check's (``make dpll3-routed-clock-check``, run CK1), read as in
Insertion delay; its pin buffers and larger tree put ``core_clk`` 0.247 ns later at the slow corner.
Its workload power is 1.5 mW below the base's, although it holds more cells, because its clock network draws
21.2 mW against the base's 23.6 mW (D6 and PW2); the tree builder's choice of cells there was not traced.
The derivative's dpll run, with its third channel locked as well, reads 2.3 mW more than the base revision's (run LP3).

Open points
-----------

* Only the functional and shift modes are timed, so a capture cycle with ``test_mode`` at 1 is not checked.
* The base and the ECO revision's clock pins drive the wire to the tree's root directly, and their views read the
  early ``core_clk`` tree arc 8.0 and 8.1 ps later than flat timing at the slow corner, inside the tolerance of
  10 ps; the derivative buffers its clock pins.
* The base revision's clock tree in release 1.3 is built of buffers alone, and its workload power is 3.7 mW above
  release 1.2's (Runs, Release 1.3, The workload power).
* The SPEF view is extracted at nominal RC.
  The sign-off times the slow corner at 1.12 times and the fast corner at 0.88 times its capacitance.
