.. ----------------------------------------------------------------------------
.. clock-2.rst    The register insertion of main's tree, and the buffer pitch
.. ----------------------------------------------------------------------------

==============================
Run clock-2
==============================

Trial-33's clock check missed the mean ``clk`` register insertion, 4.186 ns
against at most 4.0 ns (the specification, section 12.1), with a skew of
0.897 ns within 0.97 ns. This run reads where the latency lies and tries
the tree builder's options on trial-33's placement (``5_detail_place.odb``
of commit c41f3a8). Scripts and excerpts are in ``runs/clock-2/``.

1. Where the latency lies
=========================

On trial-33's routed path to its missed setup endpoint (slow corner), the
launch clock reaches its register at 4.31 ns: 0.33 ns on the port net from
the ``clk`` pin at the west edge to a buffer on the way to the field's
centre, 0.29 ns in that ``sg13g2_buf_16``, 1.13 ns in seven of the tree
builder's delay buffers and the register tree's root buffer, and 2.56 ns in
fifteen tree buffers down to the leaf. Of those fifteen, six are
repeaters that the tree builder puts on long branches at its buffer pitch,
200 um in trial-33's flow, at 0.14 to 0.19 ns each. The delay buffers match
the register tree to the tree of the clock gates and their gated branches.

2. Options on the tree alone
============================

Each variant read trial-33's placement, built the trees as the tree stage
does and stopped before the macro clock taps; the figures are the mean,
earliest and latest arrival at the ``clk`` register clock pins on placement
parasitics, slow corner. ``runs/clock-2/tree_variants.sh`` holds the same
edits and cut; the variants ran from copies made in a shell session, and
the script was not run in its committed form. ``variants.txt`` holds their
output lines.

.. table:: Tree builder options on trial-33's placement (ns)

   ==================================  ======  =======  ======  ======  ============
   Variant                             Mean    Earliest Latest  Spread  Delay cells
   ==================================  ======  =======  ======  ======  ============
   Pitch 200 um (trial-33's flow)      4.214   3.840    4.515   0.675   107
   Pitch 250 um                        3.767   3.395    4.145   0.750   104
   Pitch 300 um                        3.691   3.325    3.983   0.658   102
   Pitch 400 um                        3.620   3.289    3.908   0.619   107
   Gate clusters of 150 um             4.223   3.921    4.496   0.575   110
   Root and branches of buf_16 too     4.048   3.698    4.296   0.598   105
   ==================================  ======  =======  ======  ======  ============

A longer pitch takes repeaters out of every branch; from 300 to 400 um the
mean fell by 0.07 ns more. The 300 um pitch was taken through the whole
tree stage and the route stage's global route below; 400 um was not.

3. The tree stage and global route at 300 um
============================================

The whole tree stage then ran on the same placement with the pitch at
300 um (four threads), and the route stage to its repaired database
(``ROUTE_STOP=repaired``, eight threads). ``tree_stage_300.txt`` holds
both summaries, and ``arrivals_200.txt`` and ``arrivals_300.txt`` the
quantiles of the clock pin arrivals of the two tree-stage databases
(``runs/clock-2/arrivals.tcl``; macro clock pins included).

.. table:: Tree stage and global route, pitch 200 um (trial-33) against 300 um

   ====================================  ==============  ==============
   Figure                                200 um          300 um
   ====================================  ==============  ==============
   Register latency at the tree stage    4.280 ns        3.822 ns
   Register arrival spread (with macros) 1.205 ns        1.336 ns
   Median clock pin arrival              4.255 ns        3.790 ns
   Latest clock pin arrival              4.766 ns        4.336 ns
   Clock buffers                         4,361           4,260
   Hold repair cells (tree stage)        2,767           2,585
   Setup at the tree stage               -0.014 ns       +0.007 ns
   Hold at the tree stage                +0.080 ns       +0.080 ns
   Global route setup                    -0.632 ns       -0.613 ns
   Global route overflow                 0               0
   Repaired setup, hold                  +0.006, +0.050  +0.003, +0.050
   ====================================  ==============  ==============

The spread at the tree stage counts the advanced macro clock pins, whose
earliest is 2.999 ns at 300 um; the ECO rounds move early leaves and
macro taps to their windows after routing, as in trial-33, where the
tree stage's 1.205 ns became a register skew of 0.897 ns.

4. Outcome
==========

The tree builder buffers its wires every 300 um (``flow/cts.tcl``, commit
0963165). The routed insertion and skew are judged by the clock check of
the next full run.
