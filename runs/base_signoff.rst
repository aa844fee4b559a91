Base revision from a clean checkout
===================================

R2 is ``make signoff`` on a clean checkout of commit 37c634c, with the sign-off on 12 cores and ``--record``
(runs/signoff.csv holds the figures it wrote).
The flow rebuilt the block from synthesis, and its routed DEF and netlist came out byte for byte equal to R1's
(Runs, First routed layout), so R1's layout figures stand for R2.
R1's DRC had not reported when its session ended, so R2 repeats the whole run, and gives the verdict: SIGNOFF PASS.

Changes since R1
----------------

None in the RTL, the constraints or the flow.
The sign-off configuration was split in two files afterwards (the part that the ECO shares moved to
signoff/stx_common.toml, with the same entries).
A probe found that the project's scan flush had only run on the netlist after stitching: its chain tracer followed
buffers and inverters, not the delay cells that hold repair puts on chain links, and on the routed netlist it
stopped on 11 chains.
The tracer now follows delay cells, and ``make signoff`` also flushes the routed netlist; on R2's routed netlist every
chain passes (32 chains, 2,280 cycles).

Sign-off
--------

The report lines, in the order they came (the project's own checks, which ran first, all passed, and the cases kept
for them failed as they must):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  bench        14 of 14 items passed, 68 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 209 s
    PASS  macros       7 of 7 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  crossings    7 of 7 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  electrical   19 of 19 items passed, 385 s
    PASS  slack        36 of 36 items passed, 397 s
    PASS  corners      12 of 12 items passed, 399 s
    PASS  gatesim      20 of 20 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  rtl          6 of 6 items passed, 1012 s
    PASS  exceptions   3 of 3 items passed, 1074 s
    PASS  clocks       10 of 10 items passed, 1075 s
    PASS  sdc          21 of 21 items passed, 1077 s
    PASS  constrained  19 of 19 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  routing      6 of 6 items passed, 1812 s
    PASS  lvs          10 of 10 items passed, 2191 s
    PASS  drc          3 of 3 items passed, 11266 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slacks from its timing reports:

=====  =====================  ==========  =========
Mode   Corner                 Setup ns    Hold ns
=====  =====================  ==========  =========
func   slow_1p08V_125C        +0.402      +0.253
func   fast_1p32V_m40C        +1.850      +0.056
shift  slow_1p08V_125C        +6.111      +0.253
shift  fast_1p32V_m40C        +6.986      +0.056
=====  =====================  ==========  =========

The static drop is 0.10% on VDD and 0.12% on VSS, fed at the chip's TopMetal2 crossings (signoff/stx_feeds.toml).

DRC
---

The run took 3.1 hours, and DRC was most of it.
The kit's front-end and back-end decks, the well rules and parts 1 to 5 of the extra rules finished within two hours;
part 0 of the extra rules, which runs on one core in flat mode, took 2 hours 51 minutes, and none had a marker.
The SRAMs are the kit's and are checked at their pins only.
The kit's density rules were not run, because the block carries no metal fill; they belong to the chip, after its
fill.
