Release 1.0.1
=============

Release 1.0.1 is commit 630a190.
It keeps both layouts of release 1.0 and adds the derated Liberty views with their reading against the flat timing
(Runs, Derated hand-off views), the worst paths of both revisions with their cause (Runs, ECO revision, Worst setup
paths against the base; Runs, Closure of both revisions, The base revision's worst path), the layout digests, and
documents brought up to date.

At that commit, on a clean checkout with an empty build folder (``build`` a link to an empty folder), ``make signoff``
ran from 00:56:43: both revisions to GDS, the project's own checks and the views of both, the digests, and then the
two whole sign-off runs one after the other, R6 (``stx``) and E8 (``stx_eco``), with 6 cores each.
The session's other work ran beside it within 15 GB (Memory, below).

Runs
----

======  ==========  ===========================================  ==========================  ===============
Part    Level       Command                                      Verdict                     Length
======  ==========  ===========================================  ==========================  ===============
build   both        make's own steps before the sign-off         every own check passed      9 min 21 s
R6      stx         ``signoff run signoff/stx.toml -j 6``        SIGNOFF PASS (30 passed)    1 h 20 min 18 s
E8      stx_eco     ``signoff run signoff/stx_eco.toml -j 6``    SIGNOFF PASS (31 passed)    1 h 16 min 36 s
======  ==========  ===========================================  ==========================  ===============

``make signoff`` ended at 03:43:09, 2 h 46 min 26 s after it started, with exit status 0 and both verdicts.
The build's layouts are those of release 1.0 byte for byte:

::

    d7adc25e9c8f4e426b35896740b1113a  build/stx/final.def
    7f53b4c322ab9a1ecf154663ffa8ae78  build/eco/final.def
    b5d19e312632475dbdbce1624326666907ea51824e09bd85368b884b8d3ab874  build/stx/final.gds
    38e0deece1481b13c819647ac8e6762e357a56bb628892e573afb2cbd3ca2fd6  build/eco/final.gds

The GDS digests are SHA-256 with the stream's write times set to zero (``make digests``).

R6, the base revision
---------------------

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  slack        36 of 36 items passed, 345 s
    PASS  power        4 of 4 items passed, 735 s
    PASS  lvs          10 of 10 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 2637 s
    PASS  drc          3 of 3 items passed, 4817 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=81504 ... power_mw=69.402 period_ns=7.5 setup_slack_ns=0.22628 hold_slack_ns=0.085187
    SIGNOFF PASS stx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran the kit's 862 KLayout rules, the extra rules included, with no marker.
The figures are R4's: setup +0.226 ns, hold +0.085 ns, 69.40 mW.

E8, the ECO revision
--------------------

::

    PASS  bench        16 of 16 items passed, 296 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  frozen       9 of 9 items passed, 397 s
    PASS  lvs          10 of 10 items passed, 1070 s
    PASS  power        4 of 4 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 4584 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=81527 ... power_mw=69.543 period_ns=7.5 setup_slack_ns=0.071279 hold_slack_ns=0.080634
    SIGNOFF PASS stx_eco: 31 passed; not applicable: rebuilt, levels, faults

Its DRC ran every rule set of the kit as well, and its figures are E7's: setup +0.071 ns, hold +0.081 ns, 69.54 mW,
and the clock tree frozen against the base revision's.
With R6 this is the first single ``make signoff`` that gives both verdicts.

Memory
------

A monitor summed the resident memory of ``make signoff``'s processes every 30 seconds from 01:52, 46 minutes into R6,
and the machine's memory in use from the start.

==============================================  ======
Reading                                         GB
==============================================  ======
R6 from 01:52, peak                             25.0
R6 in its last half hour (DRC)                  16.8
E8, peak (02:40, its checks side by side)       31.5
E8 in its last half hour (DRC)                  18.1
Machine, peak, all work included                31.9
Work beside the run, peak (from 01:52)          7.1
==============================================  ======

Beside the run, the session kept to single tools and short runs within 15 GB: the tag mutant's proofs (six solver
processes), the derivative's synthesis and layout stage by stage with 8 threads, its checks and a sign-off slack check,
and short bench runs of 4 threads.
They shared the 15 cores, so the part lengths above are longer than on an idle machine.

What changed from 1.0.1's predecessor
-------------------------------------

* signoff/pending loses ``signoff_one_run``, since this run gave both verdicts in one piece.
* The README's estimate of 7.5 hours for ``make signoff`` is replaced by this run's length.
