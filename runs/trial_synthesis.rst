Trial synthesis and the cell budget
===================================

The first synthesis of the full RTL (three DPLL channels, the lane as first written) came to 135,766 cells and
24,807 registers, 2.64 mm2 with the SRAMs.
The plan had estimated about 31,000 instances and 15,300 flops, and the locked size limit allows 1.5 times the
planned 62,000 cells, buffers and ties aside.

=================================  ===========  =========  ==========
Unit (first synthesis)             Cells        Flops      Area um2
=================================  ===========  =========  ==========
Lanes, 16                          100,486      18,304     1,655,402
Quads, own logic, 4                5,456        1,388      110,001
DPLL channels, 3                   15,997       2,106      235,466
Echo engine                        10,843       2,160      184,357
Echo banks with SRAMs              432          256        409,712
Top, bridge, registers, time       about 2,500  about 600  about 45,000
Total                              135,766      24,807     2,640,386
=================================  ===========  =========  ==========

Cause
-----

Each lane held 1,162 flops against the plan's 650.
The register map alone needed about 445 of them: seven 32-bit counters, a 48-bit copy of local time, a request
and read-data register of its own, and snapshots.
The frame record was kept twice (the receiver's shift registers and a copy for the DPLL gather).
Every register with an enable cost a flop, an a22oi and an inverter, because the kit has no enable flop and the
registers keep their own polarity for the equivalence checks.

Fix
---

* DPLL_CHANNELS was set to 2, the plan's lower bound, since any count leaves the block far above the estimate.
* The lane register map was narrowed: 16-bit wrapping counters, four 8-bit saturating error counters in one word,
  no LAST_SAMPLE and no high word of RX_CAPTURE.
  The lane decodes the request that its quad registers and returns read data without a register.
  Local time comes from the quad register, and the frame record is one copy that stays unchanged for at least
  7 cycles after its tag changes (specification, Gather stages).
* ASYM is 16 bits.
* Synthesis bars sg13g2_a22oi_1, so an enable costs one mux2_1.
* Clock gating inferred by synthesis was tried: it gated 16 bits and left the rest with a late or untimed enable,
  so it was not kept.

Result
------

=====================================  ==========  =========  ===========  ==========
Synthesis                              Cells       Flops      Logic cells  Area um2
=====================================  ==========  =========  ===========  ==========
First (3 channels)                     135,766     24,807     128,159      2,640,386
Lane cut, 2 channels, a22oi allowed    98,493      17,067     92,450       1,976,119
Lane cut, 2 channels, a22oi barred     91,656      17,067     86,847       2,017,452
With the stamp base register           93,456      17,755     88,756       2,063,285
=====================================  ==========  =========  ===========  ==========

Logic cells leave out buffers and tie cells, as the sign-off size check does.
The last row is the RTL of the commit that adds the stamp base register; its lanes hold 733 flops and about 3,950
cells each.
The block stays about three times the instance estimate of the requirements.
That miss is listed in signoff/pending; the function of the specification does not fit in 31,000 cells, and the
lane, which the plan budgets at 650 flops, is now close to that budget.
