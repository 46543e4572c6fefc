.. ----------------------------------------------------------------------------
.. trial-33.rst    make signoff on main's RTL from an empty build folder
.. ----------------------------------------------------------------------------

==================================================================
trial-33: make signoff on main's RTL
==================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=14`` from an empty build
folder, in a fresh clone at commit c41f3a8 with the locked limits beside
it (``signoff lock`` passed), started at 03:59 with nothing else running
beside it but document edits, the layout picture, and one timing session
and one database read on the finished databases (section 4). It is the
first run of main's RTL (every mend after release 1.2) with main's flow
to the end. It is not a release: sign-off failed on one setup endpoint,
and the own clock check failed on the mean register insertion.

1. Stages
=========

================================ ============ =========================================
Stage                            Wall time    Figures
================================ ============ =========================================
Synthesis                        3 min        130,405 cells, 3.876 mm2
Floorplan, scan, grid            1.5 min      56.35% utilization at the floorplan
Global and detailed placement    10 min
Tree                             8 min        register latency 4.280 ns, spread 1.205 ns,
                                              107 delay buffers, setup -0.014 ns,
                                              hold +0.080 ns with 2,767 hold cells
Route                            57 min,      global-route WNS -0.632 ns, repaired
                                 19.4 GB      +0.006 ns, hold +0.050 ns; 2,416 slew
                                              cells; 18 cells on the ``scan_en`` tree;
                                              323 diodes, 0 markers
ECO round 1                      28 min       extracted -0.495 ns, repaired +0.211 ns;
                                              15 early leaves, 875 changed cells;
                                              12 macros outside the advance window
ECO round 2                      18 min       extracted -0.073 ns, repaired +0.189 ns;
                                              1 macro outside the window
ECO round 3                      9 min        extracted -0.047 ns, repaired +0.215 ns;
                                              7 changed cells, 38 nets rerouted
ECO check                        (6 sessions) 0 misses in every mode at both corners
Final, views                     about 10 min
Own checks                       about 55 min see section 2
Sign-off, -j 8                   from 07:25   see section 3
================================ ============ =========================================

The ECO check passes in all six sessions, with two pins within 2% of a
limit (``_108380_/Y`` at a fanout of 8 against 8, and the flag copy 0
macro's ``A_REN`` at 0.5924 ns against 0.5952 ns, slow corner). The
repair after global route and each ECO round now run ``repair_design``
once more with ``scan_en`` freed from its functional-mode case analysis
(commit c41f3a8); at the route stage that repair put 18 buffers on the
``scan_en`` tree, and no capture-mode capacitance or slew miss is left.

2. Own checks
=============

* Scan shift: PASS, 8 of 8 chains of 2,493 flip-flops (19,944 in all).
* Four-state: PASS on the RTL, the synthesized netlist and the final
  netlist with the typical SDF (0 unknown, 0 messages).
* Layout check: PASS, 66 of 66.
* Clock check: **FAIL**, 42 of 43. The ``clk`` register insertion has a
  mean of 4.186 ns (min 3.661, max 4.558) against at most 4.00 ns
  (specification, section 12.1). Skew 0.897 ns (at most 0.97), aclk
  against clk -0.001 ns (within 0.1), macro advance +0.509 to +0.674 ns on
  all 14 macros (0.45 to 0.75).
* Hold cells: 3,569 in the final netlist (tree 3,100, route 272, ECO
  rounds 153, 43 and 1); by cause: macro input 758, scan path 2,190,
  register to register by skew 205 and by path 271, other 145.
* Probe check: PASS, 9 of 9 (workload, interleave and BIST on the RTL,
  the synthesized and the final netlist; flag writes at most 5 cycles
  after the last tone, 8 in the BIST run; bank 6 named).
* Power: PASS. Workload 95.367 mW, capacity 124.900 mW, virus 146.320 mW
  (1.534 times the workload), 4.038 bank accesses a cycle with 3.80 mW
  added a bank; own drop 8.30 mV VDD and 8.21 mV VSS (0.69% and 0.68%,
  limit 1.6%).

3. Sign-off
===========

Every check passed but ``slack``: lock, design,
size, bench, placement, structure, antenna, coverage, crossings, equiv,
parasitics, electrical (28 of 28), grid, corners, power, exceptions,
constrained, clocks (33 of 33), sdc, lvs, ir, macros, gatesim (24 of 24),
routing, mutants, rtl, drc and goals. ``slack`` passed 62 of 63 items:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 846 s
         fail setup/func/slow_1p08V_125C: -0.006672 ns (at least 0),
         u_storage.probe_line[1]$_DFF_PN0_/Q to
         u_storage.probe_last_symbol[9]$_DFF_PN0_/D; 1 of 41842 endpoints
         miss, by 0.006672 ns in all

DRC passed (3 of 3 items, 5,998 s). The run's last lines:

.. code-block:: text

   figures: bench_line_mbps=68.21 bench_decode_mbps=205.89
     bench_bank_accesses_per_cycle=4.038 synth_cells=1.3039e+05
     die_area_um2=7.1663e+06 core_area_um2=7.0473e+06
     cell_area_um2=2.7534e+06 wire_length_um=9.6691e+06 power_mw=171.86
     period_ns=9.708 setup_slack_ns=-0.006672 hold_slack_ns=0.031656
     timed_endpoints=1.8605e+05 exceptions=21 excepted_endpoints=294
     max_delays_ns=74.708
   SIGNOFF FAIL rosella (not signed off): 28 passed; failed: slack;
     not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 2. The least available memory during sign-off was
11.6 GB (36.8 GB used, at 08:00). ``--record`` wrote these figures to
``runs/signoff.csv``, which is committed with them, so a later run of
main is compared with main's design rather than with release 1.2's.

4. The setup miss
=================

The project's own extraction of the last round (``9_eco3_slow.spef``,
read by OpenSTA with the functional SDC at the slow corner on
``9_eco3.odb``) gives the same path and the same slack, -0.0067 ns, so
the flow had the figure after its last extraction, where only the
electrical limits are checked. Round 3 had repaired the same endpoint
from -0.047 to +0.215 ns on its estimates; the reroute of its 38 nets
took that back.

The path runs from ``probe_line[1]`` through the probe's symbol compare
and carries seven ``sg13g2_buf_1`` cells in series, ``rebuffer71052`` to
``rebuffer71059``, each with a fanout of 1, 0.71 ns in all. A read of the
route, ECO 1, ECO 2 and ECO 3 databases finds the ten cells
``rebuffer71050`` to ``rebuffer71059`` in each: they come from the route
stage's first timing repair after global route, which buffers, and the
chain removal of the route stage runs only ahead of global route. The
ECO rounds repair without buffering and leave them.

5. What this run leaves open
============================

* Sign-off setup: -0.0067 ns on one endpoint in func at the slow corner.
  The flow has no step that judges setup on the last round's extraction,
  and no step that removes rebuffer chains made after global route.
* Clock insertion: mean 4.186 ns against 4.00 ns. The tree stage gives
  4.280 ns; its trunk to the register tree passes seven
  ``delaybuf_*_clk`` cells (``delaybuf_100_clk`` to ``delaybuf_106_clk``,
  1.02 ns at the slow corner in sign-off's report) that the tree builder
  adds to hold the register tree to its tree of clock-gate pins (run
  trial-31, section 1 of ``runs/trial-31.rst``).
* Neither miss is mended in this run; both need a layout run to judge.

The layout picture is ``runs/trial-33-routed.png`` (``scripts/gds_picture.py``
on ``final.gds``), the drop maps ``runs/trial-33-ir-VDD.png`` and
``runs/trial-33-ir-VSS.png`` are ``make power``'s.
