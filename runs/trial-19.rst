.. ----------------------------------------------------------------------------
.. trial-19.rst    Release run of commit 9c6a061
.. ----------------------------------------------------------------------------

=====================================================
trial-19: make signoff from an empty build folder
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an empty build
folder at commit 9c6a061, on this machine (15 cores, 47 GB), started at
20:30 and ended at 23:38 (3 hours 7 minutes). Against trial-17 (commit 1909dd9) it
adds the three changes of commit d4f0b50: rail end straps clear of their
own rail's straps, a sg13g2_buf_8 beside a clock gate whose output net
reads over the clock slew limit, and all of an early leaf's delay cells in
one ECO round. ``signoff/pending`` was empty. No other job ran on the
machine during the run.

.. table:: Stage run time and peak memory, twelve threads

   ============================== ========= ============
   Stage                          Minutes   Peak memory
   ============================== ========= ============
   Synthesis                      2.3       n/r
   Floorplan, scan, grid          1.0       0.7 GB
   Global placement               4.6       1.4 GB
   Detailed placement             1.3       1.2 GB
   Clock tree                     5.1       1.6 GB
   Route                          47.2      13.8 GB
   Extraction (each of three)     0.7       0.7 GB
   ECO round 1                    17.8      11.7 GB
   ECO round 2                    14.3      11.8 GB
   ECO round 3                    7.9       11.0 GB
   Final (GDS, netlist)           0.7       1.2 GB
   Views                          5.6       n/r
   Sign-off, -j 12                77        n/r
   ============================== ========= ============

Synthesis, the views and sign-off write no time file; their minutes are
read from file times. The ECO rounds took 17.8, 14.3 and 7.9 minutes at
twelve threads, with detailed routing on all twelve (round 1: 38 minutes
of processor time in 3.2 minutes for pin access). The by-hand round of
trial-17's record that took 55.7 minutes had trial-18's synthesis to
global route (twelve threads, 17:57 to 18:23) and then a CI run (18:42 to
18:58) beside it on the same 15 cores; that oversubscription is the
likeliest cause of its two-core routing, and this run, with nothing
beside it, shows no such slowdown.

2. Placement, tree and route
============================

.. table:: Stage figures, slow corner

   ====================================== ==================== ==============
   Figure                                 trial-17             trial-19
   ====================================== ==================== ==============
   Rail end straps, via stacks            22, 1,365            21, 1,317
   Port buffers (detailed placement)      269                  269
   Placed setup WNS                       +0.038 ns            +0.038 ns
   Tree: clock buffers, gate drivers      3,691, none          3,692, 1
   Tree: setup WNS, hold WNS              +0.076, +0.080 ns    +0.076, +0.080 ns
   Tree: hold cells                       1,497                1,497
   Global route overflow                  0                    0
   Global route wire length               11,307,182 um        11,304,576 um
   Setup WNS before repair (global route) -0.704 ns            -0.657 ns
   Setup WNS after repair                 +0.007 ns            +0.007 ns
   Hold after repair (fast)               +0.050 ns            +0.050 ns
   Antenna nets after the first route     24, 0 after two      29, 0 after two
                                          rounds               rounds
   Router markers                         0                    0
   ====================================== ==================== ==============

The grid stage left out the VSS end strap at x = 903.84 um ("no room", its
rail ends lie 26 um from the VSS stacks at x = 930 um), as trial-18 did.
The tree stage put one sg13g2_buf_8 beside lane 0's count gate.

3. ECO rounds
=============

Each round reads the extraction of the database before it.

.. table:: ECO rounds

   ================================ ============ ============ ============
   Figure                           Round 1      Round 2      Round 3
   ================================ ============ ============ ============
   Setup WNS, extracted (slow)      -0.218 ns    +0.033 ns    +0.049 ns
   Setup TNS, extracted             -0.920 ns    0            0
   Hold WNS, extracted (fast)       -0.113 ns    +0.001 ns    +0.033 ns
   Setup WNS after repair, estimate +0.088 ns    +0.054 ns    +0.123 ns
   Clock drivers sized up           63           2            0
   Macros outside the window        10           0            0
   Latest clk register              4.111 ns     3.855 ns     3.855 ns
   Early leaves, delay cells        54, 59       0, 0         0, 0
   Register clock pins split off    2            0            0
   Macro pins buffered              17           3            1
   aclk mean after clk mean         +0.245 ns    -0.028 ns    -0.028 ns
   Changed cells                    938          45           4
   Rerouted nets                    2,296        121          13
   Router markers, antenna nets     0, 0         0, 0         0, 0
   ================================ ============ ============ ============

Against trial-17 (round 1: latest register 4.465 ns, 1,553 early leaves,
2,406 changed cells; round 3 input -0.011 ns), the gate driver brought the
latest register in by 0.35 ns, so round 1 delayed 54 leaves instead of
1,553, and each round's input met setup and hold from round 2 on.

4. Sign-off
===========

``SIGNOFF PASS rosella: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. ``make signoff`` ended with exit status 0. The
run wrote its 16 figures to the checkout's ``runs/signoff.csv``, which is
committed as the project's copy.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4587 s
   PASS  lvs          12 of 12 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1136 s
   PASS  slack        63 of 63 items passed, 671 s
   PASS  clocks       33 of 33 items passed, 937 s
   PASS  ir           2 of 2 items passed, 900 s
   SIGNOFF PASS rosella: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The DRC deck ran its 862 rules with no marker; the 21 rail end straps
and their 1,317 stacks are clean. The kit's SRAMs are black boxes to DRC
and LVS, and density was not checked (the deck's note).

.. table:: Worst slack by mode and corner, extracted (ns)

   ======== ================== ================== ==================
   Mode     slow setup / hold  typ setup / hold   fast setup / hold
   ======== ================== ================== ==================
   func     +0.123 / +0.088    +2.637 / +0.069    +3.327 / +0.033
   shift    +16.858 / +0.088   +17.646 / +0.069   +18.091 / +0.033
   capture  +13.508 / +0.088   +17.308 / +0.069   +18.091 / +0.033
   ======== ================== ================== ==================

The worst setup path runs from ``u_storage.load_settings_line[2]`` to
``u_storage.work_setup[141]`` (slow, func), the worst hold path from
``u_storage.u_banks.port_value[267]`` to bank 1's ``A_DIN[11]`` (fast).
Sign-off's drop is 9.31 mV on VDD (0.776%, at
``clkbuf_8_229_0_clk_regs``, (2852.9, 1391.6) um) and 9.10 mV on VSS
(0.758%, at ``clkbuf_leaf_281_clk_regs``, (214.0, 1183.4) um). Worst
clock slew 101.5 ps (typical), clock skew 0.601 ns, port skew 0.329 ns,
no pin over its slew limit (worst bank 9's ``A_ADDR[0]`` at 0.587 ns
against 0.595 ns, slow), every switching port buffered. The sign-off
power figure is 163.1 mW (typical, bench run ``virus``). Equivalence to
the RTL rests on random cycles for 19 of 52,843 compare points (bank slot
registers), the rest proved.

5. Own checks
=============

.. table:: Own checks of trial-19

   ======================= ==================================================
   Check                   Result
   ======================= ==================================================
   Scan shift              pass: 8 of 8 chains, 16,387 flip-flops, 4,246
                           shift cycles on the final netlist
   Four-state              pass: RTL and ``synth.v`` (13,428 samples), final
                           netlist with the typical SDF (18,009 samples, 0
                           unknown, ID 5253_0102; 128,708 cells, 276,887
                           IOPATH and 225,466 interconnect entries applied,
                           103,769 interconnects as wire cells, 0 messages)
   Layout                  pass, 63 of 63
   Clock                   pass, 43 of 43: ``clk`` register skew 0.631 ns
                           (at most 0.97), insertion mean 3.510 ns (min
                           3.223, max 3.855), aclk mean -0.028 ns from clk,
                           macro advance 0.546 to 0.681 ns, aclk skew
                           0.016 ns, tck skew 0.300 ns
   Probes                  pass: flag latency at most 5 cycles in the
                           workload and interleave runs and 8 in the BIST
                           run, bank 6 named on a stuck bit, on RTL,
                           ``synth.v`` and the final netlist
   Power                   pass: workload 86.85 mW, capacity 119.72 mW,
                           virus 134.61 mW, ratio 1.550; own drop 9.36 mV
                           VDD (0.78%), 9.50 mV VSS (0.79%)
   ======================= ==================================================

The ``clk`` register arrivals span 3.223 to 3.855 ns, against 3.293 to
4.325 ns in trial-17. Lane 0's count registers, which set the latest
arrival in trial-17, now hang behind the gate driver and arrive with the
rest, so the ECO's first round found its latest register at 4.111 ns
(trial-17: 4.465 ns) and delayed 54 leaves with 59 cells, and the rounds
after it had no early leaf left. Sign-off's own clock check bounds no
register skew; it reads 0.601 ns.

Hold buffers: 2,607 (trial-17: 2,145), of which 390 lie in chains that end
on macro inputs (287 A_DIN, 68 A_ADDR, 31 A_BM, 2 B_ADDR, 2 A_REN). The
difference comes from the repair after global route, which read hold
-0.432 ns at 619 endpoints (trial-17: -0.393 ns at 262) and added 724
cells (trial-17: 265); the tree stage (1,792 both) and the ECO rounds (91
against 88) are alike. The 724 start from registers spread over every
lane and the storage (lane 0's store and solver 92, lane 1's solver,
search, store and syndrome 83, feed 1 23, settings registers); the cause
of the larger hold miss at global route was not traced. The read
registers lie 37.9 to 58.0 um from their macro pins on the final database
(worst pin-to-register path 120.6 um), within R13's 150 um for every
macro.

The paths between the clocks, with the 0.1 ns reserve of case 6 of the
second review, read with propagated clocks in a session of their own for
each corner on the final database and the views' extraction by
``runs/trial-17/cross_clocks.tcl`` (worst of each group, ports included):

.. code-block:: text

   clk to aclk   setup +2.961 ns (slow)   hold +0.210 ns (fast)
   aclk to clk   setup +3.184 ns (slow)   hold +0.354 ns (fast)

6. Drop against trial-17
========================

Both runs have the rail end straps; trial-19 lacks the one VSS strap at
x = 903.84 um and has the gate driver. Both are analysed by ``make power``
at virus power with the added bank power. The cells are 5 um squares of
the drop map, compared by ``runs/ir-1/compare.py``.

.. table:: Drop and slack, trial-17 against trial-19

   ===================================== ============== ==============
   Figure                                trial-17       trial-19
   ===================================== ============== ==============
   Own drop VDD, worst (map cell)        9.41 mV at     9.37 mV at
                                         (2852.5,       (2852.5,
                                         1392.5)        1392.5)
   Own drop VDD, p99 / median            7.08 / 5.69    6.97 / 5.62
   Own drop VSS, worst (map cell)        9.68 mV at     9.50 mV at
                                         (2987.5,       (2982.5,
                                         1402.5)        1402.5)
   Own drop VSS, p99 / median            7.18 / 6.13    7.09 / 6.06
   Sign-off drop VDD, VSS                9.41, 9.19 mV  9.31, 9.10 mV
   Worst 0.1% beyond the last feed       0.0% on both   0.0% on both
                                         rails          rails
   Setup WNS, sign-off (slow func)       +0.004 ns      +0.123 ns
   Hold WNS, sign-off (fast)             +0.026 ns      +0.033 ns
   ===================================== ============== ==============

The worst cells stay where trial-17 had them, on lane 0's logic 26 to 36
um from its lane buffer and between two feeds (25 to 55 um from the
nearest), where clock and delay buffers cluster. Without the VSS end
strap at x = 903.84 um, the worst VSS cell within 75 um of it rose from
5.94 to 6.15 mV, well below the worst cells. Read on the final database,
the 30 um square around the worst VDD cell holds clock buffers
``clkbuf_3_6_1_clk`` and ``clkbuf_8_229_0_clk_regs`` (both sg13g2_buf_16,
4 um apart) with three sg13g2_buf_8 of the tree, and the square around
the worst VSS cell holds ``clkbuf_8_227_0_clk_regs``, ``delaybuf_11_clk``
and ``delaybuf_13_clk`` (all sg13g2_buf_16, within 20 um). Strong clock
buffers switching every cycle side by side are the cause. Spreading them
(padding on the largest tree buffers before each legalization) was not
tried; both rails stay under half of the 19.2 mV limit.

7. Picture
==========

``runs/trial-19-routed.png`` is the GDS of the final database, drawn by
``scripts/gds_picture.py``; ``runs/trial-19-ir-VDD.png`` and
``runs/trial-19-ir-VSS.png`` are the drop maps of ``make power``.

8. Release
==========

``signoff run signoff/rosella.toml --release -j 12`` ran on this run's
build folder at commit 92090bf (the recorded figures only) in 21 minutes:
SIGNOFF PASS, 30 checks passed, the lock and the record included; frozen,
rebuilt, levels and faults had nothing to judge. The run is release 1.0
(``runs/release-1.0.rst``).
