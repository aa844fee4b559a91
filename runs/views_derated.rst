Derated hand-off views
======================

The timing model writer leaves the 5% early and late derates out of a model's clock-to-output and clock-tree path
arcs, while its setup and hold arcs carry them (Hand-off views of R3 and E4, Derates of the output arcs).
A chip timing run on those views saw every output too early at the late corner and too late at the early one.
From commit a53473c on, ``make views`` and ``make eco-views`` write each corner's model to the build folder and
derive the hand-off view from it with scripts/derate_liberty.py, which takes the factors from the
``set_timing_derate`` lines of the functional constraints:

==========================================  ================  ==================================================
Arc                                         Factor            Note
==========================================  ================  ==================================================
Clock to output, early arc of each pair     0.95              the writer marks the early arc with an sdf_cond
Clock to output, late arc of each pair      1.05
``min_clock_tree_path``                     0.95
``max_clock_tree_path``                     1.05
Setup, hold, minimum period, pulse width    unchanged         already derated
Transition tables                           unchanged         derates act on delays only
==========================================  ================  ==================================================

Every view of both revisions has 314 outputs with one early and one late arc each, so 316 arcs are scaled each way
and 911 constraint arcs are left alone at every corner.
The script stops on a derate line it can't parse, on cell and net derates that differ, on an arc type it does not
know and on a pair of arcs without exactly one early mark.

Reading V1
----------

V1 is ``make test-check-views check-eco-views`` at commit a53473c, on the layouts that ``make`` built from a clean
build folder at af34c82.
Their ``final.def`` files are R4's and E7's byte for byte (MD5 d7adc25e and 7f53b4c3), so the readings hold for the
released layouts.

Each corner is read twice, in sessions of their own, with the committed clocks, uncertainties, test-pin constants,
input drivers and loads, and a delay of 0 ns from its clock on every budgeted port:

* flat, on the routed database with the views' SPEF and the derates,
* through the views, with the Liberty view as the one instance of an empty top (scripts/views_top.py writes it from
  the netlist view) and no derates, since the view must carry them.

The reading compares each output's latest and earliest arrival, each budgeted input's setup and hold slack, and each
clock's latest and earliest arrival at the clock pins of its registers and SRAMs against the tree arcs, read at the
slew of the block's clock pin and added to the arrival there.
Both readings use the kit's cell library, from which the views are written, and the views' nominal extraction.
The model must agree within 10 ps, which its table interpolation takes.

Worst difference of each kind, model minus flat, in ns:

===================  ==========  ==========  ==========  ==========  ==========  ==========
Reading              Base slow   Base typ    Base fast   ECO slow    ECO typ     ECO fast
===================  ==========  ==========  ==========  ==========  ==========  ==========
Output, late         +0.0030     +0.0030     +0.0023     +0.0030     +0.0030     +0.0023
Output, early        +0.0060     +0.0044     +0.0033     +0.0060     +0.0044     +0.0033
Input setup slack    +0.0063     +0.0049     +0.0038     +0.0063     +0.0049     +0.0038
Input hold slack     +0.0027     +0.0008     -0.0007     +0.0027     +0.0008     -0.0007
Tree, latest         +0.0002     +0.0010     +0.0012     +0.0002     +0.0010     +0.0012
Tree, earliest       +0.0074     +0.0058     +0.0042     +0.0074     +0.0058     +0.0042
===================  ==========  ==========  ==========  ==========  ==========  ==========

Each column compares 1,412 readings and passes.
The base revision at the slow corner (build/stx/views_check_slow.txt):

.. code-block:: text

   reading        worst item                flat (ns)  model (ns)  difference
   output_late    tbus_freq[16]                3.2661      3.2691     +0.0030
   output_early   serdes_tx_data[142]          2.5259      2.5319     +0.0060
   input_setup    serdes_rx_data[109]          8.1750      8.1814     +0.0063
   input_hold     serdes_rx_phase[104]        -1.4590     -1.4563     +0.0027
   tree_late      core_clk                     2.3724      2.3727     +0.0002
   tree_early     core_clk                     1.5066      1.5141     +0.0074
   1412 readings compared, tolerance 0.01 ns: PASS

The ECO revision at the fast corner:

.. code-block:: text

   output_late    tbus_freq[15]                1.4181      1.4204     +0.0023
   output_early   serdes_tx_data[146]          1.1077      1.1109     +0.0033
   input_hold     tbus_tod[31]                -0.6402     -0.6409     -0.0007
   tree_early     core_clk                     0.6719      0.6760     +0.0042
   1412 readings compared, tolerance 0.01 ns: PASS

The kept case reads the slow model as the writer gives it, and fails as it must (``make test-check-views``):

.. code-block:: text

   output_late    tbus_time[39]                3.3322      3.1770     -0.1551  over the tolerance
   output_early   tbus_time[39]                2.8970      3.0525     +0.1555  over the tolerance
   tree_late      core_clk                     2.3724      2.2627     -0.1097  over the tolerance
   tree_early     core_clk                     1.5066      1.5906     +0.0839  over the tolerance
   1412 readings compared, tolerance 0.01 ns: FAIL

The time bus's latest arrival of 3.177 ns in the underated view against 3.332 ns flat is the figure of the earlier
record, and the derated view gives 3.333 ns.
``make signoff`` runs both readings and the case.

Not read
--------

* The minimum period and pulse width arcs, which the script leaves alone, were not compared again; the earlier record
  read them.
* The readings count from the clock pin with zero outside delays, so they say nothing of the budgets, which the
  written SDC view carries and the earlier record read.
* The LEF, netlist, SPEF, SDC and GDS views are written by the same steps as in the earlier record and were not read
  again.
* Sign-off times the layouts with the platform's copy of the cell library (revision 0.1.3), while the flow and the
  views use the kit's (revision 0.1.4).
  The views therefore agree with the kit's timing of the block, which reads the worst setup path 0.15 ns later than
  sign-off does (Closure of both revisions, The kit's cell library).
