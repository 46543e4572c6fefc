.. ----------------------------------------------------------------------------
.. trial-27.rst    Lane and bank mends through route
.. ----------------------------------------------------------------------------

==================================================
trial-27: lane and bank mends through route
==================================================

Trial-27 is ``make route THREADS=8`` from an empty build folder at commit
0f40442, the RTL with the lane and bank mends of run mend-2 and without its
hand-out mend, on release 1.2's flow. Other work shared the machine, and
it stopped after route, as it was meant to: it judges whether the larger
RTL still places, meets timing and routes in the fixed die.

.. code-block:: text

   synthesis    126,368 cells, 3.782 mm2 (release 1.2: 115,618)
   floorplan    utilization 54.98% (52.57%), under the placement density of 60%
   clock tree   register latency 4.273 ns, spread 1.436 ns, 4,369 clock
                buffers, 3,393 hold cells, setup +0.006 ns, hold +0.080 ns
   route        global route wns -0.677 ns, hold -0.400 ns
                repaired wns +0.006 ns, hold -0.012 ns
                0 overflow, 395 antenna diodes, 216,990 fill cells,
                0 router markers, all nets routed (82 minutes)

Against trial-26 (release 1.2's flow on the RTL of release 1.2), the route
stage ends with a little more setup (+0.006 against -0.009 ns) and 0.012 ns
of hold left for the ECO rounds, and it routes clean. The tree stage needs
1,505 more hold cells (3,393 against 1,888), and the latest register is
0.5 ns later (4.273 against 3.778 ns); the mean insertion, which has a limit
of 4.0 ns, was not read. The ECO rounds, the final stages and sign-off were
not run, and the hand-out mend has not been laid out.

``runs/trial-27-routed.png`` shows the routed database's cells: the logic
fills the middle band as in release 1.2, with the denser area round the
lane buffers in the east.
