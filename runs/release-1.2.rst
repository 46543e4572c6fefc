.. ----------------------------------------------------------------------------
.. release-1.2.rst    Release 1.2 of the block
.. ----------------------------------------------------------------------------

==============================
Release 1.2
==============================

Release 1.2 is the layout of the RTL changed after freeze (run mend-1) with
release 1.1's flow. It is one ``make signoff SIGNOFF_ARGS=--record
THREADS=12`` from an empty build folder at commit f3f5006, in a fresh
clone with the locked limits beside it (``signoff lock`` passed). It
started at 14:21 and exited 0 at 19:48 (5 hours 27 minutes), with nothing else
running beside it but document edits and, during the own checks, the
layout picture and a read of the final database's read registers. Sign-off gave SIGNOFF PASS with 29
checks passed (N/A frozen, rebuilt, levels, faults, and record, which
``--record`` writes rather than compares), and every own check passed in
the same run. Its figures are recorded in ``runs/signoff.csv`` at commit
c446e8a, whose only change from f3f5006 is that file.

``signoff run signoff/rosella.toml --release -j 12 --out
build/signoff-release`` then ran on the same build folder at commit
c446e8a from 20:01 to 20:27 (exit 0). It ran every check again; the
excerpt gives the lock, DRC, goals and record lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1572 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=166.76 period_ns=9.708 setup_slack_ns=0.096345 hold_slack_ns=0.047336 ...
   SIGNOFF PASS rosella: 30 passed; not applicable: frozen, rebuilt, levels, faults

With SIGNOFF PASS under the release bars and every own check passing in
the run, release 1.2 is signed off. ``tb/pending`` is empty.

1. What changed after release 1.1
=================================

* The RTL carries four mends, each called for by a test of the bench that
  failed on the frozen RTL (run mend-1, ``runs/mend-1.rst``; runs table
  row mend-1): a line enabled again with other settings runs on them; a
  started line hands out only its own codewords; a line keeps at most
  eight codewords between hand-out and output; and the lane feed and
  hand-out keep the two lanes at 205.34 MB/s on the capacity run of the
  specification, section 4.8 (200.58 MB/s on the frozen RTL).
* The flow is release 1.1's (``CLOCK_PLAN`` unset). The configuration's
  added power a bank in the drop analysis is 3.94 mW, from the mended
  RTL's 3.819 bank accesses a cycle in the virus run (run trial-26 failed
  ``make power`` on the earlier 3.96 mW).
* The die, core and all 286 pins equal release 1.1's
  (``runs/trial-26/compare_pins.py``, run trial-26), so the block's
  abstract outline and pins are unchanged for its users.

2. The run repeats
==================

Release 1.2's synthesized netlist and every database after it equal run
trial-26's byte for byte (``cmp`` on ``synth.v``, ``1_floorplan.odb``,
``2_scan.odb``, ``3_pdn.odb``, ``4_global_place.odb``,
``5_detail_place.odb``, ``7_cts.odb``, ``8_1_repaired.odb``,
``8_route.odb``, ``9_eco.odb``, ``9_eco2.odb``, ``9_eco3.odb``,
``final.odb``, ``final.v``, ``final.def``), both made at twelve threads
from empty build folders, one at commit 7830257 and one at f3f5006, which
differ only in the added bank power of the drop analysis and in the
specification's text. So the flow repeats on the mended RTL as it did on
the frozen one (``runs/release-1.1.rst``, section 2), and the layout that
sign-off judged is trial-26's.

3. Figures
==========

The layout picture, ``runs/release-1.2-routed.png``, is
``scripts/gds_picture.py`` on the release's ``final.gds`` with the
platform's layer properties; the drop maps ``runs/release-1.2-ir-VDD.png``
and ``runs/release-1.2-ir-VSS.png`` are ``make power``'s. Every read
register lies 34.6 to 42.5 um from its macro pin (``scripts/read_distance.py``
on the final database).

.. table:: Release 1.2 against release 1.1

   ================================  ================  =========================
   Figure                            Release 1.2       Release 1.1
   ================================  ================  =========================
   Setup, func slow                  +0.096 ns         +0.199 ns
   Hold, worst (func fast)           +0.047 ns         +0.035 ns
   Setup, capture slow               +13.578 ns        +13.426 ns
   Setup, capture typical            +17.355 ns        +17.250 ns
   Sign-off drop VDD                 9.43 mV           9.21 mV
   Sign-off drop VSS                 9.25 mV           9.10 mV
   Own drop VDD                      8.88 mV           8.23 mV
   Own drop VSS                      8.28 mV           8.60 mV
   Workload power (make power)       90.14 mW          86.96 mW
   Virus power (make power)          139.72 mW         134.71 mW
   Virus to workload                 1.550             1.549
   Power, sign-off                   166.76 mW         163.29 mW
   Synthesized cells                 115,618           112,902
   Cell area                         2.419 mm2         2.338 mm2
   Wire length                       8.900 m           8.415 m
   Clock skew (sign-off)             0.737 ns          0.814 ns
   Register skew (clock check)       0.773 ns          0.854 ns
   Hold cells, final netlist         3,013             2,390
   Decode rate, capacity run         205.34 MB/s       206 MB/s (earlier capacity run)
   ================================  ================  =========================

4. Setup margin
===============

Setup at the slow corner is +0.096 ns, against +0.199 ns in release 1.1.
The worst path runs from ``u_storage.oldest_sequence[1]`` to
``u_storage.work[14]`` through the address generator's line-state logic,
some 30 cells, and starts with a hold cell (sg13g2_dlygate4sd3_1,
0.66 ns) that the hold repair put on one branch of the register's output
for a short path through that branch. The ECO rounds did not reach their 0.2 ns repair margin on
this RTL:

.. table:: ECO rounds of release 1.2 (own extraction of the round before, slow setup and fast hold)

   =====  ==================  ==================  ========  =========
   Round  Extracted in (ns)   Repaired (ns)       Changed   Rerouted
          setup / hold        setup / hold        cells     nets
   =====  ==================  ==================  ========  =========
   1      -0.553 / -0.186     -0.041 / +0.050     1,996     3,614
   2      -0.366 / -0.058     -0.096 / +0.051     206       477
   3      -0.438 / +0.047     -0.233 / +0.050     10        39
   =====  ==================  ==================  ========  =========

The third round started at -0.438 ns on flag copy 1's collar path (a net
of 480 um half-perimeter routed as 1,709 um) and resized it; its reroute
took the block to +0.096 ns, which sign-off reads on the same
extraction. A round's repaired figure is an estimate before its reroute;
here the reroutes moved setup by up to +0.33 ns, more than the -0.12 to
+0.03 ns seen in release 1.1. The verdict repeats because the flow
repeats byte for byte at a fixed thread count (section 2); the margin is
listed under Open in the README.

5. Hold cells
=============

The final netlist holds 3,013 hold cells (release 1.1: 2,390): 1,567 on
scan paths, 537 on macro inputs, 338 register to register by clock skew,
320 register to register by path hold and 251 other; by stage 2,303 after
the tree, 2,769 after the route stage's repair, then 2,857, 3,010 and
3,013 after the ECO rounds (``make hold_report``).

6. Run times
============

.. table:: Release 1.2, twelve threads (synthesis is outside the stage times)

   ==============================  =========  =========
   Step                            Minutes    Peak (GB)
   ==============================  =========  =========
   Synthesis to the clock tree     17.1       2.2
   Route                           59.8       14.0
   ECO round 1                     38.8       13.7
   ECO round 2                     18.8       13.3
   ECO round 3                     17.6       13.1
   Four extractions                3.3        0.7
   Final                           0.8        1.3
   Own checks                      61       
   Sign-off                        95       
   ==============================  =========  =========
