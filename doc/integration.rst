..  ---------------------------------------------------------------------------
..  integration.rst    Rosella-INP notes for chip integration
..  ---------------------------------------------------------------------------

###################################
Rosella-INP integration notes
###################################

============
1 Block
============

Rosella-INP is delivered as one hard block, ``rosella``, for IHP SG13G2. It is
a 1.6:1 rectangle with its southwest corner left free for the chip's
laser-fuse trim bank. The demodulator abuts its west edge, the framer sits
across the die to the east, and the AXI4-Lite master and the chip TAP reach it
from the north. The block owns its clock trees, its power grid up to TopMetal2
and its scan chains. The die is 3385.44 um by 2116.80 um (7,166,299 um2). It
was fixed at RTL freeze and is derived in the Rosella-INP specification,
Section 9.1.

===========
2 Views
===========

The views below are handed to the chip team. ``make views`` writes them into
``build/rosella`` from the database of the final stage, which streams the
block after its ECO, and ``make signoff`` builds them before it runs
sign-off. No view is committed. The present set comes from release 1.2
(commit f3f5006, the database of its third ECO round; Section 9).

================  ==============================  ===========================================  ==========================
View              File in ``build/rosella``       Content                                      Corners or modes
================  ==============================  ===========================================  ==========================
GDS               ``final.gds``                   Full layout, macros included
LEF               ``views/rosella.lef``           Abstract with pins and obstructions
Liberty           ``views/rosella_slow.lib``,     Timing model of the block's ports            slow 1.08 V 125 C,
                  ``views/rosella_typ.lib``,                                                   typical 1.20 V 25 C,
                  ``views/rosella_fast.lib``                                                   fast 1.32 V -40 C
Netlist           ``views/rosella.v``             Gate-level Verilog after scan and ECO, with
                                                  supply pins and without fill cells
SPEF              ``views/rosella_slow.spef``,    Extracted parasitics                         slow, typical, fast
                  ``views/rosella_typ.spef``,
                  ``views/rosella_fast.spef``
SDC               ``views/rosella_func.sdc``,     Constraints by mode                          ``func``, ``shift``,
                  ``views/rosella_shift.sdc``,                                                 ``capture``
                  ``views/rosella_capture.sdc``
IR maps           ``power/``                      Static drop per rail with the virus          one map per rail
                                                  activity (Section 6.3)
================  ==============================  ===========================================  ==========================

The SRAM timing in the slow and fast views rests on the kit's macro Liberty
files. Figures that rest only on a typical or abstract SRAM model are marked
as estimates where they are reported.

2.1 Timing model
================

Each Liberty view is written in an OpenROAD session of its own, with only the
cell and macro libraries of its corner loaded, on the SPEF of that corner.
With several corners loaded in one session, the fast model took the slow
corner's clock-to-output delays and hid hold misses at the top. The fast
view uses the macros' fast models, which the kit gives at -55 C. Each view is
to be read for its own chip corner only. In release 1.2's views the clock
to ``dout_valid`` reads 4.53 ns slow, 2.85 ns typical and 1.90 ns fast at
the smallest load (release 1.1: 4.43, 2.78 and 1.85 ns), since its clock
tree's mean insertion is 3.655 ns against 3.492 ns.

The model is written from the ``func`` constraints with their driving cells
removed and with a clock source latency of 0. The chip therefore applies its
own drivers, loads and clock source latency. The port arcs include the clock
insertion delay to the block's port registers, which is the reference of the
port budgets (Section 3.3). The model covers the ``func`` mode only. The scan
modes run at 25 MHz and are timed with the netlist, the SPEF of the corner
and the SDC of the mode.

The SDC views are the block's constraints as the timer wrote them after
reading the slow corner's SPEF. Their port delays are resolved against the
mean clock arrival at the port registers at the slow corner.

The SPEF views are extracted with the kit's nominal rules. The slow view
takes 12% more wire capacitance and the fast view 12% less, which is the
spread that sign-off applies to the same rules.

The abstract covers the whole outline with obstructions on Metal1 to
TopMetal2, the keep-out included, and leaves only the pins open. The chip grid
connects to the block at its supply pins alone (Section 6.1).

===============
3 Placement
===============

3.1 Keep-out
============

The southwest corner, 18% of the die width by 22% of its height, rounded
outward to the row and site grid, holds no cell and no metal on any layer, the
power grid of the block included. In the floorplan of run trial-9 it spans
609.60 um by 468.72 um from the die origin (18.0% by 22.1%). It is kept free
for the laser-fuse trim bank of the chip, which is placed there inside the
block outline. Chip routing and the chip grid must stay out of the corner too,
since the fuses need a clear path for the laser.

3.2 Pins
========

Signal pins are placed by edge as listed below. Each pin is 1 um deep from
the die edge, and the pins of an edge are spread at an even pitch and centred
in the free span given, which keeps 20 um clear of the macros and the
keep-out. The spans and pitches are those of run trial-9, and the LEF gives
the exact positions.

==========  ===========================================  ========  ====  =====================  ==========
Edge        Ports                                        Layer     Pins  Span (um)              Pitch (um)
==========  ===========================================  ========  ====  =====================  ==========
West        ``tone_*``, ``din_*``, ``clk``, ``rst_n``,   Metal3    105   y 866.76 to 1745.26    7.98
            ``scan_en``, ``test_mode``, ``scan_in``
East        ``dout_*``, ``scan_out``                     Metal3    61    y 367.80 to 1745.26    22.26
North       ``s_axi_*``, ``aclk``, ``aresetn``,          Metal2,   120   x 903.68 to 1063.84    0.96
            ``tck``, ``trst_n``, ``tms``, ``tdi``,       Metal4
            ``tdo``, ``tdo_en``
==========  ===========================================  ========  ====  =====================  ==========

The west pins sit above bank 9 and the keep-out. The north pins alternate
between Metal2 and Metal4 in the 200 um channel between banks 1 and 2. Signals
of the block use Metal1 to Metal5 and its grid reaches TopMetal2, so chip
wiring goes around the block and stays out of the keep-out on all layers.

3.3 Port budgets
================

The port budgets of the block assume the neighbours of Section 1. In the
``func`` mode the external delays are 3.4 ns on the tone and byte inputs, on
``rst_n`` and on ``aresetn``, 4.9 ns on the ready outputs, on the ``dout``
outputs and on ``dout_ready``, 8.7 ns on the AXI4-Lite ports and half a
``tck`` period on the TAP. The scan ports take 16.0 ns in the ``shift`` and
``capture`` modes. The budgets assume an ``sg13g2_buf_4`` driver on every
input and loads of 20 fF, or 40 fF on the ``dout`` outputs. The full table is
in the specification, Section 12.2. The budgets count from the mean clock
arrival at the block's port registers, and the Liberty model includes that
arrival in its port arcs.

==============
4 Clocking
==============

4.1 Clocks
==========

The block takes three clocks on separate pins, listed below.

========  ========  ===========  ========================================================
Clock     Edge      Period (ns)  Source
========  ========  ===========  ========================================================
``clk``   West      9.708        Chip core clock
``aclk``  North     19.416       ``clk`` divided by two, rising edges on rising edges of
                                 ``clk``
``tck``   North     50.0         Chip TAP, asynchronous to both
========  ========  ===========  ========================================================

In both scan modes the tester drives ``clk`` and ``aclk`` in phase at 25 MHz.
The block's clock trees are held at the slow corner to a mean ``clk``
register insertion delay of at most 4.0 ns, and the mean ``aclk`` register
arrival to within 0.1 ns of the ``clk`` one (specification, Section 12.1).
The insertion delays of the hand-off come from the run that signs off.

4.2 clk and aclk
================

``aclk`` must come from ``clk`` through a divide-by-two whose output rises on
a rising edge of ``clk``. The block times the paths between the two clocks as
synchronous paths, with the rising edges aligned at its pins and no
synchronizer. Any skew between ``clk`` and ``aclk`` at the block pins
therefore adds directly to those paths. The budget is 100 ps. The rising
edges of ``clk`` and ``aclk`` must arrive at the block pins within 100 ps of
each other at every corner.

The block reserves this budget in its constraints. In the ``func`` and
``capture`` modes, 0.1 ns is added to the setup and the hold uncertainty of
every path between the two clocks, in both directions (specification, Section
12.1). A crossing path that meets timing at sign-off therefore leaves the
chip its 100 ps. These paths lie wholly inside the block and are not visible
in the Liberty model, so the chip must check the skew at the two pins on its
own clock tree.

=============
5 Resets
=============

The three resets are independent and may be asserted alone or together, in any
order and from any state. Their effect is given in the specification, Section
2. The figures that the chip must meet are listed below.

============  ========  =================  =======================================
Reset         Clock     Minimum length     Condition
============  ========  =================  =======================================
``rst_n``     ``clk``   16 ``clk`` cycles  ``clk`` and ``aclk`` run throughout
``aresetn``   ``aclk``  8 ``aclk`` cycles  ``aclk`` and ``clk`` run throughout
``trst_n``    ``tck``   2 ``tck`` periods  ``tms`` high across the release
============  ========  =================  =======================================

``rst_n`` and ``aresetn`` are asserted and released through synchronizers on
their clocks and act only while those clocks run. ``rst_n`` is sampled against
``clk`` with a 3.4 ns input budget and ``aresetn`` against ``aclk`` likewise.
``trst_n`` is asynchronous and acts without ``tck``. At power-up all three
must be asserted. ``rst_n`` must also be asserted after every BIST run
(Section 8).

=============
6 Supply
=============

6.1 Taps
========

The block has one supply net pair, ``VDD`` and ``VSS``, at 1.2 V. Each rail
has six block pins on TopMetal2. Three sit on the north edge, on the rail's
TopMetal1 strap nearest 1/6, 1/2 and 5/6 of the die width. Three sit on the
south edge at the same fractions of the span from the east edge of the
keep-out to the east die edge, and none lies below the keep-out. Each pin is
10 um wide and reaches 20 um in from the die edge, so the north pins span y
2096.80 um to 2116.80 um and the south pins y 0 to 20.00 um. The chip grid
must connect to all twelve pins on TopMetal2.

The west edges of the pins are listed below. They come from the grid stage
of run trial-9 and hold for the present grid settings, and the LEF of the
hand-off gives the final positions.

======  ======  ====================  ====================  ====================
Rail    Edge    West pin, x (um)      Middle pin, x (um)    East pin, x (um)
======  ======  ====================  ====================  ====================
VDD     North   575.08                1675.08               2775.08
VSS     North   525.08                1725.08               2825.08
VDD     South   1075.08               1975.08               2875.08
VSS     South   1025.08               2025.08               2925.08
======  ======  ====================  ====================  ====================

6.2 IR budget share
===================

The block signs off a static drop of at most 2% (24 mV) on each rail at 1.25
times its virus power, measured from the TopMetal2 pins to the worst cell.
That is 1.6% (19.2 mV) at the virus power itself. Drops of the levels add, and
the drop of the chip grid from the pads to the block pins comes on top of the
block figure. The chip budget must leave the block its 2% and hold the chip
grid drop up to the taps within what remains.

The current is expected to divide unevenly over the six pins of a rail,
because the hot spots sit in the east of the block and the keep-out turns the
south pins' current around the corner. The per-rail IR maps show the split.

6.3 Power and IR maps
=====================

``make power`` runs the workload, capacity and virus tests on the routed
netlist to record their activity, reports their power at the typical corner
with the typical SPEF, and analyses the static drop of each rail on the virus
activity. The virus cannot keep all
ten banks busy, so the unfilled bank accesses are added as power on the ten
1024x32 banks (specification, Section 11). The results are written to
``build/rosella/power``. The figures below were measured on the database
of release 1.2.

==================================  =========================  ==========================================
Figure                              Value (release 1.2)        Written by ``make power`` to
==================================  =========================  ==========================================
Workload power, typical             90.14 mW                   ``power_workload.rpt``
Virus power, typical                139.72 mW                  ``power_virus.rpt``
Virus to workload power             1.550                      ``summary.rpt``
Bank power added to the virus       3.94 mW a bank             ``analysis.rpt``
Worst static drop, VDD              8.88 mV (0.74%)            ``ir_VDD.rpt``
Worst static drop, VSS              8.28 mV (0.69%)            ``ir_VSS.rpt``
Drop map, VDD                       runs/release-1.2-ir-VDD    ``ir_VDD.png``, ``ir_VDD_map.csv``
Drop map, VSS                       runs/release-1.2-ir-VSS    ``ir_VSS.png``, ``ir_VSS_map.csv``
==================================  =========================  ==========================================

The drop above is the project's own analysis, fed at the six taps of each
rail, at 179.1 mW (the virus power with every bank busy). Sign-off's IR
check, with ideal supplies at the six TopMetal2 pin shapes, read 9.43 mV on
VDD and 9.25 mV on VSS (0.79% and 0.77%) in the same run. TopMetal1 straps
at the rail ends took the clusters there to the median (run ir-1), and
strong clock cells keep apart along the rails they share (specification,
Section 10.4), which took the clusters on lane 0's logic from 9.37 and
9.50 mV in release 1.0 to 8.23 and 8.60 mV in release 1.1's own analysis.

==================
7 Test access
==================

7.1 Scan
========

The block has eight scan chains with lengths within 5% of each other, on
``scan_in[7:0]`` (west) and ``scan_out[7:0]`` (east). The chip's test
controller drives the mode pins as listed below.

==========  ===========  =============  ================================================
Mode        ``scan_en``  ``test_mode``  Notes
==========  ===========  =============  ================================================
func        0            0              Normal operation
shift       1            1              ``clk`` and ``aclk`` in phase at 25 MHz,
                                        ``trst_n`` held low
capture     timed input  1              ``trst_n`` held low
==========  ===========  =============  ================================================

``test_mode`` blocks all macro outputs and bypasses the reset synchronizers,
so ``rst_n`` and ``aresetn`` act directly in both scan modes. The TAP is on no
chain and must be held in reset during scan. Chains cross between ``clk`` and
``aclk`` only through lockup latches. The chain lengths come from the scan
stitching report.

7.2 TAP
=======

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE
0x15A1_1001 as the reset instruction, and BYPASS on every unused code. The
instructions are listed in the Rosella-INP interface, Section 5. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high only
in Shift-IR and Shift-DR. The block can therefore share a ``tdo`` line or sit
in a chain of TAPs.

==============
8 Memory BIST
==============

The memory BIST tests all 14 macros with March C- through the TAP. It is run
as follows.

#. Write 0 to ``LINE_ENABLE`` and let the framer take the remaining output.
#. Load MBIST_CONTROL and shift in a 1. Update-DR starts the request.
#. Load MBIST_STATUS and poll it. Running rises at once, and done is set
   20,493 ``clk`` cycles (0.2 ms) after the engine first finds the core idle.
#. Read fail and the per-macro fail bits from the same register.
#. Assert ``rst_n`` for at least 16 ``clk`` cycles, then write the settings
   and enable the lines again.

A ``trst_n`` during a run does not stop it, and the results stay readable.
``rst_n`` stops a run and clears its results. The macro contents are lost in a
run, and the core stays held after it until ``rst_n``.

=================
9 Open items
=================

Release 1.2 is one ``make signoff`` from an empty build folder at commit
f3f5006, after its third ECO round, and the views in build/rosella/views
come from it. Sign-off passed in every mode and corner on that database (setup, hold, slew and
capacitance, routing, DRC, LVS, equivalence to the RTL and static IR
drop), and the project's own checks passed in the same run (scan shift,
four-state on the final netlist with its SDF, layout, clock targets,
macro probes and power). The release run of sign-off passed, so the block is signed off. Figures in the documents of the block come
from recorded runs, and any other figure is marked as planned or derived.
The following items remain for the chip team.

* The paths between ``clk`` and ``aclk`` meet timing with the 0.1 ns
  reserve (setup +2.961 ns, hold +0.210 ns worst, propagated clocks, in
  release 1.0), and in release 1.2 the aclk register mean lies 0.029 ns
  before the clk register mean.
* DRC ran without the deck's density rules, and the kit's SRAMs are black
  boxes to DRC and LVS.
* The abstract obstructs the whole outline on every layer, the keep-out
  included. It does not leave the corner open for the trim bank, and how the
  bank is placed over the obstruction is not settled.
* The flag latency and BIST failure reporting are visible only inside the
  macros, which the sign-off testbench may not reach. The project's probe
  check covers both on the RTL and the two netlists.
* A clean rebuild of release 1.0's flow failed sign-off on one read pin
  (lane 0's ``B_DOUT[7]``, 64.93 fF against 64 fF). Release 1.1's flow
  buffers every read pin and checks the last ECO round's own extraction,
  and two of its earlier runs from empty build folders gave the same
  databases byte for byte. Release 1.1's views replace release 1.0's.
* Setup in the scan capture mode (25 MHz) is 0.082 ns (slow) and 0.058 ns
  (typical) below release 1.0's, at +13.426 and +17.250 ns, on the
  ``scan_en`` path to lane 1's solver update gate.
