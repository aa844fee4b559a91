Closure of both revisions
=========================

R4 signs off the base revision and E7 the ECO revision, each with SIGNOFF PASS under the locked limits, the
die-area goal included, and with DRC over every rule set of the kit, the extra rules included.
R4 is the base revision's run in one ``make signoff`` at the release commit 1810760 (below); E7 is the ECO
revision's whole sign-off alone, on the build of a clean checkout of fe4e836, whose design files are 1810760's.
No single ``make signoff`` has given both verdicts: side by side, the two runs outgrew the machine's memory twice
(E5 below, E6 further down).

The release run
---------------

R4 and E5 are one ``make signoff`` on a clean checkout of commit 1810760, the release commit, with an empty build
folder: it built the gated base revision to GDS, ran its own checks and wrote its views, laid the ECO on the routed
base, proved it, ran the ECO's own checks and wrote its views, and then ran the two whole sign-off runs side by side
on 6 cores each, from 10:18 on.
Both configurations hold the locked limits, with the outline as a goal on the die area, and run every DRC rule set of
the kit, the extra rules included.
R4 ended in SIGNOFF PASS after 12,743 s, with DRC over the kit's main decks, well rules and all six parts of its
extra rules without a marker, the die-area goal and the record check among its 30 passed checks.
E5 has no verdict: the kernel ended its process at 11:52 for lack of memory, once the release runs had been started
beside it (Runs, Release 1.0); every check of it that had ended had passed, DRC had not.

The ECO revision alone (E7)
---------------------------

E7 is ``signoff run signoff/stx_eco.toml -j 6`` alone, on the build that ``make signoff`` had made from the clean
checkout of fe4e836 (R5 and E6, below), started at 15:46.
Beside it ran only one equivalence proof of 4 threads until 16:47 (Runs, ECO revision), and from 17:12 the test
command of ``make ci`` on another clean checkout, in a memory group held to 16 GB.
The own checks that ``make signoff-eco`` runs ahead of it had passed on the same build at 14:15.
E7 ended in SIGNOFF PASS at 18:56, after 11,413 s, with 31 checks passed, DRC over the kit's main decks, the well
rules and all six parts of its extra rules without a marker, the die-area goal, the frozen-layout check against
the routed base and the record check among them.
Its figures equal E5's and REL-E's on the same layout.

E7 (``stx_eco``), the report lines in the order they came::

    signoff 1.6d: stx_eco (block, ihp-sg13g2); logs in /var/cache/stx/r6build/signoff/stx_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 33 s
            note: the design has 78019 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 89 s
            note: unread inputs that are listed: 9
    PASS  bench        16 of 16 items passed, 202 s
    PASS  antenna      1 of 1 items passed, 370 s
    PASS  crossings    7 of 7 items passed, 372 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 480 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 568 s
    PASS  equiv        6 of 6 items passed, 580 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  parasitics   3 of 3 items passed, 624 s
    PASS  electrical   19 of 19 items passed, 625 s
    PASS  slack        36 of 36 items passed, 649 s
    PASS  corners      12 of 12 items passed, 650 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  frozen       9 of 9 items passed, 939 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  placement    3 of 3 items passed, 1071 s
    PASS  macros       7 of 7 items passed, 1249 s
    PASS  exceptions   3 of 3 items passed, 1395 s
    PASS  clocks       10 of 10 items passed, 1396 s
    PASS  sdc          21 of 21 items passed, 1398 s
    PASS  constrained  19 of 19 items passed, 1401 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 60 more
    PASS  power        4 of 4 items passed, 1428 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          6 of 6 items passed, 1682 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  ir           2 of 2 items passed, 2972 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  routing      6 of 6 items passed, 3073 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 3124 s
    PASS  lvs          10 of 10 items passed, 3406 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  mutants      2 of 2 items passed, 4200 s
            note: survivor 0 (all): ../../var/cache/stx/r6build/eco/source/rtl/stx_echo.sv:429: u_echo.refresh_pending is never reset
            note: survivor 13 (all): ../../var/cache/stx/r6build/eco/source/rtl/stx_echo_bank.sv:40: u_echo.g_cluster[1].g_bank[0].u_bank.read_done is never reset
            note: survivor 28 (all): ../../var/cache/stx/r6build/eco/source/rtl/stx_lane_rx.sv:375: g_quad[1].u_quad.g_lane[1].u_lane.u_rx.tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
            note: survivor 104 (control): ../../var/cache/stx/r6build/eco/source/rtl/stx_lane_rx.sv:455: g_quad[0].u_quad.g_lane[0].u_lane.u_rx.cut stuck at 1 in 'last || cut', in the logic of g_quad[0].u_quad.g_lane[0].u_lane.u_rx.frame_end
    PASS  drc          3 of 3 items passed, 11388 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lane_words_per_cycle=16 bench_echo_cycles_per_sample=4 bench_marker_latency_cycles=3 bench_marker_latency_spread_cycles=0 bench_ahb_transfer_cycles_max=13 synth_cells=81527 die_area_um2=4.6644e+06 core_area_um2=4.6069e+06 cell_area_um2=1.9417e+06 wire_length_um=7.3634e+06 power_mw=69.543 period_ns=7.5 setup_slack_ns=0.071279 hold_slack_ns=0.080634 timed_endpoints=89548 exceptions=26 excepted_endpoints=18104 max_delays_ns=77.5
    SIGNOFF PASS stx_eco: 31 passed; not applicable: rebuilt, levels, faults

Both revisions side by side again (R5, E6)
------------------------------------------

R5 (``stx``) and E6 (``stx_eco``) are one ``make signoff`` on a clean checkout of commit fe4e836, on a new machine of
the same kind (15 cores, 47 GB, no swap), with an empty build folder and nothing else running.
fe4e836 differs from 1810760 only in documents, run records and one row of signoff/pending.
The build took 13 minutes; its ``final.def`` files are R4's and E5's byte for byte (MD5 d7adc25e and 7f53b4c3, and
the SHA-256 that Runs, Release 1.0, gives).
The GDS files carry the time they were written, so their bytes differ from the release build's.
Every own check of both revisions passed, and every kept case failed as it must, as in R4 and E5 (below).
The two sign-off runs started side by side at 14:19, on 6 cores each.

At 14:48:51 the machine's memory was used up, and the kernel ended E6's sign-off process (11 GB resident).
The kernel's list at that moment, summed by program: the two sign-off processes 18.9 GB, eight DRC processes of the
kit's decks 18.4 GB, two tiles of the routing check 4.7 GB and two LVS extractions 4.7 GB, 46.7 GB in all.
E6 had then passed 19 checks (lock, design, size, structure, bench, placement, antenna, crossings, equiv, parasitics,
electrical, grid, slack, corners, coverage, frozen, exceptions, clocks, sdc, constrained and macros) and had no
verdict; its DRC processes went on without a run to read them.
R5 went on alone and passed every check up to and including mutants (4,442 s), with DRC still running.
Since R4 had signed off the same base layout with every rule set, R5 and E6's remaining DRC processes were stopped at
15:45 to give the machine to the ECO revision's run alone (E7, above); R5 therefore has no verdict either.

R5's report lines up to the stop::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  crossings    7 of 7 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  placement    3 of 3 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  grid         7 of 7 items passed, 482 s
    PASS  parasitics   3 of 3 items passed, 536 s
    PASS  electrical   19 of 19 items passed, 536 s
    PASS  antenna      1 of 1 items passed, 569 s
    PASS  macros       7 of 7 items passed, 593 s
    PASS  slack        36 of 36 items passed, 594 s
    PASS  corners      12 of 12 items passed, 594 s
    PASS  exceptions   3 of 3 items passed, 1316 s
    PASS  clocks       10 of 10 items passed, 1317 s
    PASS  sdc          21 of 21 items passed, 1319 s
    PASS  constrained  19 of 19 items passed, 1320 s
    PASS  rtl          6 of 6 items passed, 1517 s
    PASS  routing      6 of 6 items passed, 1656 s
    PASS  power        4 of 4 items passed, 1801 s
    PASS  lvs          10 of 10 items passed, 2374 s
    PASS  gatesim      22 of 22 items passed, 2439 s
    PASS  ir           2 of 2 items passed, 2502 s
    PASS  mutants      2 of 2 items passed, 4442 s

(notes left out; they are R4's.)
Side by side, the two runs had fitted in R3 and E4, and in R4 and E5 until the release runs started; with no swap
they did not fit here.
``make signoff`` and ``make release`` now run their two levels one after the other.

Earlier runs
------------

R3 and E4 were the same ``make signoff`` at commit 0246fba.
Every check that ended in them passed, R3's part 0 of the extra rules among them (0 markers in 11,323 s), but the
session ended before either run wrote its verdict, so they have none.
The commits between 0246fba and 1810760 add bench checks (three that kill survivors of the gated RTL), own checks
(the unit proofs in the equivalence script of tools/), two rows of signoff/pending, the release target, documents, and
runs/signoff.csv; none touches the RTL, the constraints, the flow or the sign-off configurations.
The layouts of R4 and E5 are those of R3 and E4 byte for byte (``final.def`` MD5 d7adc25e and 7f53b4c3).

runs/signoff.csv, against which the sign-off's record check compares a run's main figures within 2%, held R2's and
E2's figures from before clock gating (142 mW, setup +0.402 ns), which the gated design no longer gives.
Before R4 and E5, runs M1 (``stx``) and ME1 (``stx_eco``) wrote the gated design's figures into it: the sign-off
command with ``--only bench,size,placement,routing,slack,exceptions,power,record --record`` and then
``--only constrained,record --record``, on a clean checkout of 64959fd whose build is the same as 1810760's
(the same ``final.def`` files).
Commit 1810760 adds that file, as the command wrote it; R4 and the two release runs compared their figures against it,
and E5 ended before its record check.

Changes since R2 and E2
-----------------------

* Clock gating throughout (design review finding C1), the fix of the SRAM clock that it required, and the figures
  before and after: Runs, Clock gating throughout.
* The outline is taken from the flow's settings, no longer from the netlist (finding C2).
* The ECO revision's DRC runs the kit's extra rules (finding C3).
* The clock check counts the registers in front of output ports as well, and leaves the SRAMs out.
* The hand-off views include the shift mode's SDC.

Own checks in the run
---------------------

``make signoff`` runs these before the sign-off runs, and stops if one fails.
All passed, and each kept case failed as it must:

* base: the floorplan check; the clock check at both corners and its case; the clock-gate report on the routed
  netlist (433 gates, 415 of them group gates, 13,201 of 17,763 flops behind a group gate, 2,880 mux2, 0
  failures); the scan flush on the stitched and the routed netlist (32 chains, 2,280 cycles) and both kept cases (an
  open chain, the enable held low); the four-state reset check on the RTL and the netlist and its case; the proofs
  that three surviving mutants are equal to the RTL from reset (echo engine's refresh flag and read-done flag, lane's
  frame end), and the case that the echo engine's proof refutes; the views;
* ECO: the equivalence proof of the routed ECO netlist against the ECO revision's RTL (EQUIVALENT, with 8 SRAMs
  compared at their pins), the echo engine's proof against the ECO RTL (EQUIVALENT) and its case, the counter that
  leaves reset at 1 (NOT EQUIVALENT); the scan flush of the routed ECO netlist (32 chains); the reset check on the
  ECO revision's RTL; the views.

Sign-off
--------

R4 (``stx``), the report lines in the order they came::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 44 s
            note: the design has 78088 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 109 s
            note: unread inputs that are listed: 9
    PASS  bench        15 of 15 items passed, 224 s
    PASS  crossings    7 of 7 items passed, 416 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 496 s
    PASS  grid         7 of 7 items passed, 556 s
    PASS  coverage     3 of 3 items passed, 626 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  antenna      1 of 1 items passed, 631 s
    PASS  macros       7 of 7 items passed, 671 s
    PASS  equiv        6 of 6 items passed, 672 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  electrical   19 of 19 items passed, 702 s
    PASS  parasitics   3 of 3 items passed, 705 s
    PASS  corners      12 of 12 items passed, 744 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        36 of 36 items passed, 744 s
    PASS  exceptions   3 of 3 items passed, 1704 s
    PASS  clocks       10 of 10 items passed, 1706 s
    PASS  sdc          21 of 21 items passed, 1710 s
    PASS  constrained  19 of 19 items passed, 1713 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 60 more
    PASS  power        4 of 4 items passed, 1913 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          6 of 6 items passed, 2491 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  lvs          10 of 10 items passed, 2522 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  gatesim      22 of 22 items passed, 2975 s
    PASS  routing      6 of 6 items passed, 3186 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 3328 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  mutants      2 of 2 items passed, 4417 s
            note: survivor 0 (all): rtl/stx_echo.sv:419: u_echo.refresh_pending is never reset
            note: survivor 13 (all): rtl/stx_echo_bank.sv:40: u_echo.g_cluster[1].g_bank[0].u_bank.read_done is never reset
            note: survivor 29 (all): rtl/stx_lane_rx.sv:375: g_quad[1].u_quad.g_lane[1].u_lane.u_rx.tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
            note: survivor 103 (control): rtl/stx_lane_rx.sv:455: g_quad[0].u_quad.g_lane[0].u_lane.u_rx.cut stuck at 1 in 'last || cut', in the logic of g_quad[0].u_quad.g_lane[0].u_lane.u_rx.frame_end
    PASS  drc          3 of 3 items passed, 12743 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lane_words_per_cycle=16 bench_echo_cycles_per_sample=4 bench_marker_latency_cycles=3 bench_marker_latency_spread_cycles=0 bench_ahb_transfer_cycles_max=13 synth_cells=81504 die_area_um2=4.6644e+06 core_area_um2=4.6069e+06 cell_area_um2=1.9371e+06 wire_length_um=7.3328e+06 power_mw=69.402 period_ns=7.5 setup_slack_ns=0.22628 hold_slack_ns=0.085187 timed_endpoints=89500 exceptions=26 excepted_endpoints=18088 max_delays_ns=77.5
    SIGNOFF PASS stx: 30 passed; not applicable: frozen, rebuilt, levels, faults

E5 (``stx_eco``), up to the end of its process at 11:52 (no verdict)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 48 s
            note: the design has 78019 of the 188000 cells planned
    PASS  structure    7 of 7 items passed, 106 s
            note: unread inputs that are listed: 9
    PASS  bench        16 of 16 items passed, 269 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  placement    3 of 3 items passed, 407 s
    PASS  crossings    7 of 7 items passed, 469 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 470 s
    PASS  coverage     3 of 3 items passed, 482 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  equiv        6 of 6 items passed, 614 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  antenna      1 of 1 items passed, 650 s
    PASS  macros       7 of 7 items passed, 772 s
    PASS  parasitics   3 of 3 items passed, 862 s
    PASS  electrical   19 of 19 items passed, 864 s
    PASS  corners      12 of 12 items passed, 905 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        36 of 36 items passed, 910 s
    PASS  frozen       9 of 9 items passed, 1220 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  exceptions   3 of 3 items passed, 1815 s
    PASS  clocks       10 of 10 items passed, 1817 s
    PASS  sdc          21 of 21 items passed, 1820 s
    PASS  constrained  19 of 19 items passed, 1822 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 60 more
    PASS  power        4 of 4 items passed, 2181 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 2905 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 3094 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  lvs          10 of 10 items passed, 3102 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  gatesim      24 of 24 items passed, 3357 s
    PASS  ir           2 of 2 items passed, 3442 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 288 points of power.sources
    PASS  mutants      2 of 2 items passed, 4267 s
            note: survivor 0 (all): build/eco/source/rtl/stx_echo.sv:429: u_echo.refresh_pending is never reset
            note: survivor 13 (all): build/eco/source/rtl/stx_echo_bank.sv:40: u_echo.g_cluster[1].g_bank[0].u_bank.read_done is never reset
            note: survivor 28 (all): build/eco/source/rtl/stx_lane_rx.sv:375: g_quad[1].u_quad.g_lane[1].u_lane.u_rx.tag[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
            note: survivor 104 (control): build/eco/source/rtl/stx_lane_rx.sv:455: g_quad[0].u_quad.g_lane[0].u_lane.u_rx.cut stuck at 1 in 'last || cut', in the logic of g_quad[0].u_quad.g_lane[0].u_lane.u_rx.frame_end


Clock tree
----------

The project's clock check on R4's tree (``make clock-check``, on the tree before routing, with estimated wires), the
same figures as R3's:

========  ======  ========  ======  ======  =========================
Clock     Corner  Mean, ns  Skew    Ports   Worst port register, ns
========  ======  ========  ======  ======  =========================
core_clk  slow    2.280     0.206   617     +0.058 (limit 0.150)
core_clk  fast    1.086     0.140   617     +0.048
hclk      slow    0.686     0.007   84      +0.004 (limit 0.200)
hclk      fast    0.298     0.003   84      -0.002
========  ======  ========  ======  ======  =========================

The routed insertion delays that the chip balances against are in the integration notes (core_clk 2.103 ns slow and
0.924 ns fast at the port registers, with the flow's extraction).
The ECO adds eight sinks and no buffer to the tree: [frozen] clock_tree passes with its eight allowed changes.

The base revision's worst path
------------------------------

R4's worst setup path runs from ``u_echo.work_port[2]`` to ``u_echo.old_sample[15]`` at +0.226 ns (W1, in Runs, ECO
revision, reads it on the same layout from sign-off's extraction):

.. code-block:: text

   Cap (fF)   Slew     Delay     Time
     49.5    1.0277   0.9123   5.6083 ^ u_echo._08893_/Y (sg13g2_a221oi_1)
    223.2    1.4107   1.2836   6.8919 ^ rebuffer18496/X (sg13g2_buf_1)
     71.1    1.3975   1.7963   8.6881 v u_echo._08897_/Y (sg13g2_nand4_1)
                     -0.6352            library setup time

The word selects one of the eight banks' read data.
The two clusters of banks sit about 1,100 um apart, and ``_08897_`` combines the west cluster's terms at x = 917 um
with the east cluster's from the ``a221oi_1`` at x = 2,035 um, which also reads ``g_bank[2]`` at x = 2,473 um.
``rebuffer18496`` stands 195 um west of that gate and drives the remaining 993 um of wire to the ``nand4_1`` alone,
which then sees a 1.41 ns input slew and passes 1.40 ns to the flop, whose setup time grows to 0.64 ns.
Three X1 stages take 4.0 ns of the 7.5 ns period.

No repair stage of the flow had a reason to touch the net:

* ``repair_design`` acts on the library's limits and the maximum wire length, and the net lies inside all three:
  1.41 ns against a maximum transition of 2.507 ns, 223 fF against the 300 fF that ``buf_1`` may drive, and 993 um
  against the flow's 1,500 um.
* ``repair_timing`` works on the paths that miss ``setup_margin``, which is 0 ns, on the flow's own estimate.
  On global routes that estimate put 161 fF on the net, a 1.02 ns slew and +1.76 ns of slack on this path, so the
  path never came near the repair.
  The flow's final timing on its own extraction gave the layout +0.310 ns.

The fix that the next layout of this block will carry is a repair target of the flow's own, outside the sign-off
constraints: a maximum transition of 1.0 ns on every net for ``repair_design`` and ``repair_timing`` at placement,
after the tree and on global routes, and a setup margin of 0.1 ns.
X1 tried both on the base revision, in a work tree of commit 1b407d4 that is not kept (``set_max_transition 1.0
[current_design]`` after each of the three stages' ``read_sdc``, and ``setup_margin`` 0.1), from synthesis to the
routed layout, and timed it with ``signoff run --only slack``:

===================================  ============  ============
Figure                               R4            X1
===================================  ============  ============
Buffers from placement repair        4,441         4,981
Design area after routing (um2)      2,332,974     2,370,712
Worst setup slack, flow, global      +0.345 ns     +0.584 ns
Setup slack, sign-off                +0.226 ns     +0.419 ns
Hold slack, sign-off                 +0.085 ns     +0.067 ns
Setup slack, kit's library (W1)      +0.075 ns     +0.257 ns
Router DRC violations                0             0
===================================  ============  ============

In X1 two ``inv_2`` repeaters drive the long wire and the path to ``old_sample[15]`` keeps well over 1 ns, and the
worst path moves to the DPLL's error word (``g_dpll[0].u_dpll.count[0]`` to ``error[41]``).
X1 ran no other check, so its figures only show the direction.
The released layouts are not changed, and the setting goes into the derivative's level.

The kit's cell library
----------------------

Sign-off times the layouts with the platform's copy of the cell library, revision 0.1.3 of June 2025, while the flow,
its repairs and the hand-off views use the kit's, revision 0.1.4 of November 2025.
On sign-off's own extraction the kit's library reads the worst paths later (W1):

===========================  ==================  ==================
Slack (ns)                   Base                ECO
===========================  ==================  ==================
Setup, sign-off's library    +0.226              +0.071
Setup, kit's library         +0.075              -0.076
Hold, sign-off's library     +0.085              +0.081
Hold, kit's library          +0.055              +0.051
===========================  ==================  ==================

On the worst path the kit's library adds 34 ps to the launching clock, 97 ps to the data and takes 21 ps off the
capturing clock.
With it the ECO revision misses setup by 0.076 ns at the slow corner.
Both revisions are signed off against the library that the sign-off command reads, and this miss stands as an open
item of the release: a chip timing run with the kit's current library will see it.
