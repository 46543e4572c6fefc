.. ----------------------------------------------------------------------------
.. eco-round2.rst    Second ECO round on trial-11, run by hand
.. ----------------------------------------------------------------------------

==============================================
eco-round2: second ECO round on trial-11
==============================================

1. Cause
========

The first ECO round of trial-11 read an unscaled extraction (-1.350 ns
before repair) and ended at -0.257 ns on its own estimate, while sign-off
found -3.345 ns on the same database (run signoff-3). Sign-off reads the
slow corner with 12% more wire capacitance, and the chain removal of that
round joined long nets whose parasitics came from one piece.

2. Run
======

The scripts of commit 2b62836 were run by hand on trial-11's ECO database
(``ECO_SOURCE=9_eco ECO_TARGET=9_eco2`` with ``flow/extract.tcl`` and
``flow/eco.tcl``, six threads), outside make, into build/eco2_test. Sign-off
then judged the new database with ``--only slack,electrical,clocks``,
through a copy of the sign-off configuration whose ``odb`` entry names it,
made only for this trial. The scaled extraction read exactly sign-off's
figures before repair:

.. code-block:: text

   extracted wns ns                    -3.345
   extracted tns ns                  -524.689
   extracted hold ns                    0.015
   repaired wns ns                     -0.589
   changed cells                          598
   rerouted nets                         1733
   antenna rounds                           1
   drc markers                              0

3. Results
==========

Sign-off's figures before and after the round are listed below.

.. table:: signoff-3 against the second round

   ================================== ============== ==============
   Figure                             signoff-3      second round
   ================================== ============== ==============
   Setup WNS, func, slow              -3.345 ns      -1.139 ns
   Failing endpoints                  896            232
   Setup TNS                          -524.7 ns      -58.8 ns
   Other modes and corners, hold      met            met
   Slew misses, slow                  144            13
   Capacitance misses, slow           81             50
   Clock pins over 150 ps, typical    6, 167.01 ps   6, 167.03 ps
   ================================== ============== ==============

The worst path is now ``u_storage.g_feed[0].u_feed.stage_address[2]`` to
``request_target[10]`` of the same feed. The round sized cells only, so
the remaining misses need buffering on routed estimates or a repair at
global route that strings no rebuffer chains.
The clock pins are untouched by the round.
