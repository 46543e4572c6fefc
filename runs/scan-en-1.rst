.. ----------------------------------------------------------------------------
.. scan-en-1.rst    Scan enable tree built by the placement stage
.. ----------------------------------------------------------------------------

==========================================
scan-en-1: a designed scan enable tree
==========================================

1. Cause
========

Release 1.1 lost capture setup against trial-19 (+13.426 against
+13.508 ns at the slow corner, +17.250 against +17.308 ns at the typical
corner), and its worst capture path runs from the ``scan_en`` input to the
``SCE`` pin of lane 1's solver update gate (``runs/release-1.1.rst``,
section 5). The tree on that path was built by the generic
``repair_design`` of the placement stage, which had the case analysis on
``scan_en`` lifted for it. It made 2,924 buffers, 2,921 of them
sg13g2_buf_1, in chains of 4 to 11 buffers, with up to 1.77 ns of
transition at placement.

2. Change
=========

``flow/scan_enable_tree.tcl`` builds the tree in the placement stage after
the port buffers, as the specification describes (section 8.1). The clock
gates and the flip-flops are clustered apart, each into groups of at most
eight within 1,000 um of the group's centroid, with a buffer on a row at the
centroid, and the buffers again level by level. One root takes the top
nodes of both and is driven by the port buffer through repeaters. Every
buffer then steps up from sg13g2_buf_2 until the slew at its loads is
within 0.5 ns at the slow corner. ``repair_design`` then found only the
violations that it found before on other nets:

.. code-block:: text

   scan_en tree: 2380 buffers for 16552 pins, worst slew 0.492 ns
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0035] Found 353 fanout violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 463 buffers in 377 nets.

Release 1.1 read 26, 354 and 3 and inserted 3,386 buffers, so the one net
less is ``scan_en``. Two tool faults shaped the sizing. A swapped cell
drops the estimated parasitics of its nets until the next estimate, so
each round estimates again. Slews read pin by pin in tree order after a
buffer was swapped twice kept the figures of its earlier master (0.534
against 0.419 ns at the loads of one sg13g2_buf_16), so each round finds
the delays of the whole design first.

The clock tree stage moves the clock gates. On the first pass 38 gate pins
on six branches read up to 0.763 ns after it, so the stage now sizes the
tree's buffers up again (seven buffers, worst 0.487 ns after it).

``flow/scan_enable_report.tcl`` reads a placed database in a session of its
own and fails on a tree pin over 0.5 ns or a buffer on the tree that the
placement stage did not build. The Makefile runs it after the placement
and clock tree stages, and ``flow/scan_enable_capture.tcl`` after
placement, which reports capture setup from ``scan_en`` with
``constraints/capture.sdc``. On release 1.1's placed database the check
failed as it should:

.. code-block:: text

   Error: scan_enable_report.tcl, 134 scan_en tree: 292 pins over 0.5 ns, 2923 buffers not of the tree

3. Before and after
===================

The run took release 1.1's global placement database through the
placement and clock tree stages at four threads, with the change on
commit 6e15d1b. The baseline is the same commit without the change, run
the same way, whose figures equal release 1.1's. The figures below are at
the slow corner with placement parasitics. Capture setup and hold are the
worst slack from ``scan_en`` (ideal clocks after placement, propagated
after the clock tree stage, each corner read alone).

.. table:: Scan enable tree and timing

   ==========================================  ============  ============
   Figure                                      Baseline      scan-en-1
   ==========================================  ============  ============
   Tree buffers, port buffer included          2,924         2,381
   Buffers passed to a clock gate              6 to 10       7 to 8
   Buffers passed to a flip-flop               4 to 11       9 to 10
   Worst transition on the tree (ns)           1.770         0.493
   Latest arrival at a clock gate (ns)         7.369         4.316
   Latest arrival at a flip-flop (ns)          8.006         5.510
   Capture setup after placement (ns)          +14.351       +16.869
   Capture setup after the tree, slow (ns)     +13.483       +16.276
   Capture setup after the tree, typical (ns)  +16.775       +18.504
   Capture hold after the tree, fast (ns)      +0.787        +1.226
   Func setup after placement (ns)             +0.038        +0.038
   Func setup after the tree (ns)              +0.016        +0.010
   Func hold after the tree (ns)               +0.080        +0.080
   Hold cells of the tree stage                1,493         1,517
   Instances after placement                   124,811       124,268
   Placement stage time (s)                    130           148
   ==========================================  ============  ============

The func figures after the tree are the worst of the slow and fast
corners. Func setup after the tree fell by 6 ps on the same path in both
runs (``u_monitor.update_error_average[1]`` to
``u_monitor.g_update[4].error_register[35]``), which does not pass the
scan enable tree. It moved with the placement around the new buffers.

4. Not run
==========

The route, ECO and sign-off stages were not run, so the routed slews of
the tree and sign-off's capture figures are not known. The tree was not
checked in shift mode, and the run started from release 1.1's global
placement, not from a clean synthesis.
