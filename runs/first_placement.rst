First placements
================

P1: the RTL before the lane was cut
-----------------------------------

The first placement ran on 129,237 cells in an outline of 2,981 x 1,864 um derived at 52% from that netlist.
Utilization was 53.2% after global placement and 55.2% after repair and detailed placement, and all 448 SerDes
port registers were within 30 um of the south edge.
Worst setup slack was -3.63 ns (TNS -816 ns):

=========  =====================================================================
Slack ns   Path
=========  =====================================================================
-3.63      g_dpll[1].u_dpll.holdover_limit[0] to g_dpll[1].u_dpll.rb_rdata[1]
-2.06      DPLL port_select to the ACCEPTED counter
-1.82      u_echo.fetch_slot[3] to g_quad[0].u_quad.q_smp_data
-3 to -6   release of the single core reset synchronizer to about 24,000 reset pins
=========  =====================================================================

These are wire-dominated paths across a die 1.8 times larger than planned, placed before any repair.
The reset release could not reach every reset pin across the die in one cycle, so each quad, DPLL channel and the
echo engine got a local reset stage (commit 2520c7e).
The block was cut to about 93,500 cells (Runs, Trial synthesis and the cell budget).

P2 and G2: after the cut, with repair at placement
--------------------------------------------------

The outline derived from the 93,464-cell netlist is a core of 2,672 x 1,671 um.
Repair at placement (long wires limited to 1,500 um, then setup repair) added 1,716 buffers and took the placed
WNS from -3.09 ns (1,779 failing endpoints) to +0.407 ns with no failing endpoint:

=========  =====================================================================
Slack ns   Path
=========  =====================================================================
+0.407     lane u_tx.echo_turn[0] to echo_turn[31], a 20-cell carry chain
+0.454     lane u_tx.elapsed[2] to serdes_tx_data[7]
+0.475     rx_phase to u_rx.stamp_base[47]
+0.486     SRAM A_DOUT to the capture flop u_bank.rdata
=========  =====================================================================

Global routing on Metal2 to Metal5 then overflowed on 22,784 tracks (5.9% of the die over capacity, worst at the
west SRAM cluster and the echo region's lower corners), and setup fell to -1.368 ns, all on SRAM A_DOUT to the
capture flops.
Those flops had been placed far from their macros, which also left 115 capacitance misses on A_DOUT.
The next run places the capture flops and cluster registers in the SRAM channels by script and relieves the
congested corners.
