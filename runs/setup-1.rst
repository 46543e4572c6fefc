.. ----------------------------------------------------------------------------
.. setup-1.rst    The setup loss of trial-21 against trial-19, traced
.. ----------------------------------------------------------------------------

==============================
Run setup-1
==============================

Trial-21, which added the spread of strong clock cells (Section 10.4 of
the specification) and the read pin buffers (Section 7.3), ended at +0.062
ns of setup at the slow corner in func and +0.031 ns of hold at the fast
corner, against trial-19's +0.123 ns and +0.033 ns. This run traces the
setup loss and makes the attempts to win it back. Scripts are in
``runs/setup-1/``; every figure below names the database it was read on.
``endpoints.tcl`` and ``latency.tcl`` ran before their common reading
part was moved into ``read_final.tcl``; ``latency.tcl`` was run again in
its committed form and wrote the same file, ``endpoints.tcl`` was not.

1. The worst endpoints
======================

``runs/setup-1/endpoints.tcl`` read both final databases with sign-off's
slow parasitics and the func constraints and listed the 3,000 worst
endpoints of each path group with their clock figures.

.. table:: trial-21's worst endpoints against the same endpoints in trial-19 (ns)

   ==========================================  =========  =========  ==========  ==========
   Endpoint                                    slack 21   slack 19   skew 21     skew 19
   ==========================================  =========  =========  ==========  ==========
   ``u_banks.port_address[62]``                +0.062     +1.048     0.607       0.320
   ``start_symbol[82]``                        +0.074     +0.228     0.395       0.337
   ``g_feed[0].u_feed.request_target[15]``     +0.100     +0.267     0.300       0.306
   ``u_banks.port_address[92]``                +0.105     +0.188     0.472       0.313
   ``start_symbol[21]``                        +0.109     +0.253     0.388       0.333
   ``u_banks.port_address[63]``                +0.124     +1.096     0.609       0.497
   ==========================================  =========  =========  ==========  ==========

The worst path of trial-21 arrives 0.888 ns later than trial-19's path to
the same endpoint (12.166 against 11.278 ns), because the placements differ
from the read regions on, and its clock skew is 0.287 ns larger. The data
part is the repair's to mend; the skew part is the tree's.
``runs/setup-1/latency.tcl`` then read the clock arrival at every ``clk``
register (slow corner, sign-off's parasitics):

.. table:: clk register arrivals (ns)

   ==============================  =========  =========
   Figure                          trial-19   trial-21
   ==============================  =========  =========
   mean                            3.504      3.548
   latest                          3.855      4.126
   registers later than 3.9 ns     0          442
   ==============================  =========  =========

The late registers hang on gated trees: the metric monitor's
``average_clock`` gates and lane 1's store ``entry_clk`` gates, whose
registers read 3.93 and 4.13 ns in trial-21 against 3.62 and 3.72 ns. On
``u_monitor.g_update[0]`` the clock gate's output drives 54.1 fF against
22.0 fF, so the gate takes 0.383 ns against 0.237 ns and its root
sg13g2_buf_16 0.284 against 0.213 ns. The root stands 134 um from its gate
(206 um of wire) in trial-21 and 25 um in trial-19.

2. The cause: the spread moves clock gates and their roots apart
=================================================================

A clock gate (``sg13g2_slgcp_1``) has a keep-apart distance of none, but
the rule took the larger distance of a pair, so a gate beside its own root
sg13g2_buf_16 formed a close pair, and one of the two moved to the nearest
free place that cleared it, however much wire that added to the gate's
weak output. ``runs/setup-1/clocknets.py`` measured the gates' output nets
on the tree-stage databases:

.. table:: Tree stage on trial-21's detailed placement (two threads)

   ===============================  ==========  ===========  ===========  ===============  ==========
   Tree stage                       setup       arrival      gate nets    gate nets        over 50 um
                                    (ns, est)   spread (ns)  median (um)  p90 / max (um)
   ===============================  ==========  ===========  ===========  ===============  ==========
   trial-19 (its own placement)     +0.076      1.205        13.9         24.5 / 40.8      0
   no spread (passes 0)             +0.062      1.211        13.1         21.9 / 38.0      0
   flow's spread (trial-21)         -0.220      1.260        42.0         109.8 / 167.9    73
   least added wire                 +0.015      1.291        42.1         92.5 / 148.7     64
   least added wire, gates exempt   +0.016      1.226        25.8         71.1 / 107.5     30
   ===============================  ==========  ===========  ===========  ===============  ==========

Without the spread the same placement has 2,466 close pairs. The flow's
spread run here at two threads gave trial-21's tree stage figure for figure
(1,250 cells moved), and so did the release run's tree stage at twelve.
On the same placement the spread costs 0.282 ns of estimated setup at the
tree stage, and the gate output nets grow threefold. The loss is therefore
traced to paths that the spread lengthened: the clock paths through the
gated trees.

3. Attempts
===========

Attempt 1 (run trial-21, section 5): a fourth ECO round with 0.15 ns of
setup margin on trial-21's last database. Own extraction: +0.101 / +0.031
ns (sign-off reads the last round as that extraction does, +0.062 / +0.031).

Attempt 2: the three ECO rounds again from trial-21's routed database
with the repair's margins raised from 0.05 to 0.2 ns (setup) and from 0.03
to 0.05 ns (hold), since both final figures of trial-19 and trial-21 sit
just above the margins that the last round repairs to
(``runs/setup-1/eco_margins.sh``), at four and then six threads.

.. table:: Attempt 2 against trial-21, ECO rounds (own extraction, ns)

   =====  ==================  ==================  ==================  ==================  =============  =============
   Round  trial-21 repaired   trial-21 after      attempt 2 repaired  attempt 2 after     changed cells  rerouted nets
          setup / hold        setup / hold        setup / hold        setup / hold        21 / att. 2    21 / att. 2
   =====  ==================  ==================  ==================  ==================  =============  =============
   1      +0.069 / +0.030     -0.053 / -0.034     +0.190 / +0.050     +0.143 / -0.037     866 / 958      2,203 / 2,409
   2      +0.012 / +0.031     +0.029 / +0.005     +0.210 / +0.050     +0.236 / +0.010     94 / 162       218 / 343
   3      +0.073 / +0.031     +0.062 / +0.031     +0.236 / +0.050     +0.236 / +0.050     11 / 8         28 / 17
   =====  ==================  ==================  ==================  ==================  =============  =============

The last round's limit check passed at both corners in func, no router
marker was left and no strong cell pair was too close. Setup ended at
+0.236 ns and hold at +0.050 ns, both above trial-19's +0.123 and +0.033
ns, for 159 more changed cells and 320 more rerouted nets over the three
rounds. The latest register stayed at 4.121 ns (trial-21: 4.115), since
the margins do not touch the tree. Like attempt 3, it was not finished
into a GDS or judged by sign-off, and its drop was not analysed. The run
stopped once after round 1 (its ECO round 2 was stopped to give sign-off
memory) and went on from round 1's database.

Attempt 3: the tree stage with the spread changed
(``runs/setup-1/spread_wire.patch``): a moved cell takes, of the first 40
free places nearest first, the one that adds the least half-perimeter wire
to its nets; and a pair with a clock gate needs no distance, since a
gate's 5.0 uA lies below the 15.54 uA bound from which Section 10.4
derives the distances, so a gate adds less than the bound to any
neighbour's rise. Route and ECO as in the flow
(``runs/setup-1/tree_attempt.sh``), from trial-21's detailed placement at
eight threads, the tree stage at two.

.. table:: Attempt 3 against trial-21 (own extraction, slow setup / fast hold, ns)

   =============================  ==================  ==================
   Point                          trial-21            attempt 3
   =============================  ==================  ==================
   tree stage, estimate           -0.220 / +0.077     +0.016 / +0.080
   global route, before repair    -0.903 / -0.463     -0.739 / -0.341
   route stage, repaired          +0.006 / +0.050     +0.003 / +0.050
   routed, extracted              -0.144 / -0.063     -0.139 / -0.100
   after ECO round 1              -0.053 / -0.034     -0.205 / -0.078
   after ECO round 2              +0.029 / +0.005     +0.116 / +0.029
   after ECO round 3 (last)       +0.062 / +0.031     +0.116 / +0.030
   latest register (round 3)      4.115               3.922
   =============================  ==================  ==================

The last round's limit check passed at both corners in func (no miss),
no strong cell pair was too close by the changed rule, and no router
marker was left. Setup came back to +0.116 ns, 0.054 ns of the 0.061 ns
lost, and 0.007 ns short of trial-19's +0.123 ns; hold stayed at +0.030
ns, 0.003 ns short of +0.033 ns. At global route hold missed by less
(-0.341 against -0.463 ns), and the route stage's timing repair added 300
cells against 325. The attempt was not
finished into a GDS or judged by sign-off, and its drop was not analysed.

The clock arrivals at the ``clk`` registers of each last round, read by
``runs/setup-1/latency.tcl`` on the round's own slow extraction
(``DATABASE`` and ``SPEF`` set), show where the attempts leave the tree:

.. table:: clk register arrivals after the last ECO round (slow, own extraction, ns)

   ===========  ======  ======  ======  ======  ===================
   Run          mean    p1      p99     latest  later than 3.9 ns
   ===========  ======  ======  ======  ======  ===================
   trial-21     3.548   3.207   3.989   4.126   442
   attempt 2    3.538   3.221   3.990   4.131   365
   attempt 3    3.487   3.053   3.797   3.922   36
   ===========  ======  ======  ======  ======  ===================

These are not the clock check's figures, which leave some registers out
(its minimum for trial-21 is 3.200 ns against 2.238 ns here), so its skew
of 0.926 ns has no counterpart in this table.

4. Findings
===========

* The setup loss of trial-21 is traced to the spread: pairs of a clock
  gate and a strong cell counted as close, and moves took no account of
  wire, so gates and their sg13g2_buf_16 roots were moved apart and the
  gated trees came up to 0.3 ns late (0.28 ns of setup at the tree stage,
  register skew 0.926 against 0.631 ns).
* Attempt 1 (a fourth round with 0.15 ns of setup margin) won back 0.039
  ns of setup and no hold. Attempt 3 (the spread exempting gates and
  choosing the place that adds least wire) won back 0.054 ns of setup and
  no hold, and took the latest register from 4.115 to 3.922 ns. Attempt 2
  (setup margin 0.2 ns and hold margin 0.05 ns in every round) ended above
  trial-19 on both, +0.236 and +0.050 ns, on the ECO stage alone.
* None of the three is in the flow, and none was judged by sign-off. The
  loss is therefore not one that three attempts could not win back, and
  ``signoff/pending`` gets no row for it; it stands in the README's open
  items until a release carries a fix. The flow for the next release run
  is the present one with attempt 2's margins and attempt 3's spread
  (``runs/setup-1/spread_wire.patch``, with the matching layout check and
  the gate exemption to be written into Section 10.4), each of which has
  been run only to the last ECO round's extraction, and never together.
* Memory: trial-22's sign-off was killed by the kernel while this run's
  attempt 2 (10.1 GB) and attempt 3 (9.5 GB) ran beside it; a side run
  beside a sign-off must leave it about 30 GB.
