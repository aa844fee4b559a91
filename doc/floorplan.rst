STX floorplan and budgets
=========================

The block is one flat level.
At about 31,000 instances and eight SRAMs the router takes the whole block in minutes, and a flat level keeps the
2.4 ns SerDes budget in one timing graph instead of splitting it across a partition boundary.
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

The trial synthesis replaces the plan's estimates unit by unit; the measured figures and the run that made them are
in runs/.

Outline
-------

The outline is sized so that standard cells and macros fill 52% of the core at the scan-inserted netlist, with an
aspect of about 1.6:1 and the long side south.
The derivation from the measured netlist is in runs/ with the trial synthesis.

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
* Halos of 10 um around each macro, and partial blockages in the SRAM channels so that wrapper cells do not choke the
  channel mouths.

Power
-----

Metal1 follow-pins, Metal5 straps running horizontally and TopMetal1 straps running vertically, with the supply pins on
TopMetal1.
Nothing is drawn on TopMetal2, which belongs to the chip.
Over the SRAMs, Metal5 straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins in a macro grid.
The static drop limit is 3% per rail.

Scan and clock gating
---------------------

Every flop is a scan flop.
There are 32 chains of about 480 flops: chain 0 holds the ``hclk`` domain, chains 1 to 31 the ``core_clk`` domain,
stitched by location after the first global placement.
No chain ends on a synchronizer's first stage.
Clock gates stop each disabled lane's receiver and transmitter and each disabled DPLL channel; their test enable is
``scan_en``.
Clock-tree leaves carry at most 6 sinks, against the kit's fanout limit of 8, so that the ECO's new flops can hang on
existing leaves.
