.. ----------------------------------------------------------------------------
.. trial-26.rst    The mended RTL laid out with release 1.1's flow
.. ----------------------------------------------------------------------------

==============================================
trial-26: the mended RTL, release 1.1's flow
==============================================

1. Run
======

trial-26 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` in a fresh
clone of commit 7830257 with the locked limits beside it (``signoff lock``
passed), from an empty build folder, started at 06:00. It lays out the
RTL changed after freeze (run mend-1: line re-enable, hand-out in the
start cycle, eight codewords in flight a line, lane feed and hand-out)
with main's default flow, which is release 1.1's (``CLOCK_PLAN`` unset).
It was meant as the release 1.2 run. It signed off, but one own check
failed on a configuration figure (section 5), so ``make signoff`` exited 1
and it is not a release.

2. Stages
=========

.. table:: Stage times, trial-26, twelve threads

   ====================== ========= =========
   Stage                  Seconds   Peak (GB)
   ====================== ========= =========
   Synthesis              about 150
   Floorplan              9         0.3
   Grid                   62        0.7
   Global placement       474       1.5
   Detailed placement     90        1.4
   Clock tree             326       2.2
   Route                  4,038     14.2
   ECO round 1            3,058     13.2
   ECO round 2            1,562     13.2
   ECO round 3            1,383     12.6
   Four extractions       250       0.7
   Final                  64        1.3
   ====================== ========= =========

The flow ended at about 09:25, the own checks ran from then to 10:47 and
sign-off from 10:47 to 12:40. Beside the ECO rounds, a global-route trial
on a copy ran (section 6; its times were not kept), and from 10:22 to
11:14 a fourth ECO round on a copy at four threads ran beside the own
checks and the first half hour of sign-off. Route took 67 minutes against
release 1.1's 46 and the ECO rounds 51, 26 and 23 minutes against 27, 9
and 8; how much of that is the side work and how much the mended RTL is
not separated.

Figures of the stages, as the stage logs print them:

.. code-block:: text

   clock tree   register latency 3.778 ns, spread 1.176 ns, 3,771 clock
                buffers, 1,888 hold cells, setup +0.054 ns, hold +0.080 ns
   route        global route wns -0.950 ns, hold -0.281 ns
                repaired wns -0.009 ns, hold +0.047 ns
                0 overflow, 257 antenna diodes, 228,370 fill cells,
                0 router markers, all nets routed
   ECO round    extracted wns / hold       repaired wns / hold   changed cells
     1          -0.553 / -0.186 ns         -0.041 / +0.050 ns    1,996
     2          -0.366 / -0.058 ns         -0.096 / +0.051 ns      206
     3          -0.438 / +0.047 ns         -0.233 / +0.050 ns       10
   each round   0 router markers, 0 antenna nets, all nets routed
   ECO check    0 limit misses in func, shift and capture at both corners

Round 1 delayed 473 early leaves with 1,058 delay cells and sized 55
clock drivers. A round's "extracted" figures are those of the database it
starts from, on that database's extraction; its "repaired" figures are
estimates before its reroute. The last database is judged by the fourth
extraction, which sign-off reads too (section 4).

3. Floorplan
============

The mended RTL has 115,618 synthesized cells (the frozen RTL 112,902),
52.57% of the core at the floorplan. The die, core and all 286 block pins
of trial-26's floorplan equal release 1.1's (``runs/trial-26/compare_pins.py``
on the two ``1_floorplan.odb``; the script exits 1 on a copy with one pin
moved), so the block's outline and pins are unchanged for its users.

4. Sign-off
===========

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, coverage,
         equiv, crossings, grid, power, parasitics, electrical (28 of 28),
         slack (63 of 63), corners, gatesim (24 of 24), ir, lvs (12 of 12),
         exceptions, constrained, clocks, sdc, macros, routing, mutants,
         rtl, drc (3 of 3, 6,781 s), goals
   figures: bench_decode_mbps=205.34 synth_cells=1.1562e+05 power_mw=166.96
            setup_slack_ns=0.096345 hold_slack_ns=0.047336 ...
   SIGNOFF PASS rosella: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures, trial-26 against release 1.1

   ================================== ============ ============
   Figure                             trial-26     release 1.1
   ================================== ============ ============
   Setup, func slow                   +0.096 ns    +0.199 ns
   Hold, worst (func fast)            +0.047 ns    +0.035 ns
   Setup, capture slow / typical      +13.578 /    +13.426 /
                                      +17.355 ns   +17.250 ns
   Drop VDD / VSS                     9.43 /       9.21 /
                                      9.26 mV      9.10 mV
   Power, workload activity           166.96 mW    163.29 mW
   Clock skew (sign-off)              0.737 ns     0.814 ns
   Register skew (clock check)        0.773 ns     0.854 ns
   DRC, LVS, router markers           0, clean, 0  0, clean, 0
   ================================== ============ ============

The worst setup path ends at ``u_storage.work[14]`` from
``u_storage.oldest_sequence[1]``. Setup in the capture mode is above
release 1.0's (+13.508 and +17.308 ns) at both corners. The least free
memory while sign-off ran at eight jobs was 7.5 GB, at 11:15.

5. Own checks
=============

Scan shift passed (8 of 8 chains, 16,643 flip-flops), the four-state
check passed on the RTL, the synthesized netlist and the final netlist,
the layout check 66 of 66 (chains 2,080 to 2,081 flip-flops, 480 read pin
buffers at most 66.5 um away, 3,934 strong clock cells with no close
pair), the clock check 43 of 43 (``clk`` insertion mean 3.655 ns, max
4.189, skew 0.773 ns; ``aclk`` -0.029 ns against ``clk``; macro advance
+0.543 to +0.675 ns), the hold-cell report ran (3,013 hold cells in the
final netlist: 1,567 on scan paths, 537 on macro inputs, 658 register to
register, 251 other; by stage 2,303, 2,769, 2,769, 2,857, 3,010, 3,013),
and the probes passed on the RTL, synthesized and final netlists.

``make power`` failed:

.. code-block:: text

   virus / workload                         1.550      >= 1.2  pass
   bank accesses per cycle                  3.819
   added power per bank mW                  3.960       3.937  FAIL
   VDD worst drop mV                        8.890       19.20
   VSS worst drop mV                        8.280       19.20
   FAIL macro_mw of 3.96 mW does not match (banks - accesses) x 6.37 mW / banks = 3.937
   POWER FAIL

The configuration's added power a bank, 3.96 mW, was derived from the
frozen RTL's 3.782 bank accesses a cycle in the virus run; the mended
RTL's virus run keeps 3.819 going, which gives 3.94 mW. Workload power
read 90.138 mW, virus power 139.72 mW. The setting was brought to
3.94 mW at commit f3f5006, with the specification's drop section.

6. A misread figure and two trials it led to
============================================

The third ECO round's starting figure, -0.438 ns, was at first taken for
the run's setup. Its path runs from flag copy 1's ``A_DOUT`` through the
read buffer and four gates to the copy's collar register ``mismatch[0]``
over a net of 480 um half-perimeter routed as 1,709 um (893 um on
Metal5, 579 um on Metal4), since the collar registers of both flag
copies sit east of the copies (x 1,300 to 1,400 um). The round resized
that path and rerouted it, and the fourth extraction, which sign-off
reads, gives +0.096 ns on the whole block, with that register at
+0.334 ns on its other bit; so the run had no setup miss. Two trials on
copies were made on the misreading before that was found. Neither is in
the flow.

- Global route with layer values fitted to this run's extraction
  (``runs/trial-26/net_lengths.py`` and ``fit_layer_rc.py`` on the routed
  database and its slow extraction, 14,497 nets over 20 um; the fitted
  values are in ``runs/trial-26/layer_rc.tcl``): 0.44 ohm/um on every
  layer, 20 ohm a via and 0.168, 0.193, 0.182 and 0.212 fF/um on Metal2
  to Metal5 at the slow corner, where the platform's values take
  0.086 fF/um on Metal5 and 0.63 to 2.5 ohm/um. Extracted over estimated
  capacitance by a net's longest layer is 1.03, 1.09, 1.21 and 1.81 for
  Metal2 to Metal5. The route stage run with them (``flow/route.tcl``
  with ``layer_rc.tcl`` sourced after the corners are read, stopped
  after the repair) read -1.306 ns at global route and -0.022 ns after
  repair. So the global-route estimate of Metal5 wire is about half its
  extracted capacitance on this block.
- A fourth ECO round that buffers long nets on failing paths: it read
  +0.096 ns from the third round's extraction, found no failing path
  and changed 2 cells.

7. Not run
==========

``signoff run --release`` was not run, as trial-26 is not a release.
Release 1.2 (``runs/release-1.2.rst``), run at commit f3f5006 with the
setting corrected, gave the same databases byte for byte and is signed
off.
