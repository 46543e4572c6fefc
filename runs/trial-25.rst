.. ----------------------------------------------------------------------------
.. trial-25.rst    Second release 1.2 run, stopped after route
.. ----------------------------------------------------------------------------

==========================================
trial-25: release 1.2 run, stopped
==========================================

1. Run
======

trial-25 is ``make signoff SIGNOFF_ARGS=--record THREADS=12
CLOCK_PLAN=1`` in a fresh clone of commit 07b68e8 with the locked limits
beside it, from an empty build folder, started at 23:38 as the release
1.2 run. Its flow is trial-24's with the four-state check's SDF
preparation fixed (no SDF file for tiles without a cell) and ``make
signoff`` running the own checks first and then sign-off alone at eight
jobs, with the machine's memory logged. The RTL and testbench are the
frozen ones.

2. Stages
=========

Every stage through route repeated trial-24's figures. The tree stage
read a register mean of 2.454 ns, a spread of 0.409 ns, 19 gates fed, 372
delay cells, 3,719 clock buffers, 1,158 hold cells and +0.041 ns of setup.
The route stage read:

.. code-block:: text

   global route wns ns                 -0.780
   global route hold ns                -0.052
   repaired wns ns                     -0.005
   repaired hold ns                     0.050
   antenna rounds                           2
   antenna diodes                         302
   fill cells                           63890
   decap cells                         180506
   drc markers                              0
   all nets routed                        yes

.. table:: Stage times, trial-25 against trial-24

   ==================== ============ ============
   Stage                trial-25     trial-24
   ==================== ============ ============
   Global placement     12.6 min     n/r
   Detailed placement   5.0 min      n/r
   Clock tree           21.9 min     n/r
   Route                202 min      117 min
   Route peak memory    20.1 GB      20.4 GB
   ==================== ============ ============

The route stage took 202 minutes against trial-24's 117, while Verilator
builds, bench runs, a coverage and mutant run at two to three jobs and a
global placement at two threads shared the machine's 15 cores with its
twelve threads (load 12.5 to 14.5).

3. Stop
=======

The run was stopped at 03:54 as ECO round 1 began. At trial-24's pace
the three ECO rounds (105 minutes), final and views (about 20), the own
checks (about 40) and sign-off at eight jobs (about 80) would have ended
after the machine's time had run out, so no verdict could come from it. Sign-off's
memory at eight jobs alone and the DRC, LVS and drop checks with the
decap cells were therefore not judged. A release run needs the machine to
itself for its whole length: with trial-24's stage times it takes
about seven hours to the verdict.
