Clock gating throughout
=======================

The signed-off base revision (R2) gated only each disabled lane and DPLL channel.
With all 16 lanes and both channels enabled no clock was gated, and every register with a load enable recirculated
through a mux2.
Clock gating throughout (the specification, Clock gating; design review finding C1) gives every register group of 8
flops or more its own ``stx_clock_gate``, enabled by the group's load condition.
The RTL changed after freeze for this reason alone, in commits 0625c8a, 50f7822 and 8d535fe, and the outline stayed
the one fixed at freeze.

Runs
----

CG1 is the flow at 50f7822, with the lanes, echo engine, register root, local time and bridge gated and the quads and
channels not yet.
It met setup by 0.514 ns and hold by 0.051 ns and routed without a violation.

CG2 is the flow with every unit gated (8d535fe).
Setup missed by 2.272 ns (TNS -571 ns) on every SRAM's DOUT path:

.. code-block:: text

   clock core_clk' (rise edge)                     3.750
   clock network delay (propagated)                2.183    5.933
   u_echo...g_bank[1].u_bank.u_sram.u_macro/A_CLK
   A_DOUT[15]                              5.496   11.430
   u_echo...g_bank[1].u_bank.rdata[15]$_DFF_P_/D            11.430
   slack (VIOLATED)                                          -2.272

The clock-tree script hangs each macro's clock pin on the branch of its DOUT capture flops, one buffer ahead of them.
Those flops now load only in the cycle after their macro's read, behind a gate of their own, so the macro was clocked
from that gate's output: its clock was stopped with its capture flops, and timed from the inverted phase.
The script now walks from the capture flops' leaf towards the root, past their gate, to the first net that is
ungated, of the clock's own polarity and under the fanout limit (f680a42).

CG3 is the flow at f680a42.
Each macro now hangs on a core_clk leaf with one other load, setup is met by 0.310 ns and hold by 0.067 ns, and the
router and antenna checker report no violation.

Figures
-------

The clock-gate report (``make clock-gates-final``) reads the routed netlist.
Power is the sign-off command's figure on the bench's workload run, from ``signoff run signoff/stx.toml --only
slack,clocks,electrical,power`` on CG3's layout; the split by cell kind is summed from its instance table.
R2's split is not kept, so the split of the ECO revision's run on R2's layout (E3, same workload, 142.2 mW) stands in.

============================================  ==================  ==================
Figure                                        R2 (before)         CG3 (after)
============================================  ==================  ==================
Instances after synthesis                     94,293              81,512
Instances after routing, without fill         109,838             100,769
mux2 cells after routing                      8,583               2,880
Clock gates                                   18                  433
Flops behind a group gate                     0 of 17,755         13,201 of 17,763 (74.3%)
Standard cells and SRAMs, mm2                 2.464               2.333
Utilization of the fixed core                 52% at freeze       51%
Setup WNS, slow corner, ns                    +0.402 (sign-off)   +0.310 (flow)
Hold WNS, fast corner, ns                     +0.056 (sign-off)   +0.067 (flow)
Global-route overflow (tracks)                22                  72
Power, mW                                     142.0               69.4
Flops, mW                                     95.8 (E3)           39.9
Clock tree buffers, mW                        35.2 (E3)           18.4
Clock gates, mW                               0.1 (E3)            1.2
============================================  ==================  ==================

The clock tree, from ``make clock-check`` (mean arrival of the registers, their spread, and the worst port register
from the mean, against 0.150 ns):

========  ======  =============  =============  =============  =============
Clock     Corner  R2 mean, ns    CG3 mean, ns   R2 skew/worst  CG3 skew/worst
========  ======  =============  =============  =============  =============
core_clk  slow    1.683          2.280          0.171/0.034    0.206/0.058
core_clk  fast    0.827          1.086          0.150/0.042    0.140/0.048
hclk      slow    0.489          0.686          0.006/0.003    0.007/0.004
hclk      fast    0.215          0.298          0.004/0.002    0.003/0.002
========  ======  =============  =============  =============  =============

R2's rows were measured again on R2's tree with the clock check as corrected in 8644bf5, which counts the registers
in front of output ports and leaves the SRAMs out.
Insertion delay grew by about 0.6 ns at the slow corner, since gated registers sit one gate and a subtree further
from the root; the tree builder balanced the ungated port registers to within 0.058 ns of the mean.

Not measured here: the static drop, DRC and LVS of CG3, which the whole sign-off runs.
