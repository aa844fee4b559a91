STX floorplan and budgets
=========================

The block is one flat level of 81,512 instances after synthesis, the eight SRAMs among them.
The router takes the whole block in minutes, and a flat level keeps the 2.4 ns SerDes budget in one timing graph
instead of splitting it across a partition boundary.
Lanes, channels and the echo engine are placed by region instead.

Timing budgets
--------------

We count every port budget from the mean clock arrival at the registers, as the sign-off timing does.

=================================  ==================================================
Path                               Budget inside the block
=================================  ==================================================
SerDes input to port register      7.5 - 4.9 - 0.225 = 2.375 ns, less OCV and the port registers' spread
Port register to SerDes output     the same 2.375 ns for clock-to-output (about 0.45 ns), buffer and wire
Time bus                           7.5 - 3.0 - 0.225 = 4.275 ns
AHB-Lite                           10 - 4.5 - 0.3 = 5.2 ns
SRAM read to capture flop          7.5 - 0.225 - 1.05 x 5.37 - setup, about 1.5 ns
=================================  ==================================================

The SerDes budget is the one that binds.
At about 0.2 ns per 100 um of buffered Metal3 or Metal4 at the slow corner, a port register must sit within about
30 um of its pin, so the 448 SerDes port registers are placed by script against the south edge, under their pins.
Because the port registers' spread from the mean arrival counts against the budget, they sit on ungated clock branches
(design review R12).

Each DPLL's 48-bit accumulate with carry-in is the only single-cycle loop in the channel.
The gather from lanes spread along the south edge is cut into two registered stages of at most about 1,000 um of wire
each: a 4:1 select in each quad, and a 4:1 select in the channel.

Area
----

The trial synthesis replaced the plan's estimates unit by unit (Runs, Trial synthesis and the cell budget).
The block came out at 2.6 times the first estimate of about 31,000 instances, and the lanes, not the DPLL channels,
dominate it.
The synthesis of the released RTL, with clock gating throughout, gives:

=============================  ======  ======  =========
Unit (synthesis at af34c82)    Cells   Flops   Area um2
=============================  ======  ======  =========
Lanes, 16                      56,075  12,272  1,039,189
Quads, own logic, 4            6,679   1,328   130,767
DPLL channels, 2               10,311  1,404   160,404
Echo engine                    6,454   1,888   138,020
Echo banks with SRAMs          448     264     410,351
Top, bridge, registers, time   1,545   607     39,900
Total                          81,512  17,763  1,918,630
=============================  ======  ======  =========

The cells are instances of the synthesized netlist, the eight SRAMs included, and the area is that of the kit's
slow library before the scan swap.
The sign-off's size check counts the 81,504 standard cells alone (``synth_cells``).
Before clock gating the same units came to 94,293 cells and 2,063,514 um2 (synthesis at 544cb30, Runs, Clock gating
throughout), and the locked limits' size, 188,000 cells or twice the 94,000 planned, dates from then.

Outline
-------

The outline was derived at RTL freeze from the frozen netlist: standard cells (after the scan swap, tie cells
counted) and macros fill 52% of the core, with an aspect of 1.6:1 and the long side south:

    (1,998,727 + 395,908) um2 / 0.52 = 4,606,934 um2, a core of 2,714.4 x 1,697.2 um

The die adds two rows above and below and 4.8 um at each side: 2,724.0 x 1,712.3 um.
That outline is now fixed in the flow's settings and no longer follows the netlist.
The south band, where the four quads are placed, was 983 um deep at freeze and is 911 um deep after clock gating,
since the floorplan script sizes it from the lanes' cell area.

Clock gating throughout removed most of the enable multiplexers after freeze.
The same core then holds 1,854,192 um2 of standard cells and the macros at the start, 48.8%, and 51% after routing
with clock, repair and hold buffers (run CG3 in the run table).

Regions
-------

* South band: four quads side by side, sixteen lane slices, lane 0 at the west.
  Each lane's 28 SerDes pins sit over its own slice, in the order rx data, rx phase, tx data.
  The port registers lie within 30 um of the south edge, with the aligners and encoders right behind them.
* SRAM clusters: macros 0 to 3 in the north-west corner and 4 to 7 in the north-east, two wide and two high.
  The upper row is R0 against the north edge with its pins facing south; the lower row is MX with its pins facing
  north, so all four macros of a cluster face one channel of about 90 um that opens toward the centre.
  The DOUT capture flops and the tie cells sit in the channel, and the shared address and data registers at its mouth.
  No signal needs to cross a macro.
* Centre corridor: the time bus pins and port registers, the ``core_clk`` entry at the centre of the north edge, and
  the echo engine, whose region runs down into the middle band so that it can be placed near 50% density.
* Middle band: DPLL channels in the centre, between the quads' gather stages and the corridor; registers and the AHB
  bridge at the west under the north-west cluster, where ``hclk`` and the ``ahb_`` pins enter; the scan pins on the
  east edge.
* Each macro's 32 DOUT capture flops are placed by script under its own pins in the channel, and each cluster's
  address, data and enable registers in a block at the channel mouth.
* Halos of 10 um around each macro, soft blockages over the SRAM channels and a 40 um soft strip in front of each
  mouth, so that other logic does not choke them.
  Partial blockages were tried first, but the placement check rejects the fixed channel registers under them.

The quad and echo regions guide global placement only and are removed after it.
Kept as fences, they pushed every repair and clock buffer outside them, up to 1 mm from its loads, which congested the
region corners and gave the clock tree 2.2 ns of skew.
The DPLL channels have no region: fenced side by side they piled their delay selects up against the echo region.

Power
-----

Metal1 follow-pins, Metal5 straps running horizontally and TopMetal1 straps running vertically, with the supply pins on
TopMetal1.
The Metal5 straps are 1.2 um wide every 30.24 um, centred between two follow-pins; wider ones block the follow-pins'
via stacks.
The TopMetal1 straps are 2.2 um wide every 75.6 um.
Metal1 and Metal5 both run horizontally, so each reaches TopMetal1 by its own vias and via stacks.
Nothing is drawn on TopMetal2, which belongs to the chip.
Over the SRAMs, Metal5 straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins in a macro grid.
The static drop limit is 3% per rail.

Scan and clock gating
---------------------

Every flop is a scan flop.
There are 32 chains: chain 0 holds the 108 flops of the ``hclk`` domain, chains 1 to 31 the 17,655 of the
``core_clk`` domain (570 each, 555 in the last), stitched by location after the first global placement.
No chain ends on a synchronizer's first stage.
Clock gates stop each disabled lane's receiver and transmitter and each disabled DPLL channel, and 415 more gate
register groups by their own load enables (specification, Clock gating); the test enable of every gate is
``scan_en``.
Clock-tree leaves carry at most 6 sinks, against the kit's fanout limit of 8, so that the ECO's new flops can hang on
existing leaves.
