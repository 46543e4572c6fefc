.. ----------------------------------------------------------------------------
.. trial-17.rst    Release run of commit 1909dd9
.. ----------------------------------------------------------------------------

=====================================================
trial-17: make signoff from an empty build folder
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an empty build
folder at commit 1909dd9, on this machine (15 cores, 47 GB), started at
14:02 and ended at 17:48 (3 hours 45 minutes). Against trial-15 (commit 0feb81c) it adds the
rail end straps of the grid (commit d95ed26, run ir-1), the read registers
placed at their macro pins (commit 1b0b260, run read-1), the ECO's repair
without sg13g2_buf_1 (commit 4c5119a) and the four-state check of the
final netlist with the typical SDF of the final database (commit 6ced91c).
``signoff/pending`` was empty.

.. table:: Stage run time and peak memory, twelve threads

   ============================== ========= ============
   Stage                          Minutes   Peak memory
   ============================== ========= ============
   Synthesis                      3.5       n/r
   Floorplan, scan, grid          1.3       0.7 GB
   Global placement               6.7       1.4 GB
   Detailed placement             1.6       1.2 GB
   Clock tree                     5.7       1.6 GB
   Route                          55.0      14.3 GB
   Extraction (each of three)     0.8-0.9   0.7 GB
   ECO round 1                    20.3      12.0 GB
   ECO round 2                    18.1      12.1 GB
   ECO round 3                    17.0      12.0 GB
   Final (GDS, netlist)           0.8       1.3 GB
   Views                          about 7   n/r
   Sign-off, -j 12                85        n/r
   ============================== ========= ============

Synthesis, the views and sign-off write no time file; their minutes are
read from file times. The project's own checks ran beside sign-off and
ended at 17:05 (``make power`` peaked at 3.8 GB). No other memory-heavy
job ran beside the run.

2. Placement, tree and route
============================

.. table:: Stage figures, slow corner

   ====================================== ==================== ==============
   Figure                                 trial-15             trial-17
   ====================================== ==================== ==============
   Port buffers (detailed placement)      269                  269
   Placed setup WNS                       +0.108 ns            +0.038 ns
   Tree: setup WNS, hold WNS              +0.121, +0.080 ns    +0.076, +0.080 ns
   Tree: clock buffers, hold cells        3,676, 1,870         3,691, 1,497
   Global route overflow                  0                    0 on every layer
   Global route wire length               11,107,612 um        11,307,182 um
   Global route Metal2 usage              53.6%                54.5%
   Setup WNS before repair (global route) -0.492 ns            -0.704 ns
   Setup WNS after repair                 +0.001 ns            +0.007 ns
   Hold after repair (fast)               +0.050 ns            +0.050 ns
   Antenna nets after the first route     23                   24, 0 after two rounds
   Router markers                         0                    0
   ====================================== ==================== ==============

The worst path before repair at global route is the one that read-1 found
(``u_monitor.g_update[4].error_register[35]``, -0.704 ns); repair sized 21
cells and added 21 buffers on it and the other 114 failing endpoints.

3. ECO rounds
=============

Each round reads the extraction of the database before it.

.. table:: ECO rounds

   ================================ ============ ============ ============
   Figure                           Round 1      Round 2      Round 3
   ================================ ============ ============ ============
   Setup WNS, extracted (slow)      -0.390 ns    +0.006 ns    -0.011 ns
   Setup TNS, extracted             -4.067 ns    0            -0.030 ns
   Hold WNS, extracted (fast)       -0.286 ns    -0.004 ns    +0.005 ns
   Setup WNS after repair, estimate +0.036 ns    +0.061 ns    +0.073 ns
   Clock drivers sized up           64           1            0
   Macros outside the window        12           6            2
   Latest clk register              4.465 ns     4.336 ns     4.325 ns
   Early leaves delayed             1,553        212          41
   Register clock pins split off    2            0            0
   Macro pins buffered              18           2            1
   aclk mean after clk mean         +0.180 ns    -0.039 ns    -0.041 ns
   Changed cells                    2,406        291          57
   Rerouted nets                    4,142        634          116
   Router markers, antenna nets     0, 0         0, 0         0, 0
   ================================ ============ ============ ============

Leaving sg13g2_buf_1 out of the repair removed the miss that trial-15
carried through its rounds: round 2's input read +0.006 ns against
trial-15's -0.370 ns. Round 1 changed three times as many cells as
trial-15's, because its early-leaf step delayed 1,553 leaves against the
latest register at 4.465 ns (section 5).

4. Sign-off
===========

``SIGNOFF FAIL rosella (not signed off): 27 passed; failed: drc; not
applicable: lock, frozen, rebuilt, levels, faults, record``. Every check
but DRC passed. The run wrote its 16 figures to the checkout's
``runs/signoff.csv``; they are not carried into the project's copy, which
stays trial-15's. ``make signoff`` ended with exit status 2.

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 5086 s
         fail rule/TV2.b: 15 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm'
               at (925.46, 1833.30) in rosella ... and 12 more
         fail rule/V1.a: 48 of '5.19. V1.a : Min. and max. Via1 width: 0.19 µm'
         fail rule/V1.b: 96 of '5.19. V1.b : Min. Via1 space: 0.22 µm'
         (and the same 48 and 96 for Via2, Via3 and Via4)

Every marker lies at x = 925.25 to 925.66 um, y = 1750 to 2106 um. There
the grid script's rail end strap for the VSS rows that start at the east
edge of a macro halo in the north strip (x = 903.84 um) was pushed east by the VDD strap of
the same rows to x = 915.84 to 925.84 um, and so overlapped the grid's own
VSS TopMetal1 strap at 925.08 to 935.08 um by 0.76 um. The script kept
straps clear of the other rail and the keep-out but not of its own rail's
straps, so the two via stacks under the overlap, 48 on each rail row and
three TopVia2 arrays, merged their cuts. ``runs/trial-17/via_overlap.py``
finds the 243 overlapping pairs of via arrays on this run's grid and none
on trial-15's; section 7 gives the change.

.. table:: Worst slack by mode and corner, extracted (ns)

   ======== ================== ================== ==================
   Mode     slow setup / hold  typ setup / hold   fast setup / hold
   ======== ================== ================== ==================
   func     +0.004 / +0.074    +2.715 / +0.058    +3.381 / +0.026
   shift    +16.926 / +0.074   +17.706 / +0.058   +18.130 / +0.026
   capture  +13.266 / +0.074   +17.179 / +0.058   +18.130 / +0.026
   ======== ================== ================== ==================

The worst setup path runs from ``u_storage.offer_codeword_bits[0]`` to
``u_storage.start_symbol[95]`` (slow, func), the worst hold path from
``u_storage.u_banks.port_value[25]`` to bank 9's ``A_DIN[25]`` (fast).
Sign-off's drop is 9.41 mV on VDD (0.784%, at
``clkbuf_8_229_0_clk_regs``, (2852.9, 1391.6) um) and 9.19 mV on VSS
(0.766%, at ``skew_delay_126360997``, (211.6, 1182.9) um). Worst clock
slew 96.5 ps, clock skew 0.983 ns, port skew 0.691 ns, no pin over its
slew limit (worst bank 9's ``A_ADDR[0]`` at 0.587 ns against 0.595 ns,
slow), every switching port buffered; the sign-off power figure is
165.06 mW (typical, workload activity).

5. Own checks
=============

.. table:: Own checks of trial-17

   ======================= ==================================================
   Check                   Result
   ======================= ==================================================
   Scan shift              pass: 8 of 8 chains, 16,387 flip-flops, 4,246
                           shift cycles on the final netlist
   Four-state              pass: RTL and ``synth.v`` (13,428 samples), final
                           netlist with the typical SDF (16,884 samples, 0
                           unknown, ID 5253_0102; 130,000 cells, 278,179
                           IOPATH and 226,754 interconnect entries applied,
                           103,783 interconnects as wire cells, 0 messages)
   Layout                  pass, 63 of 63
   Clock                   fail, 42 of 43: ``clk`` register skew 1.032 ns
                           against 0.97 ns; insertion mean 3.600 ns (min
                           3.293, max 4.325), aclk mean -0.041 ns from clk,
                           macro advance 0.554 to 0.690 ns, aclk skew
                           0.010 ns, tck skew 0.332 ns
   Probes                  pass: flag latency at most 5 cycles in the
                           workload run and 8 in the BIST run, bank 6
                           named on a stuck bit, on RTL, ``synth.v`` and
                           the final netlist
   Power                   pass: workload 88.22 mW, capacity 121.32 mW,
                           virus 136.63 mW, ratio 1.549; own drop 9.41 mV
                           VDD (0.78%), 9.68 mV VSS (0.81%)
   ======================= ==================================================

The clock check's miss has two causes, read on the final database with the
slow view's extraction:

* The latest registers (4.26 to 4.33 ns, against about 3.9 ns for the
  rest) are lane 0's syndrome counters behind ``u_count_gate``. The gate,
  a sg13g2_slgcp_1 (the kit's only size), was moved by the tree builder
  from (2720, 1365) to (2676, 1495) um and by the tree stage's hot-spot
  legalization to (2676, 1588) um, 197 um from its first buffer
  ``clkbuf_0_g_lane[0].u_lane.u_syndrome.count_clk``. It drives that wire
  at 0.16 pF and 1.04 ns of transition: 0.80 ns in the gate and 0.41 ns in
  the buffer. No other clock gate reads over 0.172 ns. This late branch set
  the ECO's latest register at 4.465 ns in round 1, so its early-leaf step
  delayed 1,553 leaves.
* The earliest register, ``g_lane[1].u_lane.u_search.evaluator_term[14][7]``
  at 3.293 ns, hangs on an inner buffer of lane 1's Chien search branch
  (``clkbuf_3_5_0``), not a leaf. The step puts one sg13g2_buf_1 in front
  of its driver a round (0.09 to 0.12 ns each here); after three rounds it
  still lies 0.062 ns short of the 0.97 ns. It is the only register below
  3.355 ns.

Both are changed after this run (section 7). Sign-off's own clock check
passes, since it bounds no register skew.

Hold buffers: 2,145 (trial-15: 2,466), of which 392 lie in chains that end
on macro inputs (288 A_DIN, 68 A_ADDR, 32 A_BM, 2 B_ADDR, 2 A_REN). The
read registers lie 37.9 to 58.0 um from their macro pins on the final
database (banks 37.9 to 42.2, flag copies 38.7, lane buffers 41.6 and
58.0 um; worst pin-to-register path 117.0 um), against trial-15's 111 to
540 um: R13's 150 um holds for every macro.

The paths between the clocks, with the 0.1 ns reserve of case 6 of the
second review, read with propagated clocks in a session of their own for
each corner on the final database and the views' extraction by
``runs/trial-17/cross_clocks.tcl`` (worst of each group, ports included):

.. code-block:: text

   clk to aclk   setup +3.018 ns (slow)   hold +0.143 ns (fast)
   aclk to clk   setup +2.823 ns (slow)   hold +0.229 ns (fast)

6. Drop before and after the rail end straps
============================================

trial-15 has the grid without the rail end straps, trial-17 the grid with
them; both are analysed by ``make power`` at virus power with the added
bank power, on their own placement. The cells are 5 um squares of the
drop map; ``runs/ir-1/compare.py`` and ``runs/ir-1/feed_distance.py`` made
the figures.

.. table:: Drop and slack, trial-15 against trial-17

   ===================================== ============== ==============
   Figure                                trial-15       trial-17
   ===================================== ============== ==============
   Own drop VDD, worst (map cell)        12.60 mV at    9.41 mV at
                                         (1057.5,       (2852.5,
                                         862.5)         1392.5)
   Own drop VDD, p99 / median            7.21 / 5.66    7.08 / 5.69
   Own drop VSS, worst (map cell)        10.01 mV at    9.68 mV at
                                         (447.5, 752.5) (2997.5,
                                                        1402.5)
   Own drop VSS, p99 / median            7.14 / 6.11    7.18 / 6.13
   Sign-off drop VDD, VSS                9.35, 9.10 mV  9.41, 9.19 mV
   Worst 0.1% beyond the last feed       not read       0.0% on both
                                                        rails
   Setup WNS, sign-off (slow func)       +0.065 ns      +0.004 ns
   Hold WNS, sign-off (fast)             +0.031 ns      +0.026 ns
   Setup WNS before repair, global route -0.492 ns      -0.704 ns
   ===================================== ============== ==============

Every hot spot of trial-15's VDD map falls to 5.4 to 6.8 mV at the same
place, the rail ends included (12.60 mV at (1067.5, 862.5) now 5.99 mV);
two of the 13 places hold no cell in trial-17's map. On VSS, 12 of 13 fall
to 6.4 to 7.0 mV, and one rises: (2997.5, 1402.5) on lane 0's logic, from
8.83 to 9.68 mV, which is now the worst VSS cell. The worst cells of
trial-17 on both rails lie between two feeds, 25 to 55 um from the
nearest, on lane 0's logic 26 to 36 um from its lane buffer, where clock
and delay buffers cluster; these clusters were not treated. The setup
difference before repair at global route comes from the read registers
(run read-1), not the straps (trial-16 read -1.021 ns with the straps
alone, and both closed at global route).

7. Changes after the run
========================

* Grid: a rail end strap keeps clear of its own rail's TopMetal1 straps
  too. Run alone on this run's scan database, the grid stage then finds
  no room within 25 um for the VSS strap of x = 903.84 um (those rail ends
  lie 26 um from the VSS strap's stacks at x = 930 um) and leaves it out,
  with 1,317 stacks against 1,365; every other strap is unchanged, and
  ``runs/trial-17/via_overlap.py`` finds no overlapping via arrays
  (trial-17's grid: 243). No DRC deck has run on the changed grid.
* Tree stage: a clock gate whose output net reads over the clock slew
  limit after the hot-spot legalization drives a sg13g2_buf_8 placed
  beside it. On this run's detailed placement the stage, run alone,
  inserts one such driver, on lane 0's count gate; its other figures are
  unchanged. Not yet routed.
* ECO: a leaf whose earliest register lies before the threshold gets one
  sg13g2_buf_1 for each 0.10 ns it lacks, up to four, in place of one a
  round. Run by hand as trial-17's third round again, on its second
  round's database and extraction (``runs/trial-17/eco_round3.sh``), it put 45 cells on 41 leaves
  against 41 on 41, and on its extraction the clock check passes, 43 of
  43: ``clk`` register skew 0.915 ns (earliest register 3.411 ns, latest
  4.325 ns), against 1.032 ns for trial-17's own third round extracted the
  same way. The same two-corner report reads setup +0.004 ns and hold
  +0.017 ns (trial-17's round: +0.004 and +0.026 ns, as sign-off read
  them). This database was not judged by sign-off. The round took 55.7
  minutes at twelve threads and 9.7 GB, against 17.0 minutes for
  trial-17's own round; its detailed routing used about two cores
  throughout, with trial-18 and a CI run beside it for part of the time.
  The cause was not traced.

.. table:: Third round again with the early-leaf change (slow extraction)

   ============================== ================== ==================
   Figure                         trial-17 round 3   Round 3 again
   ============================== ================== ==================
   Early leaves, delay cells      41, 41             41, 45
   Changed cells, rerouted nets   57, 116            69, 136
   clk register skew              1.032 ns (fail)    0.915 ns (pass)
   clk insertion mean, min        3.600, 3.293 ns    3.600, 3.411 ns
   aclk less clk means            -0.041 ns          -0.042 ns
   Macro advance                  0.554 to 0.690 ns  0.554 to 0.691 ns
   Setup, hold (own report)       +0.004, +0.026 ns  +0.004, +0.017 ns
   ============================== ================== ==================

Run trial-18 took commit d4f0b50 (these three changes) from synthesis
through the route stage's global route and repair at four threads, and
was stopped as detailed routing began. Its placement, tree figures and
global route equal trial-17's but for the changes:

.. table:: trial-18 against trial-17, through global route (slow corner)

   ===================================== ============== ==============
   Figure                                trial-17       trial-18
   ===================================== ============== ==============
   Rail end straps, stacks               22, 1,365      21, 1,317
   Clock gate drivers                    (none)         1
   Tree: setup WNS, hold WNS             +0.076,        +0.076,
                                         +0.080 ns      +0.080 ns
   Tree: hold cells                      1,497          1,497
   Global route overflow                 0              0
   Global route wire length              11,307,182 um  11,304,576 um
   Setup WNS before repair               -0.704 ns      -0.657 ns
   Setup WNS after repair                +0.007 ns      +0.007 ns
   Hold after repair (fast)              +0.050 ns      +0.050 ns
   ===================================== ============== ==============

The placement and tree stages read the same figures at four threads as
trial-17 at twelve. trial-18 was then run again from the same commit at
twelve threads through detailed routing and extraction (route 49 minutes,
14.5 GB; 0 router markers, 0 antenna nets) and stopped before the ECO. On
the routed database before the ECO, with the same extraction, lane 0's
count registers arrive at 3.74 ns against 4.61 ns in trial-17, and the
latest ``clk`` register is now one of ``u_regs`` at 4.33 ns (trial-17:
the count registers at 4.62 ns); the register spread that the ECO starts
from is 1.353 ns against 1.610 ns. DRC on the changed grid still needs
the decks.

8. Picture
==========

``runs/trial-17-routed.png`` is the GDS of the final database, drawn by
``scripts/gds_picture.py``; ``runs/trial-17-ir-VDD.png`` and
``runs/trial-17-ir-VSS.png`` are the drop maps of ``make power``.
