.. ----------------------------------------------------------------------------
.. runs.rst    Table of the block's implementation runs
.. ----------------------------------------------------------------------------

========================
Rosella-INP runs
========================

Each row is one run of the flow from a clean synthesis, on the commit given.
Timing is the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty, from placement parasitics where the stage is before routing.
Area is the standard-cell area of the synthesized netlist and the
utilization is the plan's (cells and macros over the core less the
keep-out).

.. table:: Runs

   ========= ======== ============= ========= ============ ====== ========== ===== ============= ==============
   Run       Commit   Stage reached WNS (ns)  TNS (ns)     Hold   Overflow   DRC   Cell area     Record
   ========= ======== ============= ========= ============ ====== ========== ===== ============= ==============
   trial-1   139d826  global route  -14.216   -17,164.9    n/r    0          n/r   1.71 mm2, 52% trial-1.rst
   trial-2   3d09220  global route  -13.025   -21,920.9    n/r    0          n/r   1.72 mm2, 52% trial-2-3.rst
   trial-3   5853bb0  global route  -3.658    -4,557.8     n/r    0          n/r   1.72 mm2, 52% trial-2-3.rst
   trial-4   e7a1399  placement     -2.107    -7.847       n/r    n/r        n/r   1.75 mm2, 52% trial-4-5.rst
   trial-5   a07e151  placement     -0.077    -1.017       n/r    n/r        n/r   1.75 mm2, 52% trial-4-5.rst
   trial-6   09b525d  clock tree    -0.487    -45.0        +0.077 0          n/r   1.75 mm2, 52% trial-4-5.rst
   trial-7   2c9cf5b  clock tree    -0.050    -0.17        +0.11  n/r        n/r   1.75 mm2, 52% trial-7.rst
   trial-6r  2c9cf5b  sign-off      -9.172    -1,963       -0.055 0          0     1.75 mm2, 52% signoff-1.rst
   trial-8   2c9cf5b  clock tree    -0.039    -0.156       +0.076 n/r        n/r   1.75 mm2, 52% trial-7.rst
   trial-9   392c92c  clock tree    -0.597    -1.759       +0.080 n/r        n/r   1.75 mm2, 52% signoff-1.rst
   trial-10  78dcdd5  clock tree    -0.617    -1.668       +0.080 n/r        n/r   1.75 mm2, 52% trial-11.rst
   trial-11  39288d7  sign-off      -3.345    -524.7       met    0          0     1.75 mm2, 52% signoff-3.rst
   eco-r2    2b62836  sign-off      -1.139    -58.81       met    0          0     1.75 mm2, 52% eco-round2.rst
   trial-12  42a4e3d  route         -2.084    -336.4       +0.051 0          n/r   1.75 mm2, 52% trial-12.rst
   trial-13  52fc9c1  sign-off      +0.059    0            +0.031 0          0     1.75 mm2, 52% trial-13.rst
   trial-14  8b339b0  sign-off      +0.086    0            +0.032 0          0     1.75 mm2, 52% trial-14.rst
   trial-15  0feb81c  sign-off      +0.065    0            +0.031 0          0     1.75 mm2, 52% trial-15.rst
   trial-16  d95ed26  global route  -1.021    -40.9        +0.050 0          n/r   1.75 mm2, 52% ir-1.rst
   read-1    1b0b260  global route  -0.704    -26.9        +0.050 0          n/r   1.75 mm2, 52% read-1.rst
   trial-17  1909dd9  sign-off      +0.004    0            +0.026 0          591   1.75 mm2, 52% trial-17.rst
   trial-18  d4f0b50  global route  -0.657    -30.5        +0.050 0          0     1.75 mm2, 52% trial-17.rst
   trial-19  9c6a061  sign-off      +0.123    0            +0.033 0          0     1.75 mm2, 52% trial-19.rst
   hold-1    9c6a061  global route  -0.736    n/r          +0.050 n/r        n/r   1.75 mm2, 52% hold-1.rst
   det-1     9c6a061  ECO round 1   +0.007    0            -0.000 0          0     1.75 mm2, 52% det-1.rst
   trial-20  eb603da  placement     n/r       n/r          n/r    n/r        n/r   1.75 mm2, 52% trial-21.rst
   trial-21  9e87a1d  sign-off      +0.062    0            +0.031 0          0     1.75 mm2, 52% trial-21.rst
   trial-22  1971206  final         +0.062    0            +0.031 0          n/r   1.75 mm2, 52% trial-22.rst
   setup-1a  1971206  ECO round 3   +0.236    0            +0.050 0          n/r   1.75 mm2, 52% setup-1.rst
   setup-1b  1971206  ECO round 3   +0.116    0            +0.030 0          n/r   1.75 mm2, 52% setup-1.rst
   rel-1.1   67d3db2  sign-off      +0.199    0            +0.035 0          0     1.75 mm2, 52% release-1.1.rst
   cap-1     c88f3f3  ECO round 4   +0.181    0            +0.026 0          n/r   1.75 mm2, 52% release-1.1.rst
   cap-2     c88f3f3  ECO round 4   +0.185    0            +0.035 0          n/r   1.75 mm2, 52% release-1.1.rst
   ecorep-1  c88f3f3  ECO round 3   +0.199    0            +0.035 0          0     1.75 mm2, 52% release-1.1.rst
   scan-en-1 6e15d1b  clock tree    +0.010    0            +0.080 n/r        n/r   1.75 mm2, 52% scan-en-1.rst
   clock-1   5ae87eb  clock tree    +0.051    0            +0.080 0          n/r   1.75 mm2, 52% clock-1.rst
   trial-23  5ae87eb  route         +0.002    0            +0.051 0          0     1.75 mm2, 52% trial-23.rst
   clock-10h a697d02  clock tree    +0.041    0            +0.080 n/r        n/r   1.75 mm2, 52% clock-1.rst
   trial-24  0aa9764  route         -0.005    -0.005       +0.050 0          0     1.75 mm2, 52% trial-24.rst
   trial-25  07b68e8  route         -0.005    -0.005       +0.050 0          0     1.75 mm2, 52% trial-25.rst
   mend-1    7ca215d  clock tree    +0.012    0            +0.080 n/r        n/r   1.81 mm2, 53% mend-1.rst
   trial-26  7830257  sign-off      +0.096    0            +0.047 0          0     1.81 mm2, 53% trial-26.rst
   rel-1.2   f3f5006  sign-off      +0.096    0            +0.047 0          0     1.81 mm2, 53% release-1.2.rst
   mend-2    4d4536f  bench         n/r       n/r          n/r    n/r        n/r   n/r           mend-2.rst
   trial-27  0f40442  route         +0.006    0            -0.012 0          0     1.97 mm2, 55% trial-27.rst
   mend-3    eb38549  bench         n/r       n/r          n/r    n/r        n/r   n/r           mend-3.rst
   trial-28  46d7335  route         0.000     0            +0.050 0          0     2.05 mm2, 56% trial-28.rst
   trial-29  4503746  ECO round 3   -0.684    n/r          +0.050 0          0     1.98 mm2, 55% trial-29.rst
   mend-4    b00b8d8  bench         n/r       n/r          n/r    n/r        n/r   n/r           mend-4.rst
   trial-31  5dd1832  ECO round 1   +0.121    0            +0.050 0          0     2.05 mm2, 56% trial-31.rst
   trial-32  5261d53  route         +0.005    0            +0.050 0          0     2.06 mm2, 56% trial-31.rst
   trial-33  c41f3a8  sign-off      -0.007    -0.007       +0.032 0          0     2.06 mm2, 56% trial-33.rst
   setup-2   7f2946c  ECO round 3   +0.103    0            n/r    n/r        0     2.06 mm2, 56% setup-2.rst
   clock-2   7f2946c  route         +0.003    0            +0.050 0          n/r   2.06 mm2, 56% clock-2.rst
   trial-34  0963165  own checks    -0.009    -0.009       n/r    0          0     2.06 mm2, 56% trial-34.rst
   setup-3   dd0c078  ECO round 1   -0.00     n/r          n/r    n/r        0     2.06 mm2, 56% setup-3.rst
   ========= ======== ============= ========= ============ ====== ========== ===== ============= ==============

"n/r" marks a figure that the stage does not report yet (hold is judged
after the clock tree, DRC after detailed routing). Timing of the rows that
stop at placement is after legalization, and trial-6's is after the
clock tree with propagated clocks (its overflow is the trial route's); trial-4 and trial-5 stopped their
trial global route (see the record). trial-7 is a clock-tree round on
trial-6's placement at four threads, and trial-8 the full flow with its
changes at eight, whose route was stopped at 53 markers. trial-6r is
trial-6 routed and judged by sign-off (extracted parasitics, worst of all
modes and corners; DRC is the router's marker count).
trial-10 reused trial-9's netlist and stopped when its route crashed.
trial-11 ran from a clean synthesis; its stage inputs are those of commit
39288d7, and its row gives sign-off's figures on the ECO database (slow
corner, func; DRC is the router's marker count). Its route stage read
-1.204 ns on global-route parasitics (trial-11.rst). eco-r2 is a second ECO
round run by hand on trial-11's ECO database and judged by sign-off's
slack and electrical checks only. trial-12 was stopped in detailed route,
and its row gives the global route before repair. trial-13 is the release
run, ``make signoff`` from an empty build folder at twelve threads, with
timing-driven placement; its row gives sign-off's worst setup and hold of
all modes and corners on the database of the third ECO round, as its
sign-off (signoff-4) recorded them in ``runs/signoff.csv``. trial-14
ran commit 8b339b0's ECO on trial-13's routed database and was judged by
sign-off without recording. trial-15 is the second release run, ``make
signoff`` from an empty build folder at commit 0feb81c (SIGNOFF PASS,
recorded in ``runs/signoff.csv``); its row gives sign-off's worst setup
and hold of all modes and corners. trial-16 took
the rail end straps of commit d95ed26 through the route stage's global
route and repair at four threads and was stopped before detailed routing;
its row gives the global route before repair (+0.003 ns after repair).
read-1 took the read register regions of commit 1b0b260 the same way
(+0.007 ns after repair). trial-17 is the third release run, ``make signoff`` from an
empty build folder at commit 1909dd9 with the rail end straps and the read
registers; its row gives sign-off's worst setup and hold of all modes and
corners, and its DRC figure is the sign-off decks' marker count (591, all
under one rail end strap; the router's count was 0). Its verdict was
SIGNOFF FAIL on DRC alone, and its figures were not carried into
``runs/signoff.csv``. trial-18 took the changes made after it (commit
d4f0b50) through the route stage's global route and repair at four
threads; its row gives the global route before repair (+0.007 ns after
repair), and its DRC figure the router's markers of a second run of the
same commit through detailed routing, stopped before the ECO.
trial-19 is the fourth release run, ``make signoff`` from an empty build
folder at commit 9c6a061 (the changes of d4f0b50), with SIGNOFF PASS and
every own check passing; its row gives sign-off's worst setup and hold of
all modes and corners and the decks' DRC count, and its figures are
recorded in ``runs/signoff.csv``. It is release 1.0.
hold-1 repeated the route stage's global route and repair of trial-17 and
trial-19 from their tree databases in scratch sessions, with clock nets on
Metal4 and Metal5; its row gives trial-19's global route before repair
with that change (-0.736 ns, hold cells 208, +0.012 ns after repair).
det-1 ran trial-19's first ECO round four times at four threads from its
routed database; its row gives the extracted slack that round 2 starts
from. trial-20 (commit eb603da) stopped in detailed placement on a read
region too narrow for its flip-flop. trial-21 is ``make signoff
SIGNOFF_ARGS=--record THREADS=12`` from an empty build folder at commit
59e8c32, which stopped at the ECO check, resumed at commit 9e87a1d on the
same folder (SIGNOFF PASS, recorded in ``runs/signoff.csv`` at a75df1f);
its row gives sign-off's worst setup and hold of all modes and corners and
the decks' DRC count. It is not a release.
trial-22 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an
empty build folder at commit 1971206; its databases equal trial-21's byte
for byte and its own checks passed, but its sign-off was killed by the
kernel's out-of-memory killer, so its row gives the last ECO round's own
extraction (as sign-off reads it) and no DRC. It is not a release.
setup-1a and setup-1b are attempts of run setup-1 from trial-21's
databases, read on the last ECO round's own extraction: setup-1a the three
ECO rounds with margins of 0.2 ns (setup) and 0.05 ns (hold), setup-1b
the tree stage with the spread changed (clock gates exempt, least added
wire) and the route and ECO stages after it.
rel-1.1 is release 1.1: ``make signoff SIGNOFF_ARGS=--record THREADS=12``
from an empty build folder at commit 67d3db2, which carries both setup-1
attempts into the flow, with SIGNOFF PASS and every own check passing,
then ``signoff run --release`` at commit c88f3f3 with SIGNOFF PASS (3 hours
25 minutes and 22 minutes, ``runs/release-1.1.rst``).
cap-1 and cap-2 are attempts at release 1.1's capture-mode setup loss, a
fourth ECO round on copies of its last database that sized the ``scan_en``
buffer tree (cap-1: every buffer, capture +16.917 ns) or its paths to the
clock gates (cap-2: 183 buffers, capture +15.823 ns), read on the round's
own extraction.
ecorep-1 ran release 1.1's three ECO rounds again from its routed database
at four threads; each round's database equals release 1.1's at twelve
byte for byte, so its row repeats release 1.1's figures.
scan-en-1 took release 1.1's global placement through the placement and
clock tree stages at four threads, with the scan enable tree built by the
placement stage on top of commit 6e15d1b; its row gives the clock tree
stage's figures.
clock-1 is eight tree-stage attempts of the clock plan, attempts 1 to 7 on
release 1.1's placement and attempt 8 on trial-23's; its row gives attempt
8 on placement parasitics, and attempt 4's global route overflowed on no
layer. trial-23 is the first full run of the clock plan at twelve threads
from an empty build folder; its row gives the route stage (repair after
global route, 0 router markers). Its routed clock check missed the plan's
insertion and skew targets (3.100 and 0.785 ns), and the run was stopped
in its first ECO round.
clock-10h is attempt 10h of run clock-1 (section 6), the tree stage alone
at three threads on trial-23's placement with the calibrated clock wire
estimate, sg13g2_buf_16 branches, the builder's delay chains taken out
and feeders for late gated branches; its row gives that stage on
placement parasitics (register mean 2.454 ns, spread 0.409 ns, 372 delay
cells, 1,158 hold cells).
trial-24 is ``make signoff SIGNOFF_ARGS=--record THREADS=12
CLOCK_PLAN=1`` from an empty build folder at commit 0aa9764, started as
the release 1.2 run with attempt 10h's tree; its row gives the route
stage (repair after global route, 0 router markers). Its routed clock
check before the ECO rounds met the insertion and skew targets (2.402 and
0.429 ns); the record says how far the run went.
trial-25 is the second release 1.2 run, ``make signoff
SIGNOFF_ARGS=--record THREADS=12 CLOCK_PLAN=1`` from an empty build
folder at commit 07b68e8; it repeated trial-24's figures through route
and was stopped as its first ECO round began, since it could not end
in the time left (its route took 202 minutes with other work beside it).
mend-1 is the RTL change after freeze that four failing tests of the
bench called for (the axi run's settings section, the drain run's restart,
the monitor run's tiny codewords and the capacity run at 200.58 MB/s on
the frozen RTL): a line enabled again with other settings, a codeword of
an old session handed out in the start cycle, a line's codewords leaving
out of order with two lanes and codewords under 8 bytes, and the lanes
under 205 MB/s. On the mended RTL every run passes and the capacity run
reads 205.34 MB/s. Its global placement at two threads passed the layout
check and sign-off's early run, and its row gives the clock plan's tree
stage on the mended RTL at twelve threads.
trial-26 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an
empty build folder at commit 7830257: the mended RTL laid out with main's
default flow (release 1.1's). Its row gives sign-off's figures; sign-off
passed (29 checks), but ``make power`` failed on the configured added
bank power (3.96 mW against 3.937 mW derived from the mended RTL's virus
run), so ``make signoff`` exited 1 and it is no release.
rel-1.2 is release 1.2, the same command at commit f3f5006 (the added
bank power set to 3.94 mW) with nothing beside it; every database from
synthesis to the final one equals trial-26's byte for byte.
mend-2 is the RTL change after freeze that the capacity run's five new
phases called for (neighbouring columns a multiple of ten words apart, and
lines of different N): on the RTL of release 1.2 they read 144.58 to
204.13 MB/s, and on the merged RTL every window reads 205.95 MB/s or more.
No layout run belongs to it.
trial-27 is ``make route THREADS=8`` from an empty build folder at commit
0f40442, the lane and bank mends without the hand-out mend, on release
1.2's flow; it routes clean with setup +0.006 ns and hold -0.012 ns before
the ECO rounds, which were not run.
mend-3 is the RTL change that the capacity run's three phases of short
codewords behind long ones called for (R under 16): on commit 4503746 they
read 177.69 to 202.10 MB/s, and with the finished sets kept in the lane
buffer every window reads 205.77 MB/s or more. No layout run belongs to it.
trial-28 is ``make route THREADS=6`` at commit 46d7335, main's whole RTL;
its first global route overflowed by one track in two tiles beside lane
0's buffer, and with the Metal4 and Metal5 adjustments at 0.10 it routes
clean with setup met and hold +0.050 ns before the ECO rounds.
trial-29 is ``make signoff THREADS=8`` at commit 4503746, stopped after
its third ECO round: the early-leaf step added over 10,000 delay cells a
round, the latest register reached 6.58 ns and every macro left its clock
window.
mend-4 is the RTL change that the capacity run's phase of four lines of
2R + 20 bytes beside N = 255 called for: on commit c9f9e71 it read 197.02
MB/s, and with an input reach of max(N, 128) bytes every window reads
205.89 MB/s or more; trial-33 lays it out.
trial-33 is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` from an
empty build folder at commit c41f3a8, main's RTL and flow: sign-off
fails on one setup endpoint at -0.0067 ns, and the own clock check on the mean register insertion,
4.186 ns against 4.0 ns; every other own check and every other sign-off
check, DRC and LVS among them, passes.
setup-2 is trial-33's last ECO round run again on its round-2 database
with setup repaired by sizing alone; its row gives the round's own
extraction. clock-2 is the tree builder's options on trial-33's placement;
its row gives the tree buffered every 300 um through the route stage's
repair after global route.
trial-34 is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` from an
empty build folder at commit 0963165, stopped before sign-off; its row
gives the last ECO round's own extraction and the router's markers. Every
own check passed, the clock check among them (insertion mean 3.630 ns).
setup-3 is the ECO rounds of main's flow on trial-34's routed database;
its row gives the worst func endpoint on round 1's extraction, and rounds
2 and 3 did not finish.
Runs trial-23 to trial-25 are the clock plan (``CLOCK_PLAN=1``), which
their records call release 1.2 as it was then meant to be; it is deferred.
mutants-1 is no flow run: sign-off's design, bench, coverage and mutant
checks at commit db412d4, after the release, with the monitor run's new
counter check (control mutants 85.0%, ``runs/mutants-1.rst``).

The stage times of trial-19 (3 hours 7 minutes, route 47 minutes at
13.8 GB, ECO rounds 18, 14 and 8 minutes at up to 11.8 GB, sign-off 77)
are in its record. The stage times of trial-17 (3 hours 45 minutes, route 55 minutes at
14.3 GB, each ECO round 17 to 20 minutes at 12.1 GB, sign-off 85) are in
its record. The stage times of trial-15 (3 hours 51 minutes, route 52 minutes at
17.1 GB, each ECO round about 20 minutes at 11.6 GB, sign-off 93) are in
its record. Those of trial-13, whose whole ``make signoff`` took 3 hours 40
minutes at twelve threads (route 52 minutes at 16.5 GB, each ECO round
about 19 at 11.8 GB, sign-off 88), are in its record. Run time and peak
memory of each stage of trial-11 are listed below, at
eight threads on this machine (15 cores, 47 GB). Synthesis to the clock
tree is one figure for the whole make run.

.. table:: Stage run time, trial-11

   ============================== ========== ============
   Stage                          Minutes    Peak memory
   ============================== ========== ============
   Synthesis to the clock tree    19         1.7 GB
   Route                          83         15.2 GB
   Extraction                     0.8        0.7 GB
   ECO                            30         11.0 GB
   Final                          0.9        1.3 GB
   Views, seven sessions          9          n/r
   Sign-off, -j 8                 98         13.6 GB
   Power (make power)             19         3.8 GB
   ============================== ========== ============

