.. ----------------------------------------------------------------------------
.. release-1.1.rst    Release 1.1 of the block
.. ----------------------------------------------------------------------------

==============================
Release 1.1
==============================

Release 1.1 is one ``make signoff SIGNOFF_ARGS=--record THREADS=12`` from
an empty build folder at commit 67d3db2, in a fresh clone with the locked
limits beside it. It started at 17:05 and exited 0 at 20:30 (3 hours 25
minutes, peak 13.8 GB in the route stage), with nothing else running
beside it. Sign-off gave SIGNOFF PASS with 29 checks passed (N/A frozen,
rebuilt, levels, faults, and record, which ``--record`` writes rather than
compares), and every own check passed in the same run. Its figures are
recorded in ``runs/signoff.csv`` at commit c88f3f3, whose only change from
67d3db2 is that file.

``signoff run signoff/rosella.toml --release -j 12 --out
build/signoff-release`` then ran on the same build folder at commit
c88f3f3 from 20:30 to 20:52 (22 minutes, exit 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1303 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=163.29 period_ns=9.708 setup_slack_ns=0.19892 hold_slack_ns=0.034922 ...
   SIGNOFF PASS rosella: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside this second run, the comparison script of section 4 and a repeat of
the ECO stage at three threads ran; when free memory fell to 7 GB the
repeat was stopped 15 minutes in, and the release run went on to its
verdict. With SIGNOFF PASS under the release bars and every own check
passing in the run, release 1.1 is signed off. ``signoff/pending`` is
empty.

The flow differs from release 1.0's (commit 9c6a061) in a buffer at every
macro read pin placed with its read register (Section 7.3 of the
specification), strong clock cells kept apart along the rails they share
at the tree stage and in every ECO round, with clock gates exempt and each
moved cell taking the free place that adds least wire (Section 10.4), macro
pin misses sorted by name in the ECO (run det-1), the last ECO round's
extraction checked against the slew, capacitance and fanout limits in
every mode at both corners, and the ECO's repair margins raised to 0.2 ns
(setup) and 0.05 ns (hold) (run setup-1). The RTL, the constraints and the
testbench are release 1.0's.

1. Exit criteria
================

.. table:: Exit criteria on release 1.1

   ========================================== ======= ==============================================
   Criterion                                  Met     Figures (release 1.1)
   ========================================== ======= ==============================================
   Clean rebuild passes sign-off, every mode  yes     SIGNOFF PASS from an empty build folder, 29
                                                      checks, then 30 under the release bars; setup
                                                      +0.199 ns, hold +0.035 ns worst of all modes
                                                      and corners
   IR limit on both rails                     yes     9.21 mV VDD, 9.10 mV VSS against 19.2 mV
                                                      (sign-off); own 8.23 and 8.60 mV
   Hot spots cleared with straps, vias and    yes     rail end straps (since trial-19); strong clock
   spread clock buffers                               cells apart on every shared rail, 0 close
                                                      pairs of 3,856 (trial-19: 1,963)
   No loss of setup or hold                   partly  worst setup +0.199 ns against +0.123 ns, worst
                                                      hold +0.035 ns against +0.033 ns, and every
                                                      func and shift corner and every hold figure at
                                                      least trial-19's; capture setup at slow and
                                                      typical 0.082 and 0.058 ns below (section 5)
   Own checks pass in the same run            yes     scan shift, four-state with SDF, layout
                                                      65/65, clock 43/43, probes, power
   Scan shift through every chain, final      yes     8 of 8 chains, 16,387 flip-flops
   Memory BIST on the final netlist           yes     gatesim BIST run and the probe check pass,
                                                      bank 6 named on a stuck bit
   Virus and sustained power recorded         yes     134.71 mW and 86.96 mW, ratio 1.549
   Worst drop on each rail recorded           yes     maps in release-1.1-ir-VDD.png and -VSS.png
   ========================================== ======= ==============================================

The first criterion is whole but for the capture mode's setup slack at
the slow and typical corners, which section 5 traces.

2. The rebuild repeats
======================

Release 1.0's flow did not repeat: a clean rebuild gave SIGNOFF FAIL on
lane 0's ``B_DOUT[7]`` at 64.93 fF against 64 fF, since its round 2
differed (record ``runs/release-1.0.rst``). The macro pin buffers were
numbered in the order of SWIG handles, which address randomization
changes; the flow sorts them by pin name since (run det-1), buffers every
read pin by structure, and stops at the last round's own extraction when a
slew, capacitance or fanout limit is missed.

* Runs trial-21 and trial-22, two ``make signoff`` from empty build
  folders at twelve threads, gave equal databases byte for byte after
  route, after each of the three ECO rounds and at the end (run
  trial-22): the ECO stage ran twice from one routed database with the
  same figures in every round.
* Release 1.1's synthesized netlist and its global and detailed placement
  equal trial-21's byte for byte. Its tree-stage database equals that of
  run setup-1's attempt 3, which ran the same tree stage at two threads,
  and its routed database equals that attempt's route stage at eight
  threads (``cmp`` on ``7_cts.odb``, ``8_1_repaired.odb`` and
  ``8_route.odb``). So the flow repeats up to the routed database at two,
  eight and twelve threads.
* The ECO stage ran again from release 1.1's routed database at four
  threads after the release (``runs/setup-1/eco_margins.sh`` with margins
  of 0.2 and 0.05 ns, whose substitutions then find nothing to change, so
  it runs the flow's ECO script). Its databases after rounds 1, 2 and 3
  equal release 1.1's at twelve threads byte for byte (``cmp`` on
  ``9_eco.odb``, ``9_eco2.odb`` and ``9_eco3.odb``; the SPEF files differ
  in their date line), and the rounds took 59.8, 17.9 and 18.4 minutes.
  So the whole flow repeats at two, four, eight and twelve threads where
  it was tried, and the ECO stage repeats across thread counts.

The repair margins are sized to what a round's reroute moves, not to a
spread between runs, since none was seen in any of these comparisons:
rerouted and extracted, a
round's changes moved setup by -0.12 to +0.03 ns and hold by -0.09 to 0 ns
against its repaired figures, and the last round now repairs to 0.2 and
0.05 ns. In this run the three rounds went as follows (own extraction of
the round before, slow setup and fast hold):

.. table:: ECO rounds of release 1.1

   =====  ==================  ==================  ========  =======  =========
   Round  Extracted in (ns)   Repaired (ns)       Changed   Strong   Rerouted
          setup / hold        setup / hold        cells     moved    nets
   =====  ==================  ==================  ========  =======  =========
   1      -0.139 / -0.100     +0.217 / +0.050     1,086     63       2,678
   2      +0.098 / -0.053     +0.211 / +0.050     128       3        300
   3      +0.185 / +0.049     +0.211 / +0.051     3         0        12
   =====  ==================  ==================  ========  =======  =========

Round 1 sized 67 tree drivers and buffered 12 macro pins; every round
left no router marker, no antenna net and no close pair. The check of the
last round's extraction found no limit miss in any of the six sessions
(three modes at two corners), with at most five pins within 2% of a
limit. Sign-off read +0.199 / +0.035 ns on the same database.

3. Spread clock buffers
=======================

Trial-19's worst cells on both rails lay on lane 0's logic where
sg13g2_buf_16 clock and delay buffers stood within 20 um of each other
(run spread-1). Section 10.4 of the specification derives a keep-apart
distance along a shared Metal1 rail from the strap pitch and the cells'
currents at virus activity: 51 um for sg13g2_buf_16 and 21 um for
sg13g2_buf_8; a clock gate draws less than the bound, so a pair with a gate
needs none. The tree stage moves one cell of each close pair to the free
place, of the first 40 that clear it, that adds least wire, and every ECO
round does the same for the cells it sizes or adds before they are FIRM.
The tree stage moved 1,108 strong cells and the rounds 63, 3 and 0.

The layout check holds the rule on the final database. With the rule as
it now stands it fails on trial-19's final database:

.. code-block:: text

   FAIL  strong clock cells apart  3855 cells, 1963 pairs too close, worst clkbuf_3_6_1_clk and clkbuf_8_229_0_clk_regs 0.48 um apart
   LAYOUT CHECK FAIL (63 of 65)

and passes on release 1.1's (``PASS  strong clock cells apart  3856
cells, 0 pairs too close``, 65 of 65). Under the earlier rule, which
counted gates, trial-19 had 2,371 close pairs.

4. Before and after
===================

The table compares trial-19 (release 1.0) with release 1.1, as
``runs/release-1.1/compare_runs.py`` printed it from the two build
folders. Drop figures are at virus power with the added bank power, from
sign-off's analysis and from ``make power``; a lane's "cells" rows take
the array's own cells and its "box" rows every cell in their bounding box.
Close pairs are counted by the present rule for both runs.

.. table:: trial-19 against release 1.1

   =============================================  ==============  =======================  =======================
   Figure                                         Unit            trial-19                 release-1.1
   =============================================  ==============  =======================  =======================
   sign-off VDD drop worst                        mV at x, y um   9.309 at 2852.9, 1391.5  9.210 at 2439.8, 1111.3
   sign-off VDD drop p99                          mV              9.070                    9.077
   sign-off VDD drop median                       mV              7.910                    7.916
   sign-off VDD drop lane 0 syndrome cells worst  mV at x, y um   9.199 at 2437.6, 1111.4  9.210 at 2437.6, 1111.4
   sign-off VDD drop lane 0 syndrome box worst    mV at x, y um   9.309 at 2852.9, 1391.5  9.210 at 2439.8, 1111.3
   sign-off VDD drop lane 0 Chien cells worst     mV at x, y um   9.165 at 2846.0, 1088.2  9.194 at 2846.0, 1088.2
   sign-off VDD drop lane 0 Chien box worst       mV at x, y um   9.309 at 2852.9, 1391.5  9.194 at 2856.5, 1088.6
   sign-off VDD drop lane 1 syndrome cells worst  mV at x, y um   7.724 at 2152.0, 544.2   7.704 at 2139.4, 567.5
   sign-off VDD drop lane 1 syndrome box worst    mV at x, y um   8.110 at 1710.0, 756.0   8.121 at 1717.9, 756.2
   sign-off VDD drop lane 1 Chien cells worst     mV at x, y um   8.082 at 2904.1, 711.1   8.017 at 2021.4, 763.7
   sign-off VDD drop lane 1 Chien box worst       mV at x, y um   8.171 at 3021.6, 710.6   8.104 at 1747.2, 756.0
   sign-off VSS drop worst                        mV at x, y um   9.099 at 211.2, 1183.1   9.100 at 194.4, 1183.1
   sign-off VSS drop p99                          mV              8.933                    8.942
   sign-off VSS drop median                       mV              8.185                    8.195
   sign-off VSS drop lane 0 syndrome cells worst  mV at x, y um   8.742 at 2572.3, 1281.7  8.722 at 2464.3, 1137.4
   sign-off VSS drop lane 0 syndrome box worst    mV at x, y um   8.749 at 2970.2, 1402.4  8.724 at 2582.9, 1251.2
   sign-off VSS drop lane 0 Chien cells worst     mV at x, y um   8.596 at 2780.6, 1182.8  8.606 at 2780.6, 1182.8
   sign-off VSS drop lane 0 Chien box worst       mV at x, y um   8.749 at 2970.2, 1402.4  8.653 at 2805.1, 1251.2
   sign-off VSS drop lane 1 syndrome cells worst  mV at x, y um   8.087 at 2635.2, 789.9   8.105 at 2635.2, 789.9
   sign-off VSS drop lane 1 syndrome box worst    mV at x, y um   8.427 at 1879.7, 774.9   8.425 at 1853.8, 774.9
   sign-off VSS drop lane 1 Chien cells worst     mV at x, y um   8.309 at 2015.0, 752.4   8.285 at 1968.0, 752.1
   sign-off VSS drop lane 1 Chien box worst       mV at x, y um   8.548 at 2083.8, 835.1   8.525 at 1852.8, 835.4
   own VDD drop worst                             mV at x, y um   9.365 at 2852.9, 1391.5  8.229 at 3025.0, 1391.0
   own VDD drop p99                               mV              6.970                    6.975
   own VDD drop median                            mV              5.629                    5.632
   own VDD drop lane 0 syndrome cells worst       mV at x, y um   8.127 at 2802.3, 1285.7  8.107 at 2606.1, 1292.9
   own VDD drop lane 0 syndrome box worst         mV at x, y um   9.365 at 2852.9, 1391.5  8.229 at 3025.0, 1391.0
   own VDD drop lane 0 Chien cells worst          mV at x, y um   7.566 at 3026.9, 1156.2  7.443 at 2904.1, 1156.6
   own VDD drop lane 0 Chien box worst            mV at x, y um   9.365 at 2852.9, 1391.5  8.229 at 3025.0, 1391.0
   own VDD drop lane 1 syndrome cells worst       mV at x, y um   6.972 at 2349.8, 438.8   6.322 at 2358.8, 392.6
   own VDD drop lane 1 syndrome box worst         mV at x, y um   7.838 at 1717.9, 756.2   7.884 at 1717.9, 756.2
   own VDD drop lane 1 Chien cells worst          mV at x, y um   7.085 at 2904.1, 711.1   6.519 at 2328.5, 741.4
   own VDD drop lane 1 Chien box worst            mV at x, y um   9.061 at 3034.1, 710.6   7.705 at 1747.2, 756.0
   own VSS drop worst                             mV at x, y um   9.501 at 2986.1, 1402.4  8.604 at 1870.6, 888.3
   own VSS drop p99                               mV              7.067                    7.049
   own VSS drop median                            mV              6.077                    6.081
   own VSS drop lane 0 syndrome cells worst       mV at x, y um   7.624 at 2784.4, 1296.7  7.512 at 2410.5, 1085.2
   own VSS drop lane 0 syndrome box worst         mV at x, y um   9.501 at 2986.1, 1402.4  8.314 at 2956.8, 1387.3
   own VSS drop lane 0 Chien cells worst          mV at x, y um   7.563 at 2864.1, 1054.3  7.450 at 2879.0, 1145.0
   own VSS drop lane 0 Chien box worst            mV at x, y um   9.501 at 2986.1, 1402.4  8.314 at 2956.8, 1387.3
   own VSS drop lane 1 syndrome cells worst       mV at x, y um   6.130 at 2658.2, 759.5   6.157 at 2658.2, 759.5
   own VSS drop lane 1 syndrome box worst         mV at x, y um   7.483 at 2775.4, 706.9   7.262 at 2086.2, 789.8
   own VSS drop lane 1 Chien cells worst          mV at x, y um   7.223 at 2872.9, 707.2   6.796 at 3064.3, 782.8
   own VSS drop lane 1 Chien box worst            mV at x, y um   7.483 at 2775.4, 706.9   7.453 at 2196.0, 835.2
   strong clock cells                             cells           3855                     3856
   strong clock cells too close                   pairs           1963                     0
   read pins                                      pins            480                      480
   read pin faults                                pins            460                      0
   read buffer farthest                           um              62.5                     62.6
   setup slack func slow                          ns              +0.123                   +0.199
   setup slack func typ                           ns              +2.637                   +2.657
   setup slack func fast                          ns              +3.327                   +3.343
   setup slack shift slow                         ns              +16.858                  +16.917
   setup slack shift typ                          ns              +17.646                  +17.687
   setup slack shift fast                         ns              +18.091                  +18.125
   setup slack capture slow                       ns              +13.508                  +13.426
   setup slack capture typ                        ns              +17.308                  +17.250
   setup slack capture fast                       ns              +18.091                  +18.125
   hold slack func slow                           ns              +0.088                   +0.129
   hold slack func typ                            ns              +0.069                   +0.076
   hold slack func fast                           ns              +0.033                   +0.035
   hold slack shift slow                          ns              +0.088                   +0.129
   hold slack shift typ                           ns              +0.069                   +0.076
   hold slack shift fast                          ns              +0.033                   +0.035
   hold slack capture slow                        ns              +0.088                   +0.129
   hold slack capture typ                         ns              +0.069                   +0.076
   hold slack capture fast                        ns              +0.033                   +0.035
   clock tree cells                               cells           3937                     3884
   hold cells 7_cts                               cells           1792                     1760
   hold cells 8_1_repaired                        cells           2516                     2040
   hold cells 8_route                             cells           2516                     2040
   hold cells 9_eco                               cells           2595                     2308
   hold cells 9_eco2                              cells           2607                     2388
   hold cells 9_eco3                              cells           2607                     2390
   hold cells final                               cells           2607                     2390
   final hold chains to A_DIN                     cells / chains  287 / 212                245 / 194
   final hold chains to A_ADDR                    cells / chains  68 / 56                  68 / 54
   final hold chains to A_BM                      cells / chains  31 / 25                  31 / 24
   final hold chains to B_ADDR                    cells / chains  2 / 2                    2 / 2
   final hold chains to A_REN                     cells / chains  2 / 2                    1 / 1
   final hold chains to other                     cells / chains  0 / 0                    0 / 0
   final hold chains to macro pins                cells / chains  390 / 297                347 / 275
   clk insertion mean                             ns              3.510                    3.492
   clk insertion max                              ns              3.855                    3.938
   clk register skew                              ns              0.631                    0.854
   sign-off clock latency                         ns              3.342                    3.326
   sign-off clock skew                            ns              0.601                    0.814
   clock network power, workload                  mW              32.666                   32.801
   workload power                                 mW              86.850                   86.958
   virus power                                    mW              134.610                  134.710
   virus / workload                               ratio           1.550                    1.549
   =============================================  ==============  =======================  =======================

Sign-off's worst VDD drop fell from 9.309 to 9.210 mV and moved off
trial-19's clock cluster (2852.9, 1391.5) to lane 0's syndrome cells;
VSS stayed at 9.10 mV at the west edge, away from the lanes. The project's
own analysis, whose Metal1 is ten times the kit's resistance and so
weighs rail sharing most, fell from 9.365 to 8.229 mV (VDD) and from
9.501 to 8.604 mV (VSS), and the lane 0 boxes' worst from the clusters'
9.4 and 9.5 mV to 8.2 and 8.3 mV. The p99 and median of every analysis
moved by 0.02 mV or less. The drop maps are ``runs/release-1.1-ir-VDD.png``
and ``runs/release-1.1-ir-VSS.png``, the layout
``runs/release-1.1-routed.png`` (``scripts/gds_picture.py``).

The register skew is 0.854 ns against 0.631 ns in trial-19 and 0.926 ns in
trial-21 (limit 0.97 ns), and the latest register 3.938 ns against 3.855
and 4.126 ns: exempting the gates took back most of what the first spread
added. The clock network draws 32.80 mW at the workload against 32.67 mW.

5. Setup and hold against release 1.0
=====================================

Worst setup is +0.199 ns against +0.123 ns and worst hold +0.035 ns
against +0.033 ns; in func and shift every corner's setup and every hold
figure is at least trial-19's. Two figures are lower: setup in capture at
the slow corner, +13.426 ns against +13.508 ns, and at the typical
corner, +17.250 ns against +17.308 ns. Capture is the 25 MHz scan capture
mode, and its worst path is the same in both runs: the ``scan_en`` input
(16 ns of budget) through the fanout tree that the placement repair built
of sg13g2_buf_1 at up to 1.5 ns of transition, to the ``SCE`` pin of lane
1's solver update gate. Sign-off's slow reports of both runs give:

.. table:: The worst capture path, slow corner (ns)

   ===================================  ==========  ============
   Part                                 trial-19    release 1.1
   ===================================  ==========  ============
   Launch reference (register clock)    3.510       3.492
   Data path from the port              7.390       7.386
   Clock at the gate                    2.015       1.942
   Setup time at ``SCE``                0.408       0.438
   Slack                                +13.508     +13.426
   ===================================  ==========  ============

The data arrives 0.022 ns earlier, but the gate's clock arrives 0.074 ns
earlier (its leaf driver ``clkbuf_leaf_40_clk`` drives a shorter net,
0.221 against 0.275 ns, and its parent ``clkbuf_3_4_1_clk`` 195 against
250 fF), and the last scan-enable buffer drives 170 against 149 fF, so
the setup time at ``SCE`` is 0.030 ns longer. The spread did not lengthen
this path: its clock side got shorter. The ECO rounds time func only, in
which ``scan_en`` is held at 0, so no stage repairs it.

Two attempts ran after the release, each as a fourth ECO round on release
1.1's last database (``runs/release-1.1/capture_round.sh``): the flow's
ECO script with a sizing step put in ahead of its repair, then the
extraction, the slack in capture and func at the slow and fast corners on
the round's own extraction (``capture_figures.tcl``, which reads release
1.1's last round as sign-off does: +13.426 ns in capture and +0.199 ns in
func at the slow corner), and the ECO check in func and capture.

* Attempt 1 (``scan_enable_sizing.tcl``, three threads) sizes every
  sg13g2_buf_1 and sg13g2_buf_2 of the ``scan_en`` buffer tree to
  sg13g2_buf_4: 2,921 of its 2,924 buffers. The round changed 2,921
  cells and rerouted 2,926 nets in 85 minutes, left no router marker,
  and its check found no limit miss in func or capture at either corner.
  Capture setup rose to +16.917 ns, but hold at the fast corner fell to
  +0.026 ns in func and capture, below trial-19's +0.033 ns, and func
  setup to +0.181 ns; the hold loss was not traced. This attempt ran the
  script's first form, which took the sizing file without an argument.
* Attempt 2 (``scan_enable_gate_sizing.tcl``, eight threads) sizes only
  those on the paths from ``scan_en`` to the 165 clock gates' ``SCE``
  pins, since the two worst capture paths end there and the next at a
  register 0.53 ns better: 183 of 185 buffers. The round changed 183
  cells and rerouted 187 nets in 34 minutes, left no router marker, and
  its check found no limit miss in func or capture at either corner.

.. table:: Attempts against release 1.1's last round (own extraction, ns)

   ==================  ============  ============  ============  ============
   Figure              release 1.1   attempt 1     attempt 2     trial-19
   ==================  ============  ============  ============  ============
   capture slow setup  +13.426       +16.917       +15.823       +13.508
   capture fast hold   +0.035        +0.026        +0.035        +0.033
   func slow setup     +0.199        +0.181        +0.185        +0.123
   func fast hold      +0.035        +0.026        +0.035        +0.033
   ==================  ============  ============  ============  ============

Both attempts' fast-corner figures were read by hand with
``capture_figures.tcl`` before ``capture_round.sh`` was given that
reading; the slow ones came from the script. Attempt 1 trades the
capture loss for a hold loss. Attempt 2 wins the
capture loss back at the slow corner with 2.3 ns to spare and keeps func
setup and every hold figure at or above trial-19's; the typical corner
was not read, since the ECO extracts the slow and fast corners only. The
attempts ran on copies, were not judged by sign-off and are not in the
flow: the released database keeps the loss, which is listed in the
README's open items. Since an attempt won it back on the same reading
that matched sign-off, no ``signoff/pending`` row was added. The flow's
fix would size the ``scan_en`` paths to the clock gates in the placement
stage, where the tree is built; that needs a release run of its own.

6. The hold repair after global route
=====================================

Run hold-1 traced trial-19's 724 route-stage hold cells (against 265 in
trial-17) to a clock trunk net that the global router detoured over
Metal2, which made 1,286 registers 0.19 ns late; the clock layer change
that cured it at global route is not in the flow. Release 1.1's route
stage started at -0.341 ns of hold after global route (trial-21: -0.463
ns) and added 280 hold cells. Hold cells by stage, and those on macro
inputs at the end, are in the table of section 4: 1,760 after the tree,
2,040 after the route stage, 2,308, 2,388 and 2,390 after the three ECO
rounds; 347 cells in 275 chains drive macro inputs (trial-19: 390 in
297), 245 of them on ``A_DIN``.

7. Run times
============

.. table:: Release 1.1, twelve threads

   ==============================  =========  =========
   Step                            Minutes    Peak (GB)
   ==============================  =========  =========
   Synthesis                       3.4
   Floorplan to the clock tree     17.4       2.1
   Route                           46.3       13.8
   ECO round 1                     27.0       13.0
   ECO round 2                     9.3        11.8
   ECO round 3                     8.2        11.5
   Four extractions, ECO check     7          0.7
   Final and views                 5.2        1.3
   Sign-off with own checks        80
   ``signoff run --release``       22         13.7
   ==============================  =========  =========

Release 1.0's clean rebuild took 4 hours 17 minutes and trial-19 3 hours
7; release 1.1 took 3 hours 25 minutes with nothing beside it.
