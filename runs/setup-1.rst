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

   ===============================  ========  ==========  ==========  ==========  ==========
   Tree stage                       setup     arrival     gate nets   gate nets   over 50 um
                                    (ns, est) spread (ns) median (um) p90 / max
   ===============================  ========  ==========  ==========  ==========  ==========
   trial-19 (its own placement)     +0.076    1.205       13.9        24.5 / 40.8 0
   no spread (passes 0)             +0.062    1.211       13.1        21.9 / 38.0 0
   flow's spread (trial-21)         -0.220    1.260       42.0        109.8/167.9 73
   least added wire                 +0.015    1.291       42.1        92.5 / 148.7 64
   least added wire, gates exempt   +0.016    1.226       25.8        71.1 / 107.5 30
   ===============================  ========  ==========  ==========  ==========  ==========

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
(``runs/setup-1/eco_margins.sh``). Not finished at this commit.

Attempt 3: the tree stage with the spread changed
(``runs/setup-1/spread_wire.patch``): a moved cell takes, of the first 40
free places nearest first, the one that adds the least half-perimeter wire
to its nets; and a pair with a clock gate needs no distance, since a
gate's 5.0 uA lies below the 15.54 uA bound from which Section 10.4
derives the distances, so a gate adds less than the bound to any
neighbour's rise. Route and ECO as in the flow
(``runs/setup-1/tree_attempt.sh``). Not finished at this commit.
