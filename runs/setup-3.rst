.. ----------------------------------------------------------------------------
.. setup-3.rst    ECO rounds with every move before the last, on trial-34's route
.. ----------------------------------------------------------------------------

==============================
Run setup-3
==============================

Trial-34 repaired setup by sizing alone in every ECO round and its last
extraction read -0.0088 ns on ``u_storage.probe_last_symbol[9]``
(``runs/trial-34.rst``). This run starts the three ECO rounds again on
trial-34's routed database (``8_route.odb`` and its extraction), with
every move but buffering in rounds 1 and 2 and sizing alone in the last
round, as ``flow/eco.tcl`` now does. ``runs/setup-3/eco_rounds.sh`` ran as
committed (``bash runs/setup-3/eco_rounds.sh <trial-34's build/rosella>
<work folder> 8``), at eight threads beside trial-34's own checks, from
18:33.

1. Round 1
==========

Round 1 took 94 minutes at eight threads (trial-34's, at fourteen: 23),
most of it in the detailed router's stubborn tiles and in the reroute after
the antenna repair; it ended with 0 markers. ``runs/setup-3/round1.txt``
holds its repair table, its summary and the worst func endpoint that
round 2 read on round 1's extraction.

.. table:: Round 1 on trial-34's routed database (ns, func, slow corner)

   ===================================  ================  ================
   Figure                               Sizing alone      Every move but
                                        (trial-34)        buffering
   ===================================  ================  ================
   Extracted before the round           -0.657            -0.657
   Changes                              780 cells         22 sized, 22 pin
                                                          swaps; 776 cells
   Repaired (the round's figure)        -0.559            +0.038
   Worst endpoint on its extraction     -0.075            -0.00 (under
                                                          0.005 ns)
   ===================================  ================  ================

Both worst endpoints are ``u_storage.probe_last_symbol[9]``. With every
move, round 1's figure was 0.04 ns more than its extraction gave; with
sizing alone its extraction gave 0.48 ns more than its figure, for
reasons this run did not trace.

2. What was not run
===================

Rounds 2 and 3, their extractions and the setup read were still running
when the session ended, and have no figures. The flow's change (every
move but buffering before the last round, sizing alone in it) rests on
round 1 here and on run setup-2, where the last round alone, with sizing,
took trial-33's -0.047 ns to +0.103 ns on its extraction. A full run is
needed to judge it.
