.. ----------------------------------------------------------------------------
.. ir-1.rst    Rail end straps against the IR hot spots of trial-13
.. ----------------------------------------------------------------------------

=====================================
ir-1: rail end straps on trial-13
=====================================

1. Hot spots and their cause
============================

The drop maps of trial-13 (own analysis at virus power with the added bank
power, 173.9 mW) have a median of 5.65 mV on VDD and 6.11 mV on VSS, and
small clusters that reach 11.13 mV (VDD) and 9.98 mV (VSS) against the
limit of 19.2 mV. They lie beside macros and at the core's east and west
edges, not on the lanes' syndrome and Chien arrays or beside the keep-out.

Every Metal1 rail takes its current only from the TopMetal1 via stacks,
one every 100 um on each rail. The Metal5 logic straps run parallel to the
rails and connect to TopMetal1 only, so they feed no rail. Where a row is
cut at a macro halo or ends at the core edge, the strap raster does not
follow it, and a rail can end up to 95 um past its last stack. Such an end
is fed from one side only and drops about four times as much as an inner
span of the same length. Of the worst 0.1% of map cells, 93% (VDD) and
38% (VSS) lie beyond the last stack of their rail, against 8.9% and 4.8%
of all cells.

.. table:: Rail ends at the worst cells (trial-13 database)

   ====== ==================== ==================================================
   Rail   Cell (x, y) um       Rail end
   ====== ==================== ==================================================
   VDD    (2567.5, 687.5)      ends at the lane 1 halo 92.7 um past its stack;
                               the drop rises from 5.47 mV at the stack to 11.13
   VDD    (3332.5, 1537.5)     east of lane 0, 30 um past the only stack, under a
                               clock leaf buffer (11.11 mV)
   VDD    (12.5, 1382.5)       west core edge, 70 um of every rail unfed (95.3 um
                               at the east edge)
   VDD    (662.5, 1207.5)      ends at flag copy 0's halo 89.5 um past its stack
   VSS    (467.5, 752.5)       starts at bank 9's halo 83.2 um before its first
                               stack (9.98 mV)
   ====== ==================== ==================================================

The remaining VSS clusters on the lane logic, for example (2987.5, 707.5)
at 8.82 mV, sit halfway between two stacks on clusters of clock and delay
buffers, which is a different cause.

2. Change
=========

After the taps, the grid script finds every rail end more than 25 um
(``pdn(end_reach)``) from a stack and gives each run of such ends a
TopMetal1 strap of the grid's width, with the grid's own via stacks onto
every rail below and its own vias up to the TopMetal2 straps that cross it.
A TopMetal2 strap that stops short of the new strap by less than a pitch is
extended to it, and a half-width strap is tried where a full one has no
room. On trial-13's floorplan this gives 22 straps (14 VDD, 8 VSS), 1,365
stacks, 103 TopMetal1 to TopMetal2 vias and 2,939 um of TopMetal2.

3. Before and after
===================

The routed database of trial-13 was copied, its supply wiring removed and
the grid rebuilt twice, once with the script of commit 52fc9c1 and once
with the change, and each was analysed by ``flow/power.tcl`` with trial-13's
activity. The rebuilt original grid equals trial-13's shape for shape, and
its maps equal trial-13's own. Signal wires stayed in place, so the new
vias overlap them, which does not change the drop estimate. The commands
are in ``runs/ir-1/commands.sh``.

.. table:: Drop on each rail before and after the change

   ====== ======= =========== ==================== ========= ==========
   Rail   Grid    Worst mV    At (x, y) um         p99 mV    Median mV
   ====== ======= =========== ==================== ========= ==========
   VDD    before  11.13       (2567.5, 687.5)      7.21      5.65
   VDD    after   8.35        (2537.5, 1257.5)     6.94      5.61
   VSS    before  9.98        (467.5, 752.5)       7.15      6.11
   VSS    after   8.73        (2987.5, 707.5)      7.06      6.06
   ====== ======= =========== ==================== ========= ==========

The former hot spots fall as follows (the cell's drop after the change).

.. table:: Former hot spots

   ====== ==================== =================== ========== =========
   Rail   Cell (x, y) um       Place               Before mV  After mV
   ====== ==================== =================== ========== =========
   VDD    (2567.5, 687.5)      lane 1, west        11.13      5.38
   VDD    (3332.5, 1537.5)     lane 0, east        11.11      5.95
   VDD    (12.5, 1382.5)       west core edge      10.93      5.83
   VDD    (662.5, 1207.5)      flag copy 0         10.10      5.94
   VDD    (2562.5, 557.5)      lane 1, west        9.82       5.33
   VDD    (3377.5, 1322.5)     east core edge      8.94       6.24
   VDD    (1237.5, 1247.5)     flag copy 1         8.56       5.95
   VSS    (467.5, 752.5)       bank 9              9.98       6.31
   VSS    (2987.5, 707.5)      lane logic          8.82       8.73
   ====== ==================== =================== ========== =========

After the change no cell of the worst 0.1% on either rail lies beyond the
last stack of its rail. With a reach of 50 um (698 stacks) the lane 0 east
cell stays at 10.98 mV, because that rail end is 30.4 um long, so 25 um
was kept.

4. Cost
=======

TopMetal1 and TopMetal2 carry no signals. Each stack puts a 9.72 um pad on
Metal2 to Metal5 (4.8 um under the half-width straps). On Metal2 and
Metal4 each strap closes about 21 vertical tracks over its height, 442
tracks or 1.4% of the die's tracks in all, where the grid already closes
about 20%. At the lanes' west edges 42 of the 194 vertical tracks between
the last strap and the halo are closed. On Metal3 and Metal5 each stack
takes about 3 tracks over 10.3 um.

5. Placement and global route with the change
=============================================

Run trial-16 took commit d95ed26 (commit 0feb81c with this change) through
placement, the clock tree and the route stage's global route and repair at
four threads, and was stopped once the repaired database was written,
before detailed routing, since the release run trial-15 of commit 0feb81c
was routing at the same time. Its figures compare with trial-15's as
follows.

.. table:: Stages with and without the rail end straps (slow corner)

   ===================================== ============ ============
   Figure                                trial-15     trial-16
   ===================================== ============ ============
   Setup WNS after detailed placement    +0.108 ns    +0.038 ns
   Tree: setup WNS, hold WNS             +0.121,      +0.046,
                                         +0.080 ns    +0.080 ns
   Tree: hold cells                      1,870        1,591
   Global route: Metal2, Metal4 tracks   398,300,     388,453,
                                         970,336      947,614
   Global route: Metal2 usage            53.6%        54.4%
   Global route overflow                 0            0
   Global route wire length              11,107,612   11,153,656
                                         um           um
   Setup WNS before repair               -0.492 ns    -1.021 ns
   Setup WNS after repair                +0.001 ns    +0.003 ns
   Hold buffers at global route          260          318
   ===================================== ============ ============

The straps take 2.5% of the Metal2 resource and 2.3% of Metal4 at global
route, with no overflow. The worst path before repair in trial-16 runs 31 cells from
``u_monitor.update_error_step[0]`` into ``error_register[35]`` of update
4, starts on a 0.67 ns hold delay cell and is captured 0.28 ns early
behind the update's clock gate. Repair at global route sized its cells up
and closed it, as it closed trial-15's worst path.

6. Not checked
==============

No detailed route, DRC deck, extraction or sign-off has run with the new
grid (the script's own check found no added shape nearer than the minimum
spacing to the other rail; wide-metal spacing, minimum area and density
were not checked), and no electromigration check. The drop figures above
are on trial-13's placement; a block routed with the change will have its
own. The clusters of clock buffers on the lane logic, now the worst cells
of VSS, were not treated.
