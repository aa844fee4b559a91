Runs
====

One row for each run that decided something.
Timing is at the slow corner (slow_1p08V_125C) with 5% derates and the specification's uncertainties; placement
figures are before the clock tree, with ideal clocks.
Area is standard cells and SRAMs.
The records that go with the rows, each a section of these run records named in the last column, explain cause and
fix.

=====  ==========================  =======================  =========  =========  =========  ========  =====  ========  ====================================
Run    What                        Stage reached            WNS ns     TNS ns     Hold ns    Overflow  DRC    Area mm2  Record
=====  ==========================  =======================  =========  =========  =========  ========  =====  ========  ====================================
S1     first full RTL, 3 channels  synthesis                -2.06 est  -1,974     not run    not run   -      2.640     Trial synthesis and the cell budget
P1     same RTL, 2 channels        detailed placement       -3.63      -816       not run    not run   -      2.541     First placements
S2     lane cut, a22oi barred      synthesis (467cad9)      -1.69 est  -924       not run    not run   -      2.017     Trial synthesis and the cell budget
S3     stamp base register         synthesis (0143218)      -1.73 est  -822       not run    not run   -      2.063     Trial synthesis and the cell budget
P2     S3 with repair at place     detailed placement       +0.407     0          not run    not run   -      2.063     First placements
G2     P2                          global route             -1.368     -142.4     not run    22,784    -      2.063     First placements
S4     frozen RTL (97e05bd)        synthesis (544cb30)      -1.61 est  n/a        not run    not run   -      2.064     Trial synthesis and the cell budget
R1     S4, flow of 544cb30         sign-off                 +0.402     0          +0.056     22        0      2.464     First routed layout
R2     R1 rebuilt at 37c634c       sign-off, PASS           +0.402     0          +0.056     22        0      2.464     Base revision from a clean checkout
E1     ECO on R2, at a5b11b1       sign-off, DRC stopped    +0.258     0          +0.057     -         0      2.470     ECO revision
E2     E1, DRC at release scope    sign-off, PASS           +0.258     0          +0.057     -         0      2.470     ECO revision
E3     E2 with extra DRC rules     sign-off, DRC stopped    not read   not read   not read   -         -      2.470     ECO revision
CG1    gating, lanes and echo      GDS (50f7822)            +0.514     0          +0.051     41        0      2.382     Clock gating throughout
CG2    gating, every unit          GDS (8d535fe)            -2.272     -571.2     +0.058     6         0      not kept  Clock gating throughout
CG3    CG2, SRAM clock ungated     GDS (f680a42)            +0.310     0          +0.067     72        0      2.333     Clock gating throughout
R3     CG3 from 0246fba            sign-off, no verdict     +0.226     0          +0.085     72        0      2.333     Closure of both revisions
E4     ECO on R3                   sign-off, no verdict     +0.071     0          +0.081     -         0      2.338     Closure of both revisions
M1     R3's layout from 64959fd    figures recorded         +0.226     0          +0.085     72        0      2.333     Closure of both revisions
ME1    E4's layout from 64959fd    figures recorded         +0.071     0          +0.081     -         0      2.338     Closure of both revisions
R4     release commit 1810760      sign-off, PASS           +0.226     0          +0.085     72        0      2.333     Closure of both revisions
E5     ECO on R4                   sign-off, process lost   +0.071     0          +0.081     -         0      2.338     Closure of both revisions
REL-B  R4's build                  release bars, PASS       +0.226     0          +0.085     72        0      2.333     Release 1.0
REL-E  E5's build                  release bars, PASS       +0.071     0          +0.081     -         0      2.338     Release 1.0
R5     fe4e836, make signoff       sign-off, stopped        +0.226     0          +0.085     72        0      2.333     Closure of both revisions
E6     ECO on R5                   sign-off, process lost   +0.071     0          +0.081     -         0      2.338     Closure of both revisions
E7     E6's build, alone           sign-off, PASS           +0.071     0          +0.081     -         0      2.338     Closure of both revisions
V1     R4's and E7's layouts       views read, PASS         -          -          -          -         -      -         Derated hand-off views
W1     R4's and E7's layouts       worst paths read         +0.226     0          +0.085     72        0      2.333     ECO revision
X1     R4 with a repair slew       slack check only         +0.419     0          +0.067     not read  0      2.371     Closure of both revisions
R6     release commit 630a190      sign-off, PASS           +0.226     0          +0.085     72        0      2.333     Release 1.0.1
E8     ECO on R6, same make        sign-off, PASS           +0.071     0          +0.081     -         0      2.338     Release 1.0.1
D1     stx_dpll3 at f998a0c        slack check only         +0.784     0          +0.083     56        0      2.483     Three-channel derivative
D2     D1, bench of 7d7f1d6        sign-off, FAIL (bench)   +0.784     0          +0.083     56        0      2.483     Three-channel derivative
B1     bench of 3c89609 on D1, R6  function checks, PASS    -          -          -          -         -      -         Three-channel derivative
D3     D1, bench of 3279fc4        sign-off, PASS           +0.784     0          +0.083     56        0      2.483     Three-channel derivative
B2     bench of 08d2f8c on D1, R6  function checks, PASS    -          -          -          -         -      -         Three-channel derivative
RL1    clean checkout of 667fd70   released layouts, EQUAL  -          -          -          -         -      -         Three-channel derivative
D4     clean checkout of 667fd70   sign-off, PASS           +0.784     0          +0.083     56        0      2.483     Three-channel derivative
K1     R6's layout, kit's library  slack check only         +0.075     0          +0.068     72        0      2.333     Release 1.2
K2     E8's layout, kit's library  slack check, FAIL        -0.075     -0.148     +0.063     -         0      2.338     Release 1.2
K3     D4's layout, kit's library  slack check only         +0.556     0          +0.056     56        0      2.483     Release 1.2
E9a    ECO re-laid, 7 resized      slack check only         +0.041     0          +0.063     -         0      2.338     Release 1.2
E9     ECO re-laid at 3a0b391      own checks, slack        +0.161     0          +0.063     -         0      2.338     Release 1.2
W2     K1's, K2's, E9's layouts    worst paths read         +0.160     0          +0.041     -         -      -         Release 1.2
T1     tag proof split by cone     proofs, PASS             -          -          -          -         -      -         Release 1.2
RL2    clean checkout of b0cd504   released layouts, EQUAL  -          -          -          -         -      -         Release 1.2
T2     clean checkout of b0cd504   tag proof, PASS          -          -          -          -         -      -         Release 1.2
E10    clean checkout of b0cd504   sign-off, PASS           +0.161     0          +0.063     -         0      2.338     Release 1.2
R7     clean checkout of b0cd504   sign-off, PASS           +0.075     0          +0.068     72        0      2.333     Release 1.2
G1     gains run, before, after    bench, FAIL then PASS    -          -          -          -         -      -         Release 1.3
L1     base with gains copies      slack check only         +0.180     0          +0.055     60        0      2.362     Release 1.3
L2     ECO on L1                   slack, frozen checks     +0.180     0          +0.055     -         0      2.368     Release 1.3
L3     derivative, gains copies    slack check only         +0.325     0          +0.057     36        0      2.475     Release 1.3
ML1    marker latency probe        three levels' RTL, PASS  -          -          -          -         -      -         Release 1.3
TR1    L1's layout, old bench      sign-off, record FAIL    +0.180     0          +0.055     60        0      2.362     Release 1.3
L4     L3 with clock pin buffers   slack check only         +0.386     0          +0.049     66        0      2.475     Release 1.3
PW1    release 1.2's base layout   power check only         -          -          -          -         -      -         Release 1.3
PW2    release 1.3's base layout   power check only         -          -          -          -         -      -         Release 1.3
R8     clean checkout of 2090b8c   sign-off, PASS           +0.180     0          +0.055     60        0      2.362     Release 1.3
E11    clean checkout of 743764d   sign-off, PASS           +0.180     0          +0.055     -         0      2.368     Release 1.3
D6     clean checkout of 010afdc   sign-off, PASS           +0.386     0          +0.049     66        0      2.475     Release 1.3
CK1    released layouts, 3e109e5   own checks, PASS         -          -          -          -         -      -         Release 1.3
F1     E11's layout                slack, power, drop       +0.180     0          +0.055     -         -      2.368     Release 1.3
LP3    R8's and D6's layouts       power, dpll run          -          -          -          -         -      -         Release 1.3
RL3    clean checkout of 3e109e5   released layouts, EQUAL  -          -          -          -         -      -         Release 1.3
LC1    clean clone of ed04d00      landing check, PASS      -          -          -          -         -      -         Release 1.3
R9     clean clone of 8a1689f      sign-off, PASS           +0.180     0          +0.055     not read  0      2.362     Release 1.3
E12    ECO on R9, same make        sign-off, PASS           +0.180     0          +0.055     -         0      2.368     Release 1.3
BF1    3a2f172's bench, 2 faults   bench, both pass         -          -          -          -         -      -         Two faults that passed the bench
BF2    2e37bd6, test-bench-faults  bench, PASS then FAIL    -          -          -          -         -      -         Two faults that passed the bench
RL4    working folder, 3a2f172     released layouts, EQUAL  -          -          -          -         -      -         Two faults that passed the bench
B3     new bench, stx, RL4         function checks, PASS    -          -          -          -         -      -         Two faults that passed the bench
B4     new bench, stx_dpll3, RL4   function checks, PASS    -          -          -          -         -      -         Two faults that passed the bench
B5     new bench, stx_eco, RL4     function checks, PASS    -          -          -          -         -      -         Two faults that passed the bench
LC2    clean clone of b1fec15      landing check, PASS      -          -          -          -         -      -         Two faults that passed the bench
R10    clean clone of b6eb967      sign-off, PASS           +0.180     0          +0.055     not read  0      2.362     Two faults that passed the bench
E13    ECO on R10, same make       sign-off, PASS           +0.180     0          +0.055     -         0      2.368     Two faults that passed the bench
=====  ==========================  =======================  =========  =========  =========  ========  =====  ========  ====================================

"est" marks the synthesis tool's own timing, with ideal clocks and wires estimated by fan-out; the totals of those
rows are that tool's too.

The timing of R1, R2, E1 and E2 is the sign-off command's: setup at the slow corner with maximum RC, hold at the
fast corner with minimum RC, in both modes.
The overflow of R1 and R2 is the flow's last global route, and their DRC count is the router's checker.
RTL freeze is at commit 97e05bd, the RTL of S4, R1 and R2.
The ECO rows' overflow is not measured, since the ECO routes only the nets it touches incrementally; their DRC count
is the router's checker after the ECO's detailed route.
R3 and E4 are one ``make signoff`` (Runs, Closure of both revisions); their timing is the sign-off command's, and
their layouts are
byte for byte CG3's and the ECO laid on it in the same flow.
The session ended before either gave its verdict.
M1 and ME1 are sign-off runs with ``--only`` and ``--record`` on the same layouts, which wrote the gated design's
figures into runs/signoff.csv (Runs, Closure of both revisions).
R4 and E5 are one ``make signoff`` at the release commit 1810760, again on the same layouts; E5's process was ended
by the kernel for lack of memory once the release runs had started beside it (Runs, Release 1.0).
REL-B and REL-E are ``make release`` on the build of R4 and E5: every check, at the release bars, which leave out
the kit's extra DRC rules at this size.
R5 and E6 are one ``make signoff`` at fe4e836 on a new machine, again on the same layouts: the kernel ended E6's
process for lack of memory beside R5, and R5 was stopped in its DRC after every other check had passed, to give the
machine to E7, the ECO revision's whole sign-off alone on the same build (Runs, Closure of both revisions).
The slack of R5 and E7 is read from their slack check's reports and equals R4's and E5's; E6's reports were written
over by E7 in the same folder, and E6's row gives E7's figures on the same layout.
V1 reads the derated Liberty views of both revisions against the flat timing of their layouts at every corner, and
W1 reads the worst paths of both on sign-off's extraction, the ECO revision's setup at +0.071 ns; both were made on a
build of af34c82, whose layouts are R4's and E7's byte for byte.
X1 is the base revision laid out with the flow's own slew and setup targets that the next layout will carry, timed
by the sign-off command's slack check alone; it is not kept.
R6 and E8 are one ``make signoff`` at the commit of release 1.0.1, 630a190, from a clean checkout: the two whole
sign-off runs one after the other, on the layouts of release 1.0, byte for byte, in 2 h 46 min (Runs, Release 1.0.1).
D1 is the first layout of the three-channel derivative, with the repair targets of X1 as its level's settings, timed
by the sign-off command's slack and electrical checks alone; its overflow is its last global route's.
D2 is the derivative's whole sign-off on D1 with the released bench, whose layout checks all passed, DRC with every
rule set included, and whose bench checks failed on the two-channel bench.
B1 is the bench of three channels in the sign-off's design, bench, coverage, mutant and gate-level checks on the
derivative, and its bench, coverage, power and record checks on the released base layout.
D3 is the derivative's whole sign-off on D1 with the bench of three channels, ``make signoff LEVELS=stx_dpll3`` with
``--record``, which wrote its figures into runs/signoff.csv.
B2 is the bench with the checks for the second mutant draw's survivors, in the derivative's bench, coverage and mutant
checks (both draws) and in the base level's design, bench, coverage, mutant, power and record checks on R6's layout.
RL1 and D4 are release 1.1's run from a clean checkout of its commit 667fd70: ``make check-released-layouts``, which
found both released layouts equal to release 1.0's, and ``make signoff LEVELS=stx_dpll3``, whose layout is D1's byte
for byte and whose record check compared its figures with D3's (Runs, Three-channel derivative, Release 1.1).
K1 to K3 are the sign-off command's slack and electrical checks at aa5a289, whose corners read the kit's cell
library, on the released layouts rebuilt byte for byte (K2's TNS sums W2's three failing endpoints); W2 reads the worst paths of the released and the re-laid ECO
and of the base on those runs' extraction (Runs, Release 1.2).
E9a and E9 are the re-laid ECO before and after its repair target was raised; E9's figures are its own checks and
the sign-off's slack, electrical, placement and frozen checks at 3a0b391.
T1 is the tag mutant's proof at two and three channels after its split into tasks by cone, and RL2 and T2 the first
parts of release 1.2's run from a clean checkout of its commit b0cd504: the layouts of the three levels against
release 1.2's digests, and the tag proof at three channels; E10 is the re-laid ECO revision's whole sign-off in the
same run, with ``--record``, and R7 the base revision's, whose layout is release 1.0's; runs/signoff.csv holds their
figures.
G1 is the bench's design and bench checks at two and three channels on the RTL before and after the gains copies of
46ea86f; L1 to L3 are the sign-off command's slack and electrical checks (L2 with its frozen and placement checks) on
the three levels laid out again, whose layouts are aeded91's byte for byte; ML1 is ``make marker-latency`` on the
three levels' RTL; TR1 is a whole sign-off of L1's layout with the bench before the gains run, not a run of record
(Runs, Release 1.3).
L4 is the derivative laid out again with a buffer at each clock pin, timed by the sign-off's slack and electrical
checks, and PW1 and PW2 the sign-off's power check alone on release 1.2's and release 1.3's base layouts.
R8, E11 and D6 are release 1.3's whole sign-offs, each ``make signoff LEVELS=`` its level with ``--record`` from a
clean checkout of the commit where that level last changed, one after the other.
CK1, F1 and LP3 read the released layouts again in the working folder at 3e109e5: the project's own checks, the
ECO's slack, power and drop, and the power of the dpll run with every channel locked.
RL3 is ``make check-released-layouts`` from a clean checkout, which rebuilt the three layouts and found them equal
to tests/release_1_3.digests (Runs, Release 1.3).
LC1 is ``.ci/run`` with an empty HOME from a clean clone of ed04d00 on the machine that replaced D6's, with the
base's and the derivative's synthesis, floorplan check and clock-gate report (Runs, Release 1.3).
R9 and E12 are ``make signoff LEVELS="stx stx_eco"`` from a clean clone of 8a1689f on that machine, without
``--record``, so that their record checks compared their figures with R8's and E11's, and both passed (Runs,
Release 1.3, Release run).
BF1 is the bench's twelve runs in the simulator on each of two one-line faults of the RTL at 3a2f172, all of which
passed; BF2 is ``make test-bench-faults`` with the bench of 912ec57, whose run ``+test=ports`` passes on the RTL and
fails on both faults; RL4 is ``make check-released-layouts`` in the working folder, and B3 to B5 the sign-off
command's design, bench, gate-level, coverage and mutant checks with that bench on RL4's netlists; LC2 is
``.ci/run`` with an empty HOME from a clean clone of b1fec15; R10 and E13 are ``make signoff LEVELS="stx stx_eco"``
with that bench from a clean clone of b6eb967, without ``--record`` (Runs, Two faults that passed the bench).
runs/signoff.csv holds the figures that the sign-off command wrote with ``--record``, R8's for stx, E11's for
stx_eco and D6's for stx_dpll3; it is generated, and is renewed by ``make signoff SIGNOFF_FLAGS=--record``.
