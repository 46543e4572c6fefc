.. ----------------------------------------------------------------------------
.. trial-34.rst    make signoff on main's RTL, tree pitch 300 um, sizing-only ECO
.. ----------------------------------------------------------------------------

==================================================================
trial-34: main's RTL with the tree pitch and ECO changes
==================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=14`` from an empty build
folder, in a fresh clone at commit 0963165 with the locked limits beside
it (``signoff lock`` passed), started at 15:33. Against trial-33 (commit
c41f3a8) the flow buffers the tree's wires every 300 um rather than
200 um (run clock-2) and every ECO round repairs setup by sizing alone
(run setup-2). Synthesis, floorplan and placement gave the same
``synth.v`` and ``5_detail_place.odb`` as trial-33, byte for byte.

At 18:38, during the own checks, the top-level make was stopped: a
watcher meant to stop the run where sign-off starts, to leave memory for
run setup-3 (sign-off has peaked near 37 GB, an ECO round at 14 GB, on
47 GB), matched the make recipe's command line instead. The own checks,
already running under their own make, went on to the end in the same
log. **Sign-off was not run** on this build, so the run has no sign-off
verdict; it is not a release.

1. Stages
=========

================================ ============ =========================================
Stage                            Wall time    Figures
================================ ============ =========================================
Synthesis                        n/r          130,405 cells, 3.876 mm2 (as trial-33)
Floorplan, scan, grid            1.3 min      56.355% utilization at the floorplan
Global and detailed placement    10.4 min     same database as trial-33
Tree                             7.4 min      register latency 3.822 ns, spread 1.336 ns
                                              (macro pins counted), 102 delay buffers,
                                              setup +0.007 ns, hold +0.080 ns with
                                              2,585 hold cells
Route                            61.5 min,    global-route WNS -0.613 ns, repaired
                                 15.8 GB      +0.003 ns, hold +0.050 ns, no overflow;
                                              2,413 slew cells; 293 diodes, 0 markers
ECO round 1                      22.9 min     extracted -0.657 ns, repaired -0.559 ns;
                                              58 early leaves, 780 changed cells;
                                              10 macros outside the advance window
ECO round 2                      18.8 min     extracted -0.075 ns, repaired -0.017 ns;
                                              137 changed cells, 2 macros outside
ECO round 3                      11.2 min     extracted -0.009 ns, repaired -0.009 ns;
                                              13 changed cells
ECO check                        (6 sessions) 0 misses and no pin within 2% of a limit,
                                              every mode at both corners
Final, views, own checks         about 80 min see section 2
Sign-off                         not run      see above
================================ ============ =========================================

Every ECO round's worst endpoint was ``u_storage.probe_last_symbol[9]``
(``setup_before.rpt`` of each round), the endpoint that trial-33 missed.
Its path runs 25 logic cells and 6 buffers from ``u_storage.probe_line[1]``, most of
them of a cell (``sg13g2_a221oi``, ``sg13g2_o21ai``, ``sg13g2_xor2``,
``sg13g2_xnor2``, ``sg13g2_nand3``, ``sg13g2_a22oi``) that the library has
in one size only, so sizing alone could not repair it: round 3 found
nothing to change on it. The project's own extraction of round 3
(``9_eco3_slow.spef``, func, slow corner, read with
``runs/setup-2/setup.tcl``) gives **-0.0088 ns** on that endpoint, and
+0.23 ns on the next one (``u_storage.line_state[490]``).

2. Own checks
=============

All own checks passed.

* Scan shift: PASS, 8 of 8 chains, 19,944 flip-flops.
* Four-state: PASS on the RTL, the synthesized netlist and the final
  netlist with the typical SDF (0 unknown, 0 messages).
* Layout check: PASS, 66 of 66.
* Clock check: **PASS**, 43 of 43. ``clk`` register insertion mean
  3.630 ns (min 3.189, max 4.059) against at most 4.00 ns; skew 0.870 ns
  (at most 0.97); ``aclk`` against ``clk`` -0.023 ns (within 0.1); macro
  advance +0.530 to +0.677 ns over all 32 macro clock pins (0.45 to 0.75).
* Hold cells: 3,327 in the final netlist (tree 2,791, route 411, ECO
  rounds 19, 96 and 10); by cause: macro input 612, scan path 2,119,
  register to register by skew 200 and by path 242.
* Probe check: PASS, 9 of 9 (workload, interleave and BIST on the RTL,
  the synthesized and the final netlist).
* Power: PASS. Workload 94.927 mW, capacity 124.430 mW, virus 145.820 mW
  (1.536 times the workload), 4.038 bank accesses a cycle; own drop
  8.250 mV VDD and 9.380 mV VSS (0.688% and 0.782%, limit 1.6%).

3. What this run leaves open
============================

* Setup: -0.0088 ns on ``u_storage.probe_last_symbol[9]`` on the own
  extraction of the last round; sign-off's reading was not taken.
* Sign-off as a whole: not run on this build.

The clock check's insertion miss of trial-33 is closed on this build.
The layout picture is ``runs/trial-34-routed.png``
(``scripts/gds_picture.py`` on ``final.gds`` with the platform's layer
properties), the drop maps ``runs/trial-34-ir-VDD.png`` and
``runs/trial-34-ir-VSS.png`` are ``make power``'s.
