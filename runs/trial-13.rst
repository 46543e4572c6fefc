.. ----------------------------------------------------------------------------
.. trial-13.rst    Release run: make signoff from an empty build folder
.. ----------------------------------------------------------------------------

==================================================
trial-13: release run with timing-driven placement
==================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an empty build
folder at commit 52fc9c1, on this machine (15 cores, 47 GB), started at
01:53 and ended at 05:33 (3 hours 40 minutes). It differs from the stopped run of trial-12
(section 4 there) only by timing-driven global placement, whose effect was
judged at global route first (trial-12, section 5). Its stages up to the
global route reproduced that trial's figures exactly.

.. table:: Stage run time and peak memory, twelve threads

   ============================== ========= ============
   Stage                          Minutes   Peak memory
   ============================== ========= ============
   Synthesis                      2.6       n/r
   Floorplan, scan, grid          1.1       0.7 GB
   Global placement               5.1       1.4 GB
   Detailed placement             1.4       1.2 GB
   Clock tree                     5.3       1.6 GB
   Route                          51.8      16.5 GB
   Extraction (each of three)     0.7-0.8   0.7 GB
   ECO round 1                    18.5      11.8 GB
   ECO round 2                    18.9      11.5 GB
   ECO round 3                    18.0      11.7 GB
   Final (GDS, netlist)           0.7       1.2 GB
   Views                          about 2   n/r
   Sign-off, -j 12                88        n/r
   ============================== ========= ============

Synthesis, the views and sign-off write no time file; their minutes are
read from file times and their peak memory was not recorded. DRC took 87
of sign-off's 88 minutes. The project's own checks ran beside sign-off
(``make power`` 17 minutes of them).

2. Placement, tree and route
============================

.. table:: Stage figures, slow corner

   ====================================== ==============
   Figure                                 Value
   ====================================== ==============
   Placed setup WNS (placement)           +0.108 ns
   Instances after placement              124,089
   Tree: setup WNS, hold WNS              +0.121, +0.080 ns
   Tree: register arrival spread          1.337 ns
   Tree: clock buffers, hold cells        3,676, 1,897
   Data slew repair before global route   1,995 buffers, 1,664 sized
   Global route overflow                  0 on every layer
   Global route wire length               11,101,816 um
   Setup WNS before repair (global route) -0.392 ns, TNS -13.15 ns
   After the first round, rerouted        +0.002 ns
   After the second round                 +0.002 ns, TNS 0
   Hold after repair (fast)               +0.050 ns
   Antenna nets after the first route     22, 0 after two rounds
   Detailed route wire length, vias       8,220,468 um, 1,054,412
   Router markers                         0
   ====================================== ==============

Global route used 53.7%, 51.4%, 23.1% and 22.2% of Metal2 to Metal5, with
no overflow. The routed wire lay 1.74 m on Metal2, 2.95 m on Metal3,
1.57 m on Metal4 and 1.96 m on Metal5.

3. ECO rounds
=============

Each round reads the extraction of the database before it.

.. table:: ECO rounds

   ================================ ========== ========== ==========
   Figure                           Round 1    Round 2    Round 3
   ================================ ========== ========== ==========
   Setup WNS, extracted (slow)      -0.245 ns  -0.338 ns  +0.059 ns
   Setup TNS, extracted             -2.036 ns  -0.338 ns  0
   Hold WNS, extracted (fast)       -0.022 ns  -0.031 ns  +0.023 ns
   Setup WNS after repair, estimate +0.051 ns  +0.052 ns  +0.059 ns
   Clock drivers sized up           63         0          0
   Macros outside 0.5 to 0.7 ns     12         0          0
   Early leaves delayed             0          0          0
   Changed cells                    724        102        14
   Rerouted nets                    1,926      223        33
   Router markers, antenna nets     0, 0       0, 0       0, 0
   ================================ ========== ========== ==========

Round 1 gave eleven macros delay cells in front of their clock buffer and
moved bank 2 to an earlier tap. The worst extracted paths were
``u_storage.work_valid`` to ``u_storage.work[13]`` (-0.245 ns, round 1)
and ``u_storage.g_feed[0].u_feed.request_bank[6]`` to
``u_storage.u_banks.port_address[3]`` (-0.338 ns, round 2), against -3.345
ns on the storage bank-address registers in signoff-3.

4. Sign-off
===========

``SIGNOFF FAIL rosella (not signed off): 25 passed; failed: slack; open:
clocks, electrical``, with lock, frozen, rebuilt, levels, faults and record
not applicable. The lock was not compared because the run's checkout had
no lock beside it; ``signoff run --only lock`` in the project's checkout
passed (2 of 2). The run wrote its 16 figures to ``runs/signoff.csv``.

.. table:: Worst slack by mode and corner, extracted (ns)

   ======== ================== ================== ==================
   Mode     slow setup / hold  typ setup / hold   fast setup / hold
   ======== ================== ================== ==================
   func     +0.059 / +0.076    +2.661 / +0.074    +3.322 / +0.031
   shift    +16.816 / +0.076   +17.629 / +0.074   +18.081 / +0.031
   capture  +13.452 / +0.076   +17.265 / +0.074   +18.081 / +0.031
   ======== ================== ================== ==================

Setup and hold are met in every mode and corner, so the ``slack`` row of
``signoff/pending`` is removed (sign-off failed the check only because the
row no longer covered a miss).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock beside the run's checkout, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 22 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  crossings    6 of 6 items passed, 253 s
   PASS  grid         7 of 7 items passed, 355 s
   PASS  parasitics   3 of 3 items passed, 575 s
   OPEN  electrical   12 of 28 items passed, 577 s
   FAIL  slack        63 of 64 items passed, 583 s
   PASS  corners      15 of 15 items passed, 583 s
   PASS  macros       15 of 15 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  power        5 of 5 items passed, 783 s
   PASS  exceptions   3 of 3 items passed, 894 s
   PASS  constrained  26 of 26 items passed, 895 s
   OPEN  clocks       30 of 33 items passed, 895 s
   PASS  sdc          31 of 31 items passed, 895 s
   PASS  mutants      2 of 2 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  routing      6 of 6 items passed, 1205 s
   PASS  rtl          7 of 7 items passed, 1278 s
   PASS  lvs          12 of 12 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 5228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rosella (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Passed: design, bench, size, placement, structure, antenna, coverage,
equiv, crossings, grid, parasitics, corners, macros, gatesim, power,
exceptions, constrained, sdc, mutants, ir, routing, rtl, lvs, drc (no
marker in any deck; density is not checked) and goals. The misses:

.. code-block:: text

   clocks      slew/func/typ: 153.61 ps (at most 150),
               g_lane[1].u_lane.u_search.a_position[3]/CLK; 1 of 16481 pins
   electrical  slew/slow: 8 pins, worst flag copy 1 A_BM[13] 0.7564 ns
               (at most 0.5952), flag copy 0 A_ADDR[8] 0.7241 ns
               capacitance/slow: 3 pins, worst lane 1 buffer B_DOUT[10]
               83.28 fF (at most 64), lane 0 buffer B_DOUT[13] 70.43 fF
               slew/typ: 1 pin (flag copy 0 A_ADDR[8] 0.4982 ns, at most 0.476)
               capacitance/typ, fast: 1 pin each (lane 1 B_DOUT[10])
               port_buffers: 93 ports meet logic with no buffer or pad
               between: aresetn, din_ready, dout_data[10], dout_data[11],
               dout_data[12] and 88 more

The clock pin hangs on a sg13g2_buf_16 trunk net 250 um from its driver,
so the ECO's sizing could not reach it. The macro inputs are driven by
sg13g2_buf_1 and sg13g2_buf_4 cells 270 to 530 um from the pin, and the
lane buffers' read data runs 300 um to its first gate; the ECO's design
repair judges the nets it changes on wire-load models and left all of
them in each round. The ports were never buffered: no stage of the flow
runs ``buffer_ports``, so an output such as ``dout_data[10]`` is driven by
its sg13g2_mux2_1 and an input such as ``aresetn`` feeds a hold cell and a
mux directly. The run's console showed this item only as one of "4 more
in report.json", and it was found there after the run.

The paths between the clocks, with the 0.1 ns reserve of case 6 of the
second review, read in a session of their own on the final database and
the extraction (worst of each group, ports included):

.. code-block:: text

   clk to aclk   setup +3.410 ns (slow)   hold +0.281 ns (fast)
   aclk to clk   setup +3.287 ns (slow)   hold +0.325 ns (fast)

5. Own checks
=============

Scan shift passes on the final netlist (8 of 8 chains, 16,387
flip-flops); the four-state check passes on the RTL, synth.v and final.v;
the layout check passes 63 of 63; the macro probes pass on the RTL and
both netlists (flag writes at most 5 cycles after the last tone in the
workload run, 8 in the BIST run; bank 6 named alone with a stuck bit);
``make power`` passes. The clock check fails one of 43 items:

.. code-block:: text

   PASS  insertion clk             mean 3.545 ns, min 3.138, max 3.989, at most 4.00
   PASS  skew clk                  0.851 ns, at most 0.97
   FAIL  latency aclk - clk        +0.214 ns between register means, within 0.10
   INFO  advance range             +0.511 to +0.678 ns over 32 pins

At the tree the aclk mean lay 0.078 ns after the clk mean; the ECO then
sized 63 clk tree drivers up, which brought the clk registers 0.21 ns
earlier, and nothing moved the aclk tree with them.

.. table:: Power and drop (make power, typical corner)

   ================================ ==============
   Figure                           Value
   ================================ ==============
   Workload power                   86.88 mW
   Capacity run power               119.51 mW
   Virus power                      134.30 mW
   Virus to workload                1.546
   Bank accesses a cycle (virus)    3.782
   Added power a bank               3.96 mW
   IR analysis power                173.9 mW
   Worst drop VDD                   11.10 mV (0.925%)
   Worst drop VSS                   9.98 mV (0.832%)
   ================================ ==============

Sign-off's own IR check passed on both rails, with ideal supplies at the
six TopMetal2 pin shapes of each: 9.34 mV on VDD (0.78%) and 9.09 mV on VSS
(0.76%). The project's run feeds the grid at the taps only and reads more.
Its drop maps, ``trial-13-ir-VDD.png`` and ``trial-13-ir-VSS.png``, show
the highest drop, about 11 mV, along the middle band west of the lane
buffers and no hot spot near the 19.2 mV limit; no strap was added.

6. Hold buffers
===============

Of 2,509 hold buffers, 463 sit in chains that end on a macro input (311 on
``A_DIN``, 102 on ``A_ADDR``, 42 on ``A_BM``, 5 on ``B_ADDR``, 3 on
``A_REN``). They are the macros' data and address hold of 0.85 to 0.91 ns
against registers clocked 0.51 to 0.68 ns after the macro: the advance
leaves 0.2 to 0.4 ns of hold to be made up in the data path, so none of
them is made unnecessary by it. The other 2,046 are on register paths,
where the clk register arrivals spread 0.85 ns. Counted on the final
database by a script that follows each ``hold*`` buffer's output through
further hold buffers to a macro pin.

7. Read register distance
=========================

The distance from each macro's read-data pins to the functional registers
that capture them (through logic, BIST collar registers left out) was
measured on the final database by a script run by hand, not part of make:

.. table:: Worst read register distance by macro

   ============================== ============ ==============================
   Macro                          Worst        Register
   ============================== ============ ==============================
   Banks 0 to 9                   111-156 um   bank 0 ``bank_data[0][0]`` 156.3,
                                               bank 3 ``bank_data[3][29]`` 155.8
   Flag copy 0                    230 um       ``held[0]``
   Flag copy 1                    428 um       ``held[5]``
   Lane 0 buffer                  540 um       ``u_output.read_word[8]``
   Lane 1 buffer                  484 um       ``u_output.read_word[0]``
   ============================== ============ ==============================

The plan puts them within 150 um. Eight banks meet it and two miss it by
6 um; the flag copies and lane buffers do not, because their reading logic
sits in the middle band and the east, away from the pins. Their paths meet
timing in this run all the same.

8. Layout
=========

.. image:: trial-13-routed.png

The banks lie along the north and south edges, bank 9 above the keep-out
in the southwest corner, the flag-history macros in the middle band and
the lane buffers in the east, under the TopMetal1 and TopMetal2 grid.
