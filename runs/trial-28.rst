.. ----------------------------------------------------------------------------
.. trial-28.rst    Short-codeword lane mend through route
.. ----------------------------------------------------------------------------

==================================================
trial-28: short-codeword lane mend through route
==================================================

Trial-28 is ``make route THREADS=6`` from an empty build folder at commit
46d7335, main's whole RTL after release 1.2 (runs mend-2 and mend-3) on
release 1.2's flow. Another layout run shared the machine. It judges
whether the RTL places, meets timing and routes in the fixed die; the ECO
rounds and sign-off were not run.

1. First route: two overflowed tiles
====================================

Global routing ended after its 50 extra iterations with GRT-0116:

.. code-block:: text

   Metal4   948334   341474   36.01%   0 / 1 / 1
   Metal5  1243886   416954   33.52%   1 / 0 / 1
   Total   3377940  1493537   44.21%   1 / 1 / 2

   violation type: Horizontal congestion
     srcs: ... g_lane[0].u_lane.u_solver.evaluator_array[15][1] ...
     comment: capacity:20 usage:21 overflow:1
     bbox = (2527.2000, 1648.8000) - (2534.4000, 1656.0000)
   violation type: Vertical congestion
     srcs: net:_077396_
     comment: capacity:0 usage:1 overflow:1
     bbox = (2563.2000, 1555.2000) - (2570.4000, 1562.4000)

Both tiles lie just west of lane 0's buffer (x 2,593 to 3,296 um, y 1,429
to 1,566 um). The placer puts each lane's intake, syndrome registers, set
writer and pointer queue north of its buffer, the Chien search, error
store and output stage south of it beside the macro's pins, and the solver
and its input registers on both sides (lane 0: 747 solver cells north and
598 south). The loader's read registers sit at the pins in the south and
feed the solver's input registers in the north, so the lane's nets cross
around and over the macro. The vertical tile's net joins a gate at
y = 1,380 um to one at y = 1,588 um. Commit 4503746 needed 12 extra
iterations on the same floorplan.

Metal4 and Metal5 were used at 36% and 34%, so their adjustment went from
0.15 to 0.10 (``flow/settings.tcl``), which the placer does not read. The
route stage was run again on the same tree database with the same
command; no earlier stage reads the setting.

2. Results
==========

.. code-block:: text

   synthesis    129,749 cells, 3.859 mm2 (commit 4503746: 126,652, 3.794)
   floorplan    utilization 56.11% (55.17%), under the placement density of 60%
   placement    early sign-off (exceptions, constrained, sdc) and the layout
                check, 66 of 66, pass
   clock tree   register latency 4.519 ns, spread 1.365 ns, 4,424 clock
                buffers, 2,741 hold cells, setup +0.012 ns, hold +0.071 ns
   route        global route 0 overflow after 15 extra iterations
                global route wns -1.819 ns, hold -0.448 ns
                repaired wns 0.000 ns, hold +0.050 ns
                372 antenna diodes, 212,810 fill cells,
                0 router markers, all nets routed (118 minutes)

The worst path at global route runs from lane 0's solver to its search
(``u_solver.info_out[9]`` to ``u_search.evaluator_term[1][7]``, -1.82 ns),
across the buffer macro; the route stage's repair met it.
``runs/trial-28-routed.png`` shows the routed cells.

3. Not run
==========

The ECO rounds, the final stages, the views, the own checks, sign-off and
``make power`` were not run on this RTL. Run trial-29 shows what the ECO
rounds did on commit 4503746, whose lanes lie the same way.
