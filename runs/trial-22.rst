.. ----------------------------------------------------------------------------
.. trial-22.rst    The release run for 1.1, whose sign-off was killed
.. ----------------------------------------------------------------------------

==============================
Run trial-22
==============================

Trial-22 was to be release 1.1: ``make signoff SIGNOFF_ARGS=--record
THREADS=12`` from an empty build folder in a fresh clone of commit
1971206, with the locked limits beside the clone, started at 11:34. Its
flow, constraints, RTL and testbench equal those of run trial-21 (commit
9e87a1d); the commits between add records and scripts under ``runs/``
only.

Every stage ran and the project's own checks passed, but sign-off did not
finish: at 14:33 the kernel's out-of-memory killer stopped the ``signoff``
process (11.8 GB resident) while two side runs of run setup-1 (an ECO
round and a route stage, about 20 GB together) ran beside it, and ``make
signoff`` exited 2 at 15:13 with no verdict. The side runs were started
without knowing sign-off's peak, and nothing kept memory for it. So
trial-22 is not a release, and it has no sign-off verdict. Sign-off was
started again by hand on the same build folder at 15:25 (``signoff run
signoff/rosella.toml -j 12 --record``) and stopped five minutes later, so
that the setup attempts of run setup-1 could finish in the session: a
verdict on a resumed run would not have made a release either, and the
databases it would have judged equal trial-21's, which passed sign-off and
the release bars. That equality is a reason, not a verdict.

1. The rebuild repeats
======================

Trial-22 and trial-21 both started from an empty build folder at twelve
threads, on different commits of the same flow and on different days.
Their databases after the route stage, after each of the three ECO
rounds and at the end are equal byte for byte (``cmp`` on
``8_route.odb``, ``9_eco.odb``, ``9_eco2.odb``, ``9_eco3.odb``,
``final.odb``, ``final.def`` and ``final.v``); the GDS differs only in its
header's date (KLayout's ``LayoutDiff`` finds the layouts equal), and of
the views only the SPEF files differ, in their date line. So the ECO
stage ran twice from one routed database and gave the same figures in
every round:

.. table:: ECO rounds, trial-22 and trial-21 (identical)

   =========  ==================  ==================  ========  =======  =========
   Round      Extracted in (ns)   Repaired (ns)       Changed   Strong   Rerouted
              setup / hold        setup / hold        cells     moved    nets
   =========  ==================  ==================  ========  =======  =========
   1          -0.144 / -0.063     +0.069 / +0.030     866       53       2,203
   2          -0.053 / -0.034     +0.012 / +0.031     94        4        218
   3          +0.029 / +0.005     +0.073 / +0.031     11        0        28
   =========  ==================  ==================  ========  =======  =========

The ECO check passed in all six sessions (three modes at two corners),
with no limit miss and at most five pins within 2% of a limit. In the
clean rebuild of release 1.0, round 2 differed between runs because the
macro pin buffers were numbered in the order of SWIG handles, which
address randomization changes (run det-1); the flow sorts them by pin
name since. Run det-1 found no other source of difference, and this pair
of runs shows none through the whole flow at twelve threads, so the repair
margins need not cover a spread between runs. The thread count was not
varied.

.. table:: Stages of trial-22 (twelve threads, with side runs at lower priority)

   ==============================  =========  =========
   Stage                           Minutes    Peak (GB)
   ==============================  =========  =========
   Synthesis to detailed place     15         1.5
   Tree                            7.9        2.1
   Route                           62.9       15.5
   ECO round 1                     31.0       12.7
   ECO round 2                     19.0       12.9
   ECO round 3                     10.4       11.7
   Four extractions, ECO check     5          0.7
   Final and views                 7          1.3
   Own checks beside sign-off      63         3.8
   ==============================  =========  =========

2. Own checks
=============

The own checks of ``make signoff`` ran to the end and passed: scan shift
(8 of 8 chains), four-state on the RTL, the synthesized netlist and the
final netlist with the typical SDF, the layout check (read pin buffers:
480 pins, farthest 62.6 um; strong clock cells apart: 3,855 cells, none
too close), the clock check (``clk`` insertion mean 3.553 ns, max 4.126,
skew 0.926 ns), the macro probes and ``make power`` (virus 134.93 mW,
workload 87.17 mW, ratio 1.548; own worst drop 8.31 mV VDD and 8.57 mV
VSS). These are trial-21's figures, as the equal databases make them.
