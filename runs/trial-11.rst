.. ----------------------------------------------------------------------------
.. trial-11.rst    Closure round with repair after global route and ECO
.. ----------------------------------------------------------------------------

==============================================
trial-10 and trial-11: closure round
==============================================

1. Causes
=========

Run signoff-1 judged trial-6r, whose flow had no repair after the clock
tree, so routing lengthened storage nets that placement parasitics showed
short (setup -9.172 ns, 1,001 slew misses). Run trial-9, which only
changed the grid, fell from trial-8's -0.039 ns to -0.597 ns at the clock
tree. Its worst path ran through 23 ``rebuffer`` cells of sg13g2_buf_1 in
series, 2.6 ns, that setup repair had strung on a side path of a bank
address:

.. code-block:: text

   0.31    8.16 ^ _158991_/Y (sg13g2_nor4_2)
   0.22    8.39 ^ rebuffer24975/X (sg13g2_buf_1)
   ...                           (21 more)
   0.16   11.13 ^ rebuffer24667/X (sg13g2_buf_1)
  13.32   data arrival time, slack -0.60 (VIOLATED)
  u_storage.g_feed[0].u_feed.request_bank[5] -> u_storage.u_banks.port_address[58]

The same tree advanced banks 5, 6, 7 and 9 by 0.22 ns or less, because the
tap search reached only 400 um, and 335 macro inputs were then padded by
hold buffers, some on paths shared with setup.

2. Changes
==========

* The die is fixed in the floorplan settings at the outline of RTL freeze
  (commit 78dcdd5).
* Paths between ``clk`` and ``aclk`` carry 0.1 ns more setup and hold
  uncertainty for the pin skew of the integration notes (case 6 of the
  second review).
* The tree is built of sg13g2_buf_4 and sg13g2_buf_8, macro taps are
  searched over 1,200 um, and a macro whose advance left 0.45 to 0.75 ns in
  repair is moved to another tap (commit ac1f901).
* Synthesis keeps register arrays word by word (``memory -nowiden``), for
  the equivalence item (commit ac1f901, 62 more cells).
* The route stage removes chained ``rebuffer`` cells, then repairs slew,
  capacitance, setup, hold and setup again on global-route parasitics with
  incremental global routes (commits 78dcdd5 and 2ebb4f0).
* A new ECO stage extracts the routed block with the kit's rules, repairs
  it by sizing, swaps and cloning, reroutes every net whose pins changed,
  and is the database that the final stage streams (commits 78dcdd5,
  ac1f901, 39288d7).

trial-10 ran the first set of changes from the trial-9 netlist. Its tree
ended at -0.617 ns with macro advances of 0.33 to 0.96 ns. Its route
stopped at once, because ``remove_buffers`` inside an incremental global
route crashes the router:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

trial-11 ran every change from a clean synthesis, with the chained
buffers removed ahead of the first global route.

3. Results
==========

Slow-corner figures of trial-11, from placement parasitics up to the
clock tree and from global-route parasitics in the route stage:

.. table:: trial-9 against trial-11

   ================================== ============== ==============
   Figure                             trial-9        trial-11
   ================================== ============== ==============
   Utilization at floorplan           51.98%         52.01%
   Register latency, clk              3.889 ns       3.804 ns
   Register arrival spread            1.091 ns       1.016 ns
   aclk mean against clk              +0.028 ns      +0.073 ns
   Macro advance                      -0.09 to 0.66  0.37 to 0.73
   Hold buffers after the tree        1,792          2,368
   Setup WNS after the tree           -0.597 ns      -0.300 ns
   Setup TNS after the tree           -1.759 ns      -0.335 ns
   Hold WNS after the tree            +0.080 ns      +0.080 ns
   ================================== ============== ==============

Of trial-11's 2,368 hold buffers, 457 sit in chains that end on a macro
pin (198 on ``A_DIN``, 83 on ``A_ADDR``, 33 on ``A_BM``, 13 on ``B_ADDR``, 1
on ``A_REN``), which is the 0.91 ns data and 0.85 ns address hold of the
macros against registers clocked less than 0.6 ns after them. The other
1,911 are on register paths, where the 1.0 ns arrival spread of the
register tree exceeds the clock-to-output time. Retuning five macro taps
after repair added 365 of them.

The route stage removed 208 chained rebuffer cells and read these figures:

.. table:: trial-11 route stage

   ====================================== ============
   Figure                                 Value
   ====================================== ============
   Global route setup WNS, before repair  -1.957 ns
   Global route setup TNS, before repair  -469.4 ns
   Slew and capacitance misses            161, then 1
   Design repair cells                    141
   Timing repair cells                    400
   Setup WNS after repair                 -1.204 ns
   Setup TNS after repair                 -10.32 ns
   Hold WNS after repair (fast)           +0.050 ns
   Antenna nets, first route              51
   Antenna rounds, nets left              2, 0
   Router markers                         0
   Run time, peak memory                  83 min, 15.2 GB
   ====================================== ============

Setup repair itself ended at -0.079 ns. The incremental route of its
changes then took the monitor path below to -1.20 ns, through a new chain
of 55 rebuffer cells (7 ns) that setup repair had strung on it:

.. code-block:: text

   u_monitor.update_error_step[0] -> u_monitor.g_update[4].error_register[6]
   0.28    6.23 ^ _177224_/Y (sg13g2_o21ai_1)
   0.20    6.43 ^ rebuffer27639/X (sg13g2_buf_1)
   ...                           (54 more)
   0.23   12.76 ^ _180101_/Y (sg13g2_xnor2_1)

The ECO stage therefore removes chained rebuffer cells before its repair
and repairs setup without buffering.
