.. ----------------------------------------------------------------------------
.. read-1.rst    Macro read registers placed at their pins
.. ----------------------------------------------------------------------------

==========================================
read-1: read registers at the macro pins
==========================================

1. Cause
========

The specification places each macro's read data register within 150 um
of the macro pins. On trial-13 and trial-15 the banks' registers were 111
to 156 um away, but the flag copies' 230 and 428 um and the lane buffers'
484 and 540 um (``scripts/read_distance.py``, which walks from each DOUT
pin through logic to the first flip-flops it reaches on D, leaving out
the BIST collars).

Global placement puts them there. Each read bit is a chain of two-pin
nets (pin, test-mode gate, load-enable gate, register) followed by the
byte-select muxes and their loads, and a chain's wire length is the same
wherever the register sits between pin and load, so the wire-length
objective has no preference. The nets that all bits of a macro share (the
load enable, ``test_mode`` and the byte selects) then pull the registers
into one cluster at the loads. Lane 0's ``read_word`` registers sat at
x 2948 to 3331 um beside the mux4s that feed the east-edge outputs, for
pins at x 2595 to 3293 um, and flag copy 1's ``held`` registers sat east
of the macro beside the look-up muxes of ``g_feed[1]``. Timing-driven
placement does not break the tie, since the read paths had +0.8 to
+2.9 ns into the register and +4.5 to +7.7 ns after it and were never
among the weighted nets. The banks passed because their pin rows are
narrower (395 um) and their loads lie in front of them.

2. Change
=========

After global placement, ``scripts/read_registers.py`` cuts each macro's
pin row into runs of at most 60 um and gives each run an INCLUSIVE region
of the rows from the 20 um halo to 20 um beyond it, 84 regions in all. It
moves each register, the gates on its path from the pin and the gates
that drive only that path into the region in front of its own pin and
into the region's group (2,069 cells), and it fails the stage if a region
reaches more than 150 um from a pin (the farthest reaches 101.9 um).
Detailed placement legalizes inside the regions, and the regions are then
removed. Scan chains are stitched after the move.

Three tool limits shaped this:

* Global placement with the regions diverged at its first iteration
  (GPL-0304): it charged each small region with about 274,000 um2 of
  fixed area. The move is therefore made after global placement.
* Regions kept after detailed placement crashed legalization in the clock
  tree stage (signal 11 in ``dpl::PlacementDRC::checkPadding``) once the
  clock buffers were padded, so they are removed at the end of detailed
  placement. The registers did not move in the later stages.
* Detailed placement moves every cell outside a group out of an INCLUSIVE
  region. With only the registers grouped, their gates were pushed past
  the strips and the lane read wire ran 158 to 188 um from pin to
  register, so the whole path is grouped.

3. Before and after
===================

The run took commit a6bc3a8 with the change through placement, the trial
route, the clock tree and the route stage's global route and repair at
four threads, and was stopped before detailed routing. The baseline is
trial-16 (the same commit without the change). Distances are from the
read pin to the register's D pin, worst bit of each macro, and were the
same after detailed placement, the tree and the repair at global route.

.. table:: Read register distance (um)

   ================== ============ ============
   Macro              trial-16     read-1
   ================== ============ ============
   Lane 0 buffer      555.8        34.8
   Lane 1 buffer      483.5        37.6
   Flag copy 0        248.5        38.7
   Flag copy 1        461.6        38.7
   Banks 0 to 9       111.2-138.3  34.6-41.7
   ================== ============ ============

The path through the gates before each register is at most 117.4 um long
(lane 0), against 581.8 um before.

.. table:: Stage figures (slow corner)

   ====================================== ============== ==============
   Figure                                 trial-16       read-1
   ====================================== ============== ==============
   Setup WNS after detailed placement     +0.038 ns      +0.038 ns
   Trial route, WNS                       -1.406 ns      -0.748 ns
   Tree: setup WNS, hold WNS              +0.046,        +0.076,
                                          +0.080 ns      +0.080 ns
   Tree: hold cells (two rounds)          1,591 + 361    1,497 + 295
   Global route: WNS before repair        -1.021 ns      -0.704 ns
   Global route: WNS after repair         +0.003 ns      +0.007 ns
   Hold buffers at global route           318            265
   Global route overflow                  0              0
   Global route wire length               11,153,656 um  11,307,182 um
   ====================================== ============== ==============

One read path lost slack: flag copy 1's ``held[2]`` went from +0.796 to
+0.622 ns into D, because the test-mode gate now at the pin also drives
the BIST collar's compare logic, which stays where placement put it.

4. Not checked
==============

No detailed route, extraction, sign-off or power run has used the change.
The early sign-off, the layout check and the scan shift ran on its
placement (section 5). Nothing holds the registers after detailed
placement, and later stages had no reason to move them in this run. The
buffers that still stretch the lane read path to 117 um were not treated.

5. Checks on the placement
==========================

On the placed database of the run, the early sign-off passed
(``signoff run --early``: exceptions, constrained, sdc), the layout check
passed 63 of 63, and the scan shift passed on 8 of 8 chains (16,387
flip-flops, 2,048 to 2,049 a chain) after the restitching.
