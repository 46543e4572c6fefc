.. ----------------------------------------------------------------------------
.. trial-15.rst    Release run of commit 0feb81c
.. ----------------------------------------------------------------------------

=====================================================
trial-15: make signoff from an empty build folder
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an empty build
folder at commit 0feb81c, on this machine (15 cores, 47 GB), started at
08:33 and ended at 12:24 (3 hours 51 minutes; the own checks ended earlier, at 11:37). Against trial-13 it adds the ECO's macro pin
buffers, clock pin split and aclk root step (commits 8b339b0, 8115ce2 and
b4af4f4), a buffer at every switching port at detailed placement (commit
ed8237e) and the four-state check's netlist runs with ``-gspecify``
(commit 0feb81c). ``signoff/pending`` held no ``rosella:`` row, so every
miss of sign-off shows as a failure.

.. table:: Stage run time and peak memory, twelve threads

   ============================== ========= ============
   Stage                          Minutes   Peak memory
   ============================== ========= ============
   Synthesis                      2.5       n/r
   Floorplan, scan, grid          0.8       0.7 GB
   Global placement               4.6       1.4 GB
   Detailed placement             1.2       1.2 GB
   Clock tree                     4.9       1.6 GB
   Route                          51.8      17.1 GB
   Extraction (each of three)     0.8-1.0   0.7 GB
   ECO round 1                    20.3      11.4 GB
   ECO round 2                    19.4      11.6 GB
   ECO round 3                    19.6      11.3 GB
   Final (GDS, netlist)           0.9       1.2 GB
   Views                          about 8   n/r
   Sign-off, -j 12                93        n/r
   ============================== ========= ============

Synthesis, the views and sign-off write no time file; their minutes are
read from file times. The project's own checks ran beside sign-off. No two
memory-heavy jobs ran side by side; trial-16 and the read-1 trial ran at
four threads beside it up to global route, without detailed routing.

2. Placement, tree and route
============================

.. table:: Stage figures, slow corner

   ====================================== ==============
   Figure                                 Value
   ====================================== ==============
   Port buffers (detailed placement)      269
   Placed setup WNS                       +0.108 ns
   Tree: setup WNS, hold WNS              +0.121, +0.080 ns
   Tree: clock buffers, hold cells        3,676, 1,870
   aclk root after the tree               +0.078 ns from clk
   Global route overflow                  0 on every layer
   Global route wire length               11,107,612 um
   Setup WNS before repair (global route) -0.492 ns, TNS -14.11 ns
   Setup WNS after repair                 +0.001 ns
   Hold after repair (fast)               +0.050 ns
   Antenna nets after the first route     23, 0 after two rounds
   Router markers                         0
   ====================================== ==============

The port buffers moved the worst path before repair at global route from
-0.392 ns (trial-13) to -0.492 ns, on ``u_storage.g_feed[0]``'s stage
address; the repair there closed it as before.

3. ECO rounds
=============

Each round reads the extraction of the database before it.

.. table:: ECO rounds

   ================================ ============ ============ ============
   Figure                           Round 1      Round 2      Round 3
   ================================ ============ ============ ============
   Setup WNS, extracted (slow)      -0.189 ns    -0.370 ns    -0.356 ns
   Setup TNS, extracted             -0.798 ns    -0.370 ns    -0.356 ns
   Hold WNS, extracted (fast)       -0.002 ns    -0.018 ns    +0.024 ns
   Setup WNS after repair, estimate +0.051 ns    +0.059 ns    +0.066 ns
   Clock drivers sized up           62           1            0
   Macros outside the window        12           0            0
   Register clock pins split off    1            1            0
   Macro pins buffered              12           0            0
   aclk mean after clk mean         +0.150 ns    +0.056 ns    -0.008 ns
   aclk root change                 cell 1 by    cell 2 by    none
                                    two          two
   Changed cells                    726          82           20
   Rerouted nets                    1,920        170          44
   Router markers, antenna nets     0, 0         0, 0         0, 0
   ================================ ============ ============ ============

The aclk step converged: round 1 replaced ``aclk_delay_1`` by two
sg13g2_dlygate4sd1_1 (expected +0.005 ns, read +0.056 ns on the next
extraction), round 2 replaced ``aclk_delay_2`` by a sg13g2_dlygate4sd1_1
and a sg13g2_dlygate4sd2_1 (expected +0.014 ns, read -0.008 ns), and
round 3 left it, inside its 0.05 ns margin.

The one failing endpoint of rounds 2 and 3 is the same path, from
``u_storage.g_feed[0].u_feed.request_bank[5]`` to
``u_storage.u_banks.port_address[80]``. Round 1's design repair put a
sg13g2_buf_1 (``wire60055``) on its last, long net, which the extraction
read at 0.94 ns; round 2 split that net again with another
sg13g2_buf_1 (``wire60172``, 0.79 ns), and round 3 sized it to
sg13g2_buf_2. Each round's own estimate read the path as met, because the
nets it changes fall back to wire-load models. On the final database with
the slow view's extraction the path reads +0.11 ns (0.49 ns for
``wire60172``). A round that ends on such a repair is judged only by
sign-off, so the ECO's convergence rests on the last round's sizing.

After the run the ECO was changed to leave sg13g2_buf_1 out of its repair
and was run once by hand on trial-15's routed database (round 1 at twelve
threads, 19.6 minutes, 11.7 GB), then extracted the same way. Its
database reads better on the extraction than trial-15's own round 1:

.. table:: Round 1 output, extracted (slow setup, fast hold)

   ============================== ================ ===================
   Figure                         trial-15 round 1 without sg13g2_buf_1
   ============================== ================ ===================
   Setup WNS                      -0.370 ns        +0.048 ns
   Setup TNS                      -0.370 ns        0
   Hold WNS                       -0.018 ns        -0.012 ns
   Changed cells, rerouted nets   726, 1,920       725, 1,919
   ============================== ================ ===================

The worst setup endpoint is then ``port_address[72]`` at +0.05 ns. The
change has not run in a ``make signoff``.

4. Sign-off
===========

``SIGNOFF PASS rosella: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. Every check passed, DRC included (no marker in
any deck, 93 minutes; density is not checked). The lock was not compared
because the run's checkout had no lock beside it; ``signoff run --only
lock`` in the project's checkout passed (2 of 2). The run wrote its 16
figures to ``runs/signoff.csv``. ``make signoff`` still ended with an
error, because the project's four-state check failed on the final netlist
(section 5).

.. table:: Worst slack by mode and corner, extracted (ns)

   ======== ================== ================== ==================
   Mode     slow setup / hold  typ setup / hold   fast setup / hold
   ======== ================== ================== ==================
   func     +0.065 / +0.087    +2.642 / +0.083    +3.314 / +0.031
   shift    +16.655 / +0.087   +17.550 / +0.083   +18.045 / +0.031
   capture  +13.356 / +0.087   +17.211 / +0.083   +18.045 / +0.031
   ======== ================== ================== ==================

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 746 s
   PASS  slack        63 of 63 items passed, 801 s
   PASS  clocks       33 of 33 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1196 s
         drop/VSS 0.75825 % (at most 1.6), 9.1 mV at clkbuf_8_68_0_clk_regs
         drop/VDD 0.77908 % (at most 1.6), 9.35 mV at clkbuf_3_7_1_clk
   PASS  lvs          12 of 12 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 5581 s
   SIGNOFF PASS rosella: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

Passed: design, bench, size, structure, antenna, coverage, equiv, grid,
placement, gatesim, parasitics, electrical, macros, corners, slack,
crossings, power, mutants, exceptions, constrained, clocks, sdc, ir,
routing, rtl, lvs, drc and goals. The items that trial-13 missed are met:
no clock pin over 150 ps (worst clock slew 94.2 ps), no macro pin over its
slew or capacitance limit, and every switching port buffered. Clock skew
reads 0.837 ns and the port skew 0.466 ns; the sign-off power figure is
163.04 mW (typical, workload activity, with 50.35 mW in the macros).

The paths between the clocks, with the 0.1 ns reserve of case 6 of the
second review, read with propagated clocks in a session of their own for
each corner on the final database and its extraction (worst of each group,
ports included):

.. code-block:: text

   clk to aclk   setup +2.967 ns (slow)   hold +0.153 ns (fast)
   aclk to clk   setup +2.874 ns (slow)   hold +0.234 ns (fast)

trial-13's figures for these paths (+3.410, +0.281, +3.287 and
+0.325 ns) were read by the same script without ``::clock_tree_built``,
so with ideal clocks; the figures above replace them.

5. Own checks
=============

.. table:: Own checks of trial-15

   ======================= ==================================================
   Check                   Result
   ======================= ==================================================
   Scan shift              pass: 8 of 8 chains, 16,387 flip-flops, 4,246
                           shift cycles on the final netlist
   Four-state              RTL and ``synth.v`` pass; final netlist fails:
                           the ID register reads 0 after reset (13,392
                           samples, no unknown control output)
   Layout                  pass, 63 of 63
   Clock                   pass, 43 of 43: aclk mean -0.008 ns from clk,
                           clk skew 0.879 ns, insertion mean 3.562 ns,
                           macro advance 0.50 to 0.66 ns
   Probes                  pass: flag latency at most 5 cycles in the
                           workload run and 8 in the BIST run, bank 6
                           named on a stuck bit, on RTL, ``synth.v`` and
                           the final netlist
   Power                   pass: workload 87.01 mW, virus 134.44 mW, ratio
                           1.545; own drop 12.60 mV VDD (1.05%), 10.00 mV
                           VSS (0.83%)
   ======================= ==================================================

The four-state miss is not a fault of the design. The kit's cell models
carry specify delays of 0.0 on every arc, so ``-gspecify`` changes only
the order of events, and a netlist with clock trees runs as a race: the
same final netlist passes the plain zero-delay run (ID 5253_0102), which
trial-14's netlist failed. Sign-off's gate-level runs pass on it. After
the run the check was changed to run the final netlist with the typical
SDF of the final database, which showed a fault of the bench itself (it
dropped the read request before ``aclk`` reached the AXI input
registers). With the bench fixed, the final netlist of this run passes by
hand (18,009 samples, 0 unknown, ID 5253_0102) and a faulty copy fails
(``runs/checks-1.rst``, section 5). The check stays open in
``signoff/pending`` until a ``make signoff`` runs it.

Hold buffers: 2,466, of which 463 lie in chains that end on macro inputs
(311 A_DIN, 102 A_ADDR, 42 A_BM, 5 B_ADDR, 3 A_REN), as in trial-13.
Every switching port meets one buffer or hold cell; ``tms`` also carries
two antenna diodes. The read registers lie 111 to 156 um from the bank
pins and 230, 428, 484 and 540 um from the flag copies' and lane buffers'
(R13, changed by read-1).

6. Picture
==========

``runs/trial-15-routed.png`` is the GDS of the final database, drawn by
``scripts/gds_picture.py``; ``runs/trial-15-ir-VDD.png`` and
``runs/trial-15-ir-VSS.png`` are the drop maps of ``make power``.
