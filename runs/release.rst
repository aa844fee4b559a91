Release 1.0
===========

Release 1.0 is commit 1810760.
At that commit, on a clean checkout with an empty build folder (``build`` a link to an empty folder), ``make signoff``
built both revisions to GDS, ran the project's own checks and wrote the views of both, and started the two whole
sign-off runs side by side, R4 (``stx``) and E5 (``stx_eco``), with 6 cores each, at 10:18 (Runs, Closure of both
revisions).
``make release SIGNOFF_CORES=4`` then ran the release bars of both levels on the same build, REL-B (``stx``) and REL-E
(``stx_eco``), from 11:37 on, while R4 and E5 were in their DRC.

Runs
----

======  ==========  ================================================  ===================================================
Run     Level       Command                                           Verdict
======  ==========  ================================================  ===================================================
R4      stx         ``signoff run signoff/stx.toml -j 6``             SIGNOFF PASS (30 passed), 12,743 s
E5      stx_eco     ``signoff run signoff/stx_eco.toml -j 6``         none: its process was ended at 11:52 (below)
REL-B   stx         ``signoff run signoff/stx.toml --release``        SIGNOFF PASS (30 passed), 5,450 s
REL-E   stx_eco     ``signoff run signoff/stx_eco.toml --release``    SIGNOFF PASS (31 passed), 5,464 s
======  ==========  ================================================  ===================================================

What the release bars change
----------------------------

A run with ``--release`` runs every check, and an open item fails.
On a design of over 10,000 cells it leaves out the kit's extra DRC rules, which R4 ran on the base revision.
It also compares the run's main figures with runs/signoff.csv (the record check), as R4 and E5 do; commit 1810760
holds the figures that the sign-off command recorded on the same layouts in runs M1 and ME1.

The E5 run lost
---------------

The two release runs were started beside R4 and E5, which were then running DRC only.
Fifteen minutes later the machine (47 GB and 24 GB of swap) ran out of memory, and the kernel ended E5's sign-off
process at 11:52, 1 hour 34 minutes into the run.
Every check of E5 that had ended had passed, mutants last (4,267 s); its DRC had not ended, and the run gave no
verdict.
Its DRC processes, whose results no verdict would read, were then sent a stop signal at 12:22 to leave memory for R4
and the release runs; part 4 of the extra rules ended at once, and part 0 only at 13:29, when its current rule
returned, with 16 rules read and without its end.
The ECO revision's whole sign-off with the kit's extra DRC rules is therefore still open; REL-E gives its whole
sign-off without them.
On a machine of this size ``make release`` must run after ``make signoff`` has ended, not beside it.
A later ``make signoff`` showed that the two sign-off runs alone do not fit side by side either (Runs, Closure of both
revisions, R5 and E6); ``make signoff`` and ``make release`` now run their two levels one after the other.
E7, the ECO revision's whole sign-off alone on a build of the same layouts, then ended in SIGNOFF PASS with every
rule set (Runs, Closure of both revisions).
On the ECO layout, byte for byte the same, E4 had earlier ended the kit's main decks, the well rules and parts 1 to 5
of the extra rules without a marker, and REL-E the main decks and the well rules; part 0 of the extra rules has not
run to its end on the ECO layout.

Release figures
---------------

From the two release runs' reports (report.json in build/release/stx and build/release/stx_eco):

=========================================  ========================  ========================
Figure                                     REL-B (base)              REL-E (ECO)
=========================================  ========================  ========================
Setup slack, functional, slow corner       +0.226 ns                 +0.071 ns
Hold slack, functional, fast corner        +0.085 ns                 +0.081 ns
Setup slack, shift, slow corner            +5.953 ns                 +5.953 ns
Hold slack, shift, fast corner             +0.085 ns                 +0.081 ns
Workload power                             69.40 mW                  69.54 mW
Static drop, VDD and VSS                   0.089%, 0.122%            0.089%, 0.122%
Die area (goal 4,664,000 to 4,665,000)     4,664,414 um2             4,664,414 um2
Registers                                  17,763                    17,771
Placed cells, standard-cell area           100,761, 1.9371 mm2       101,156, 1.9417 mm2
Router violations, DRC markers             0, 0                      0, 0
Existing cells moved (goal at most 300)    -                         0
Line and branch coverage                   100%, 99.73%              100%, 99.73%
Mutants killed, all and control draw       90%, 95%                  90%, 95%
=========================================  ========================  ========================

The record check compared 18 figures of each level with runs/signoff.csv and found each within 2%.
The die-area goal passed in both.
The four surviving mutants of each draw are those that Runs, ECO revision, discusses: three are proved equal to the
RTL from
reset on their units (``make mutant-equiv``), and the lane receiver's ``tag[0]`` inversion has no proof (signoff/pending,
``mutant_tag``).

Hand-off files
--------------

The sign-off read these files, whose SHA-256 its reports give:

========================  ==================================================================
File                      SHA-256
========================  ==================================================================
build/stx/final.gds       0584db7e8a07a7bc89136f664ab3b4bd2d1ac90cfd22f31280d5b162572af9b8
build/stx/final.def       2338c5a9053490ba0f8b61681945d6c58300e9f22025b4fee588659cdb25c156
build/eco/final.gds       fc9e62cebfc0d24a93c252bf61535f847438172ff045d33ab554883e6c553f38
build/eco/final.def       e1d261ed250653e8a460164616317d6d702a6fdae707ca5a3d5d4d8f73c79c4c
========================  ==================================================================

``make views`` and ``make eco-views`` copy each GDS into its views folder as ``stx.gds``; the other views are listed
in the integration notes (Hand-off views).
The DEF files are the same, byte for byte, in the builds of 0246fba (R3, E4), 64959fd (M1, ME1) and 1810760 (R4,
E5); whether two builds of one commit also give the same GDS bytes was not checked.

Report lines
------------

REL-B (``stx``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 45 s
            note: the design has 78088 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 137 s
            note: unread inputs that are listed: 9
    PASS  bench        15 of 15 items passed, 348 s
    PASS  crossings    7 of 7 items passed, 436 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  antenna      1 of 1 items passed, 542 s
    PASS  equiv        6 of 6 items passed, 723 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  placement    3 of 3 items passed, 729 s
    PASS  grid         7 of 7 items passed, 841 s
    PASS  coverage     3 of 3 items passed, 1209 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  electrical   19 of 19 items passed, 1260 s
    PASS  parasitics   3 of 3 items passed, 1261 s
    PASS  slack        36 of 36 items passed, 1280 s
    PASS  corners      12 of 12 items passed, 1281 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  lvs          10 of 10 items passed, 3050 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  exceptions   3 of 3 items passed, 3772 s
    PASS  clocks       10 of 10 items passed, 3773 s
    PASS  sdc          21 of 21 items passed, 3775 s
    PASS  constrained  19 of 19 items passed, 3776 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 60 more
    PASS  macros       7 of 7 items passed, 3891 s
    PASS  power        4 of 4 items passed, 3892 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  drc          3 of 3 items passed, 3943 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          6 of 6 items passed, 4077 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  ir           2 of 2 items passed, 4864 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  routing      6 of 6 items passed, 4915 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      22 of 22 items passed, 4987 s
    PASS  mutants      2 of 2 items passed, 5450 s
            note: survivor 0 (all): rtl/stx_echo.sv:419: u_echo.refresh_pending is never reset
            note: survivor 13 (all): rtl/stx_echo_bank.sv:40: u_echo.g_cluster[1].g_bank[0].u_bank.read_done is never reset
            note: survivor 29 (all): rtl/stx_lane_rx.sv:375: g_quad[1].u_quad.g_lane[1].u_lane.u_rx.tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
            note: survivor 103 (control): rtl/stx_lane_rx.sv:455: g_quad[0].u_quad.g_lane[0].u_lane.u_rx.cut stuck at 1 in 'last || cut', in the logic of g_quad[0].u_quad.g_lane[0].u_lane.u_rx.frame_end
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stx: 30 passed; not applicable: frozen, rebuilt, levels, faults

REL-E (``stx_eco``)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 50 s
            note: the design has 78019 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 107 s
            note: unread inputs that are listed: 9
    PASS  equiv        6 of 6 items passed, 375 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  frozen       9 of 9 items passed, 1411 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  crossings    7 of 7 items passed, 1438 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  antenna      1 of 1 items passed, 1557 s
    PASS  placement    3 of 3 items passed, 1564 s
    PASS  grid         7 of 7 items passed, 1581 s
    PASS  macros       7 of 7 items passed, 1841 s
    PASS  electrical   19 of 19 items passed, 2978 s
    PASS  parasitics   3 of 3 items passed, 2985 s
    PASS  corners      12 of 12 items passed, 2996 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        36 of 36 items passed, 2997 s
    PASS  lvs          10 of 10 items passed, 3239 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  bench        16 of 16 items passed, 3408 s
    PASS  power        4 of 4 items passed, 3860 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  clocks       10 of 10 items passed, 4065 s
    PASS  exceptions   3 of 3 items passed, 4065 s
    PASS  sdc          21 of 21 items passed, 4067 s
    PASS  constrained  19 of 19 items passed, 4069 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 60 more
    PASS  coverage     3 of 3 items passed, 4303 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  drc          3 of 3 items passed, 4358 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 4711 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 4839 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  gatesim      24 of 24 items passed, 4971 s
    PASS  ir           2 of 2 items passed, 5063 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  mutants      2 of 2 items passed, 5464 s
            note: survivor 0 (all): build/eco/source/rtl/stx_echo.sv:429: u_echo.refresh_pending is never reset
            note: survivor 13 (all): build/eco/source/rtl/stx_echo_bank.sv:40: u_echo.g_cluster[1].g_bank[0].u_bank.read_done is never reset
            note: survivor 28 (all): build/eco/source/rtl/stx_lane_rx.sv:375: g_quad[1].u_quad.g_lane[1].u_lane.u_rx.tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
            note: survivor 104 (control): build/eco/source/rtl/stx_lane_rx.sv:455: g_quad[0].u_quad.g_lane[0].u_lane.u_rx.cut stuck at 1 in 'last || cut', in the logic of g_quad[0].u_quad.g_lane[0].u_lane.u_rx.frame_end
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stx_eco: 31 passed; not applicable: rebuilt, levels, faults

Open
----

* The ECO revision's whole sign-off with the kit's extra DRC rules, which E5 was to give (above).
* signoff/pending: ``mutant_tag`` and ``eco_equiv_case``, the own checks that give no answer.
* The weaknesses that the run records ECO revision, Hand-off views of R3 and E4, and Clock gating throughout
  list.

