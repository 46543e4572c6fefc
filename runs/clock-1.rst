.. ----------------------------------------------------------------------------
.. clock-1.rst    Tree-stage attempts of the designed clock network
.. ----------------------------------------------------------------------------

==============================================
clock-1: the clock network at the tree stage
==============================================

1. Runs
=======

Every attempt ran the tree stage (``flow/cts.tcl``) alone on a placed
database, at two to four threads, and read its figures on placement
parasitics at the slow corner. Attempts 1 to 7 started from release 1.1's
``5_detail_place.odb``, attempts 8 and 9 from the placement of run trial-23,
which carries the new ``scan_en`` tree and is otherwise alike. Attempt 4
also ran the route stage up to its repair after global route
(``ROUTE_STOP=repaired``). The probes before attempt 1 ran the tree
builder alone with other settings and are summarised in section 2.

2. Tree builder settings
========================

With the kit's clock wire (2.49 ohm/um, close to Metal2), the release
1.1 tree read a register mean of 3.68 ns and 30.8 mW of clock-group power
(slow corner, the clock's own activity). Estimating the clock wire on
Metal4 and Metal5, where the router now puts it, and spacing the
repeaters 400 um apart gave 2.21 ns with sg13g2_buf_16 throughout, but
47.0 mW. A sg13g2_buf_4 leaf with sg13g2_buf_8 branches and a sg13g2_buf_16
root gave 2.41 ns and 25.9 mW once the builder's sg13g2_buf_16 leaf
drivers were resized, and that is the tree of the flow. Resizing every
tree buffer to the smallest that met 0.10 ns instead took the mean to
3.34 ns, so only the drivers of registers are resized.

3. Balance
==========

The built tree spreads the ``clk`` registers over 0.56 to 0.63 ns. The
attempts below tried to bring that under the 0.45 ns target with few
cells. The spread is the latest less the earliest ``clk`` register with
the macros left out, after the stage's repair.

.. table:: Attempts, tree stage, slow corner, placement parasitics

   ======= ============================================= ========== ======= ====== ======= ======
   Attempt Change                                        Delay      Spread  Mean   Hold    Setup
                                                         cells      (ns)    (ns)   cells   (ns)
   ======= ============================================= ========== ======= ====== ======= ======
   1       Up to four cells a leaf at 0.10 ns each,      7,258      n/r     2.758  1,124   +0.009
           read once, after the spread
   2       One cell a round, read again each round       898        0.513   2.500  1,032   +0.136
   3       As 2, late gates moved to earlier tree nets   916        n/r     2.523  1,114   +0.136
   4       As 3, only leaves that feed registers alone,  186        0.786   2.488  1,014   +0.060
           padded before the macro taps and the spread
   5       As 4, padded after the spread                 3,625      0.785   2.607  862     +0.020
   6       As 5, every driver of registers resized       5,587      0.899   2.696  832     n/r
   7       As 6 without drivers of gates, macro clock    1,277      0.362   2.479  935     +0.026
           buffer beside its tap's driver, early
           registers on mixed nets split off, margin
           0.10 ns
   8       As 7, margin 0.05 ns                          338        0.417   2.443  1,003   +0.051
   9       As 8, clock wire at the platform's clock      3,106      0.417   3.488  1,955   -0.000
           values, sg13g2_buf_16 branches, no root
           delay buffers
   ======= ============================================= ========== ======= ====== ======= ======

Attempt 1 padded leaves by an assumed 0.10 ns a cell without reading the
result, and a sg13g2_buf_1 in front of a leaf took more, so padded leaves
passed the latest register and the next leaves were padded up to them.
Attempt 2 read the arrivals after each cell. In attempts 2 and 3 a
sg13g2_buf_16 that fed seven leaf buffers and one register was padded for
that register, and the bank 6 read registers under it came 0.29 ns after
the rest. From attempt 4 a driver is padded only where it feeds registers
alone and its latest register stays under the latest one.

Attempts 4 to 6 followed the spread through its steps. The step of the
macro taps, the gate drivers and the spread took the latest register from
2.67 to 2.92 ns (attempt 5) and 3.02 ns (attempt 6). The cause was the
macro clock buffers beside the macro pins: three of them hung on
``clknet_3_0_0_clk_regs`` with their long wires, and the registers below
that net came up to 0.3 ns late. With each buffer beside its tap's
driver (attempt 7), the same step took the latest to 2.75 ns only.
Attempt 6 also resized the CTS delay buffers that drive clock gates, which
made the ``u_regs`` flag gates late; drivers of gates keep their size from
attempt 7 on.

The earliest registers (2.03 to 2.07 ns) sit on lane 0's Chien search
nets that feed both registers and leaf buffers. From attempt 7 such
registers move to a sg13g2_buf_4 of their own, which the next round can
pad like any leaf. Moving late gates to earlier tree nets (attempts 3
to 8) moved 54 to 106 gates, but did not lower the latest register.

Attempt 8 is the flow. Its 338 delay cells against 1,277 in attempt 7
keep the clock power within reach of the target. On placement parasitics
the clock group read 27.0 mW in attempt 7 and 25.7 mW in attempt 4, against
30.8 mW for release 1.1's tree.

Attempt 9 followed trial-23 (section 5). There the routed branch nets
read about twice the capacitance that the tree stage had estimated on
Metal4 and Metal5, close to the platform's clock values (2.49 ohm/um,
0.145 fF/um). With those values, sg13g2_buf_16 branch buffers and no
delay buffers at the root, the built tree read 3.03 to 3.83 ns before the
balance, and padding to 0.40 ns took 3,106 cells. On a realistic estimate
the present tree and trunk cannot meet the 2.6 ns insertion target.

4. Global route
===============

Attempt 4's tree was routed globally with the clock nets above the leaves
on Metal4 and Metal5 (route stage up to ``8_1_repaired.odb``). No layer
overflowed, and Metal4 and Metal5 were 25% and 24% used. Setup read
-0.592 ns and hold -0.049 ns at global route, and the repair added 138
hold cells (release 1.1: 280).

.. code-block:: text

   Metal4          948334        236959           24.99%             0 /  0 /  0
   Metal5         1243886        292818           23.54%             0 /  0 /  0
   global route wns -0.592 tns -24.792 hold -0.049; repaired wns 0.004 hold 0.050

5. Not run
==========

No attempt was routed in detail or extracted here. The routed figures of
the flow are those of run trial-23, which routed attempt 8's tree and read
a mean insertion of 3.100 ns and a skew of 0.785 ns on its extraction
before the ECO rounds. Attempt 9 ran on trial-23's placement at two
threads beside it.
