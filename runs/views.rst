Hand-off views of R3 and E4
===========================

This record reads the views that ``make signoff`` built from a clean checkout of 0246fba, run R3 for the base and
E4 for the ECO revision.
Each view was read once against its own routed layout (``final.def`` and ``final.odb`` in build/stx and build/eco),
against the committed constraints and against the specification's limits.
The views are those in build/stx/views and build/eco/views: ``stx.gds``, ``stx.lef``, ``stx_slow.lib``,
``stx_typ.lib``, ``stx_fast.lib``, ``stx.v``, ``stx.spef``, ``stx.sdc`` and ``stx_shift.sdc``.
Both sign-off runs were still going, DRC and LVS among them, when the views were read, so no verdict of R3 or E4 is
quoted here.

The text views were parsed and compared item by item with the DEF.
Timing was read at each corner with the views' own SPEF, which is at nominal RC, in two ways:

* flat, on the routed database, once with the committed functional constraints and once with the written
  ``stx.sdc``,
* as the chip will see the block, with the LEF and Liberty views as one instance in an otherwise empty top, a
  ``sg13g2_buf_4`` on every input, the budgets' loads and uncertainties, propagated clocks, and the outside delays of
  the port budgets counted from the arrival of the SDC view's reference register in the flat run.

The GDS was read with KLayout.
The main readings were seen to fail on copies of the views with a fault put in: a pin moved by one track, a pin's
direction flipped, a fill cell dropped from the netlist, a net dropped from the SPEF, an uncertainty and an input delay
changed and a handshake pin dropped in the SDC, a TopMetal2 shape added to the GDS, and the slow model read as the
fast one.
The reading scripts are not kept in the repository.

Findings
--------

* Every view agrees with its layout, and the two SDC views agree with the committed constraints and the limits.
* Every SerDes, time-bus and AHB-Lite port meets its budget at every corner at nominal RC, in the flat timing and
  through the Liberty views.
* The Liberty views' clock-to-output arcs and clock-tree path arcs leave out the 5% early and late derates, while their
  setup and hold arcs include them.
  A chip run on the views therefore reads the outputs' setup margins up to 0.10 ns too good at the slow corner and
  their hold margins up to 0.035 ns too good at the fast corner, against the same reference register (Liberty
  below).
* The west and east pin rows of R3 and E4 begin 71.4 um lower than the integration notes give, and a few other
  statements of those notes no longer hold for these runs (Disagreements).

Outline and LEF
---------------

=====================================  ==========================================================================
Item                                   Read
=====================================  ==========================================================================
Die in the DEF                         (0, 0) to (2,724.0, 1,712.34) um
LEF macro                              ``stx``, CLASS BLOCK, SIZE 2724 BY 1712.34, FOREIGN at (0, 0), no SYMMETRY
Pins                                   783 in both (781 signals, VDD, VSS), the same names, directions and uses
Pin shapes                             every rectangle equal to the DEF's to within 1 nm
Signal pin shape                       0.2 um along the edge, 0.72 um deep, on the die edge
SerDes-edge order                      all 448 positions and layers equal to the committed pin-order table
Supply pins                            VDD and VSS, INOUT, 36 TopMetal1 rectangles each, 2.2 um wide
Obstructions                           one rectangle over the whole outline on each of Metal1 to Metal5 and
                                       TopMetal1, none on TopMetal2 and none on a cut layer
Antenna data                           on every signal pin but 9 inputs that load nothing inside the block
=====================================  ==========================================================================

======  =========  =====  ===========================================  ================================
Side    Layer      Pins   Clock pin                                    Pin centres along the edge (um)
======  =========  =====  ===========================================  ================================
South   Metal2     448                                                 x 7.68 to 2,716.32
North   Metal2     171    ``core_clk`` at x = 1,365.12                 x 1,123.68 to 1,600.80
West    Metal3     96     ``hclk`` at y = 921.06                       y 921.06 to 1,369.62
East    Metal3     66                                                  y 921.90 to 1,368.78
======  =========  =====  ===========================================  ================================

The VDD rectangles are centred at x = 56.2 + 75.6 k and the VSS rectangles at x = 18.4 + 75.6 k (k = 0 to 35), and
they run from y = 6.93 or 7.34 um to 1,705.0 or 1,705.41 um, as the DEF's supply pins do.
The 9 inputs without antenna data are ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock`` and
``ahb_htrans[0]``, whose nets hold only the pin.

Note that the TopMetal1 obstruction also covers the supply pins, which the chip reaches by TopVia2 from its
TopMetal2 straps.
The LEF was read by the place-and-route tool without a warning, but no chip router has been tried on it.

Netlist and SPEF
----------------

``stx.v`` holds one module, ``stx``, with 29 ports (781 bits).
Their names and directions equal the LEF's, and the netlist has no supply ports, as usual for a routed netlist.
It links against the kit's libraries with every instance and 101,446 nets (101,841 in E4).

===========================  ==================  ==================
Instances                    R3                  E4
===========================  ==================  ==================
In the netlist and the DEF   311,776             311,879
Fill cells                   211,007             210,715
Antenna cells                6                   6
SRAMs                        8                   8
Other cells                  100,755             101,150
===========================  ==================  ==================

The count of every master in the netlist equals the DEF's.
The netlist carries 480 ``sg13g2_tielo`` cells whose output drives nothing, and 32 ``sg13g2_buf_1`` cells driven by
tie cells, whose output is unconnected.
They are dead cells of the layout and no fault of the views.

The SPEF's header gives IEEE 1481-1999, design ``stx``, ``NAME_SCOPE LOCAL`` and ``PIN_CAP NONE``, 1 ns, 1 pF and
1 ohm, divider ``/``, delimiter ``:`` and bus brackets ``[]``.
Its program and version fields name the place-and-route tool, and its date and vendor are empty.

===================================================  ==================  ==================
Nets                                                 R3                  E4
===================================================  ==================  ==================
In the DEF                                           101,446             101,841
In the SPEF                                          100,966             101,361
In the DEF only, the tie cells' one-pin nets         480                 480
In the SPEF only                                     0                   0
With a connection count other than the DEF's         0                   0
With capacitance only (the 9 unloaded inputs)        9                   9
Total capacitance                                    1,086.218 pF        1,094.125 pF
===================================================  ==================  ==================

Annotated onto the netlist, the SPEF leaves 512 drivers without parasitics, the 480 tie outputs and the 32 unloaded
buffers, and no other.
A sample of R3's nets:

=================================================  ==========  ===========  ===========  ========  =========
Net                                                C (pF)      Connections  Ground caps  Coupling  Resistors
=================================================  ==========  ===========  ===========  ========  =========
``core_clk``                                       0.02294     2            4            10        3
``hclk``                                           0.02312     3            6            5         5
``serdes_tx_data[0]``                              0.00208     2            2            0         1
``ahb_hrdata[31]``                                 0.00081     2            2            3         1
``tbus_time[0]``                                   0.00143     2            2            0         1
``u_echo.pick_pointer[1]``                         0.17765     6            21           208       20
``g_quad[0].u_quad._0296_``                        0.02425     5            9            98        8
``g_dpll[0].u_dpll._00044_``                       0.02263     6            10           76        9
=================================================  ==========  ===========  ===========  ========  =========

The views' SPEF is a second extraction of the same layout.
It differs from the flow's ``final.spef`` only in node numbering and in the last digit of some values (1,821 lines of
about 5.5 million), and the total capacitance is the same.

Liberty
-------

Each corner's view was written in a session of its own, with that corner's cell and SRAM libraries alone, as the
session logs show.
The headers give 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, with ns and pF, supply pins VDD and VSS and
no power data.
All 781 signal ports are present in every view with the LEF's directions, and both revisions have the same arcs:

==========================================  =====  =================================================================
Ports                                       Count  Arcs
==========================================  =====  =================================================================
``serdes_rx_data``, ``serdes_rx_phase``     288    setup and hold to ``core_clk``
``serdes_tx_data``                          160    clock to output from ``core_clk``
``tbus_tod``, ``tbus_tod_valid``            81     setup and hold to ``core_clk``
``tbus_time``, ``tbus_freq``,               88     clock to output from ``core_clk``
``tbus_status``
AHB-Lite inputs and ``hresetn``             61     setup and hold to ``hclk`` on 52, none on the 9 unloaded inputs
AHB-Lite outputs                            34     clock to output from ``hclk``
``scan_in``, ``scan_out``                   64     to ``core_clk``, and to ``hclk`` for chain 0
``core_rst_n``                              1      setup to ``core_clk`` only
``scan_en``, ``test_mode``                  2      none, since both are constant in each mode
``core_clk``, ``hclk``                      2      clock pins with pulse width, minimum period and clock-tree paths
==========================================  =====  =================================================================

The cell's area attribute is 4,535,799 um2 (R3), close to the area of all placed instances with fill
(4,531,845 um2 by the LEF sizes) and 2.8% below the outline's 4,664,414 um2.

Port budgets
~~~~~~~~~~~~

Worst slack of each port group, setup at the slow corner and hold at the fast corner, in ns.
"Flat" is the routed layout with the committed constraints, "flat, view" the same with the written ``stx.sdc``, and
"model" the LEF and Liberty views in the empty top.
All three use the nominal RC of the SPEF view, not the sign-off's corners of 1.12 and 0.88 times its capacitance.

=====================  =======  ==========  ===========  ======  ==========  ===========  ======
R3                     Budget   Setup flat  Setup, view  Model   Hold flat   Hold, view   Model
=====================  =======  ==========  ===========  ======  ==========  ===========  ======
SerDes inputs          2.375    0.974       0.981        0.988   0.147       0.156        0.155
SerDes outputs         2.375    1.195       1.224        1.300   0.052       0.070        0.082
Time-bus inputs        4.275    2.759       2.767        2.774   0.142       0.150        0.150
Time-bus outputs       4.275    3.065       2.971        3.073   0.106       0.112        0.147
AHB-Lite inputs        5.2      3.933       3.932        3.931   0.096       0.096        0.096
AHB-Lite outputs       5.2      4.022       4.022        4.046   0.157       0.157        0.165
=====================  =======  ==========  ===========  ======  ==========  ===========  ======

=====================  =======  ==========  ===========  ======  ==========  ===========  ======
E4                     Budget   Setup flat  Setup, view  Model   Hold flat   Hold, view   Model
=====================  =======  ==========  ===========  ======  ==========  ===========  ======
SerDes inputs          2.375    0.981       0.981        0.988   0.149       0.156        0.155
SerDes outputs         2.375    1.224       1.224        1.300   0.065       0.070        0.081
Time-bus inputs        4.275    2.767       2.767        2.773   0.143       0.150        0.149
Time-bus outputs       4.275    2.965       2.965        3.068   0.108       0.113        0.148
AHB-Lite inputs        5.2      3.933       3.932        3.931   0.096       0.096        0.096
AHB-Lite outputs       5.2      4.022       4.022        4.046   0.157       0.157        0.165
=====================  =======  ==========  ===========  ======  ==========  ===========  ======

The typical corner gives the same picture, with every group's slack between those of the slow and fast corners.
On the inputs the model and the flat timing with the same reference agree within 0.007 ns on every port at every
corner.

Derates of the output arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the outputs the model reads better than the flat timing.
The same SerDes output at the slow corner, flat and through the model:

.. code-block:: text

   0.0655    0.0655 ^ core_clk (in)
   0.0001    2.2348 ^ g_quad[0].u_quad.g_lane[0].u_lane.serdes_tx_data[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.3704    2.6052 v g_quad[0].u_quad.g_lane[0].u_lane.serdes_tx_data[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.4357    3.0409 v output25037/X (sg13g2_dlygate4sd2_1)
             3.0411   data arrival time

   0.0638    0.0638 ^ core_clk (in)
   2.8371    2.9009 v u_block/serdes_tx_data[0] (stx)
             2.9009   data arrival time

The latest and earliest output arrival of each group, from the clock port, in ns (R3, E4 within 6 ps):

================  ======  ===========  ===========  =============  =============
Outputs           Corner  Late, flat   Late, model  Early, flat    Early, model
================  ======  ===========  ===========  =============  =============
SerDes            slow    3.199        3.050        2.432          2.563
Time bus          slow    3.332        3.177        2.606          2.746
AHB-Lite          slow    1.844        1.760        1.166          1.231
SerDes            fast    1.365        1.303        1.059          1.117
Time bus          fast    1.421        1.356        1.121          1.182
AHB-Lite          fast    0.771        0.736        0.486          0.514
================  ======  ===========  ===========  =============  =============

Every late figure of the model is the flat one divided by 1.05, and every early figure the flat one divided by
0.95, to within 4 ps.
The clock-tree path arcs are likewise the tree's arrivals without derates:

=========  ======  ====================  ===================  ========================================
Clock      Corner  Min tree path (ns)    Max tree path (ns)   Read on the layout, without derates
=========  ======  ====================  ===================  ========================================
core_clk   slow    1.472                 2.141                earliest SRAM 1.472, earliest flop 1.843,
                                                              latest flop 2.141
core_clk   fast    0.666                 0.951                SRAM 0.666, flops 0.823 to 0.951
hclk       slow    0.529                 0.575                flops 0.529 to 0.575
hclk       fast    0.231                 0.254                flops 0.231 to 0.254
=========  ======  ====================  ===================  ========================================

The arcs are R3's at zero clock slew.
With the derates the flops' latest arrival at the slow corner is 2.248 ns, and the shortest tree path is an SRAM's
clock pin, not a register's.
The setup and hold arcs of the inputs carry the derates, since they agree with the flat timing.

The budgets still hold with a wide margin, but a chip timing run must add the block's 5% derates to the views'
output arcs, or it will see the SerDes outputs' hold at the fast corner as +0.082 ns where the block's own timing
gives +0.070 ns against the same reference (+0.052 ns against the reference that the committed constraints pick in a
session with parasitics).
The views were not changed.

Clock pins and the fast view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ==========  ==========  ==========
Minimum period (ns)                   Slow        Typical     Fast
====================================  ==========  ==========  ==========
``core_clk``, R3                      7.190       4.613       3.147
``core_clk``, E4                      7.358       4.747       3.193
``hclk``, both                        4.509       2.952       2.060
====================================  ==========  ==========  ==========

The slow figures agree with the flow's setup slack of R3 and E4 (+0.310 and +0.142 ns at 7.5 ns).
The fast view's clock-to-output is the fast corner's: its late SerDes figure of 1.303 ns is 0.43 of the slow view's
and within the derate of the flat fast timing.
With the slow view read as the fast one, the same reading gave 2.980 ns and a SerDes hold margin of 1.460 ns
against the flat 0.052 ns, which would hide every hold problem at the chip's outputs.

Clock arrival and the reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrival at the clock pins of the flops, midway between early and late, with the port's ``sg13g2_buf_4`` in front, in
ns (clock gates and SRAMs aside):

=========  ======  ============  =======================  =============  ============
Clock      Corner  R3 mean       R3 port registers        E4 mean        R3 SDC view's
                                                                         reference
=========  ======  ============  =======================  =============  ============
core_clk   slow    2.103         2.044 to 2.178           2.104          2.104
core_clk   typ     1.357         1.321 to 1.396           1.358          1.357
core_clk   fast    0.924         0.902 to 0.952           0.924          0.925
hclk       slow    0.648         0.642 to 0.654           0.648          0.649
hclk       fast    0.278         0.275 to 0.281           0.278          0.278
=========  ======  ============  =======================  =============  ============

The 617 ``core_clk`` and 84 ``hclk`` port registers average within 4 ps of the mean of all flops, and the SDC
view's reference registers lie within 1.1 ps of it at every corner in both revisions.
The view was written in a session without parasitics, and its reference registers still stand for the mean with
them.

SDC views
---------

=============================  ==========================================  ==========================================
Item                           ``stx.sdc``                                 ``stx_shift.sdc``
=============================  ==========================================  ==========================================
Clocks                         ``core_clk`` 7.5 ns, ``hclk`` 10 ns,        both 40 ns, propagated
                               propagated
Uncertainty, setup and hold    0.225 and 0.05 ns, 0.3 and 0.05 ns          the same
Case analysis                  ``scan_en`` and ``test_mode`` at 0          both at 1
Derates                        0.95 early, 1.05 late, cells and nets       the same
Loads                          20 fF on the 448 SerDes pins, 10 fF on      the same
                               the other 333
Driving cell                   ``sg13g2_buf_4`` on all 467 inputs          the same
Port delays                    712 ports, 4.9, 3.0 and 4.5 ns max and      none
                               0 min, each against a reference register
Bounds                         7.5 ns from ``core_rst_n`` and              30 ns on the chain ends, 40 ns on 431
                               ``scan_in``, to ``scan_out``, and on the    inputs and 282 outputs, 7.5 ns on the
                               three crossings                             two handshake crossings
Hold false paths               ``core_rst_n`` and the three crossings      both resets and the two crossings
=============================  ==========================================  ==========================================

The port delays are 4.9 ns on the 288 SerDes inputs and 160 outputs, 3.0 ns on the 81 time-bus inputs and 88
outputs, and 4.5 ns on the 61 AHB-Lite inputs with ``hresetn`` and the 34 outputs.
No other port has a delay.
Every period, uncertainty, port delay, load and driver equals the specification's limits.
Each exception names exactly the pins that the committed constraints' patterns match in the netlist (the request
crossing 44 launch and 44 capture pins, the answer crossing 33 and 33, the core-reset flag 1 and 2).
The two revisions' SDC views are identical.

Timed on the layout, the written ``stx.sdc`` gives the same slack as the committed constraints wherever the session
picks the same reference register, as in every E4 setup figure above.
In R3 at the slow corner a session with parasitics picks ``u_echo.port_pointer[1][5]`` instead, which is as close to
the mean, and the time-bus outputs then read 0.094 ns better because that register shares more of the tree with
their launching flops.
The SerDes outputs read 0.029 ns worse for the same reason.
A register standing for the mean brings its share of common-path credit with it, which the chip's view of the block
cannot have.
Note also that the outside delays count from the reference register's derated arrival, 2.232 ns late and 1.975 ns
early at the slow corner, around the midway 2.104 ns.

GDS
---

=================================  =============================================================================
Item                               Read
=================================  =============================================================================
File                               byte for byte the layout's ``final.gds`` in both revisions
Top cell                           ``stx``, one top cell, 216 cells
Bounding box                       (0, 0) to (2,724.0, 1,712.34) um, the DEF's die, also on prBoundary
Cell placements                    311,776 in R3 and 311,879 in E4, equal to the DEF, beside the via cells
Metals and cuts                    Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1
TopMetal2 and TopVia2              no shape in the whole hierarchy
Pins                               619 on Metal2 and 162 on Metal3 (pin purpose), each with its label, equal to
                                   the LEF's rectangles, and the TopMetal1 straps with one label each for VDD and
                                   VSS
SRAM                               ``RM_IHPSG13_1P_256x32_c2_bm_bist`` placed 8 times, with the kit's 17 child
                                   cells and bounding box
Empty cells                        4 bit-cell edge and corner cells of the SRAM, empty in the kit's GDS as well
=================================  =============================================================================

Between the revisions
---------------------

=========================================  ==========================  ==========================================
Item                                       R3                          E4
=========================================  ==========================  ==========================================
Ports, LEF                                 783 pins                    byte for byte R3's LEF
DEF pins, power grid, blockages, rows      as read above               identical
Instances, fill aside                      100,769                     101,164 (395 added, none removed, moved or
                                                                       resized)
New flops                                                              ``u_echo.echo_rejects[0]`` to ``[7]``
``core_clk`` flops                         17,655                      17,663
Fill cells                                 211,007                     210,715 (518 removed, 226 added)
Nets                                       101,446                     101,841 (395 new, 151 existing nets
                                                                       reconnected, 488 with other wires)
SDC views                                                              identical to R3's
Liberty ports, directions and arcs                                     identical to R3's
``core_clk`` minimum period, slow          7.190 ns                    7.358 ns
=========================================  ==========================  ==========================================

The new flops are the ECHO_REJECTS counter, and the ports are the same, as the ECO document requires (STX ECO
revision: echo rejection, Layout).
The ECO's log counts 356 cells of inserted logic, so the repair of the touched nets added the other 39.
The Liberty arcs were compared at clock and data slews of 0.02 to 0.1 ns and loads of 10 and 20 fF, since the two
views index some tables differently:

=========================  ==========  ==========  ==========
Largest change, R3 to E4   Slow (ps)   Typ (ps)    Fast (ps)
=========================  ==========  ==========  ==========
SerDes arcs                0.7         0.5         0.7
AHB-Lite arcs              0.5         0.4         0.2
Time-bus inputs            7.2         4.6         3.1
Time-bus outputs           26.4        16.9        11.0
``scan_in``                24.5        15.4        11.1
``scan_out``               176.8       112.4       71.5
``core_clk`` max tree      6.5         9.0         3.1
``hclk`` arcs              0           0           0
=========================  ==========  ==========  ==========

The largest ``scan_out`` change is chain 27's, whose last flop, ``u_echo.pick_sample[0]``, now also drives the ECO's
compare logic.
The time-bus change is on ``tbus_freq[18]``, and its cause was not traced.

Disagreements with the integration notes
-----------------------------------------

The integration notes give R2's and E2's figures, and some of them no longer hold for R3 and E4:

* Outline and pins: the west row spans y = 992.46 to 1,370.04 um with ``hclk`` at 992.46, and the east row
  993.30 to 1,369.20 um.
  In R3 and E4 the west row spans 921.06 to 1,369.62 um with ``hclk`` at 921.06 um, and the east row 921.90 to
  1,368.78 um, so the west pins stand 4.72 um apart instead of 3.97 um and the east pins 6.88 um instead of
  5.78 um.
  The floorplan spreads both rows from the top of the south band, where the quads are placed, to the lower SRAM row.
  The south band of R3 is 911 um deep, against the 983 um of the floorplan document (STX floorplan and budgets),
  since clock gating shrank the quads.
  The south and north rows are unchanged, and the SerDes-edge check covers only the south row.
* Hand-off views: the shift mode's SDC is now written into the views folder as ``stx_shift.sdc``, and is no longer
  the committed file.
* What differs between the revisions: the two LEF views are identical to the byte, the instances added are 395,
  and the port arcs differ by up to 26 ps on the time bus and 177 ps on ``scan_out`` at the slow corner, against
  the 8 ps given.
* Port timing and Insertion delay: the views do not carry the 5% derates on their output and clock-tree path arcs,
  and the shortest clock-tree path is an SRAM's clock pin.
* Insertion delay: R3's mean arrivals (2.103 ns slow and 0.924 ns fast on ``core_clk``, 0.648 and 0.278 ns on
  ``hclk``) replace R2's, as the notes foresee for the clock-gating change.

Views of the release build
--------------------------

``make signoff`` at the release commit 1810760 (runs R4 and E5) wrote the views again, from layouts that are byte
for byte those of R3 and E4 (``final.def`` MD5 d7adc25e for the base, 7f53b4c3 for the ECO), so the readings above
hold for them.

Since version 1.6d the sign-off command's closing notes (``signoff help closing``) warn that a timing view written
with several corners loaded takes the slow corner's clock-to-output into the fast view, which hides hold misses at
the top.
The flow writes each corner's Liberty view in a session of its own (``make views``), and the views of R4 and E5
differ by corner as they must.
The first entry (smallest transition and load) of each of the 632 clock-to-output and clock-path delay tables, read
from the Liberty text with a short Python script that is not kept:

======  ==================  ==================
Corner  Smallest, ns        Largest, ns
======  ==================  ==================
slow    0.529               4.477
typ     0.338               2.863
fast    0.231               1.913
======  ==================  ==================

The ECO revision's views give the same figures to 1 ps (the slow largest is 4.478 ns).
For ``ahb_hrdata[0]`` the slow view gives 1.118 ns and the fast view 0.471 ns.

Not read
--------

* The sign-off verdicts of R3 and E4, which never came; R4 and REL-E give them for the same layouts (Runs, Release 1.0).
* Timing at the sign-off's RC corners, since the views carry nominal RC only.
* Whether a chip router accepts the LEF, in particular TopVia2 onto the supply pins under the TopMetal1
  obstruction.
* The model's ``scan_in``, ``scan_out`` and ``core_rst_n`` arcs were listed but not judged.
  The model writer leaves out exceptions with ``-through`` or ``-to``, so the ``scan_out`` arcs are plain clocked
  paths without their 7.5 ns bound.
* The Liberty views' transition and capacitance limits and input pin capacitances, against the layout.
* The ECO's equivalence report, and DRC and LVS of the GDS, which belong to the sign-off.
* The readings of the GDS pins, of the SerDes-edge order and of the differences between the revisions were not tried
  on a faulty input.
* The model in the empty top has no common-path credit, so on the outputs its difference from the flat timing mixes
  the missing derates with that credit.
  The clock-to-output table above is free of it.
