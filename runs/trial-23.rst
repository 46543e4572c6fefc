.. ----------------------------------------------------------------------------
.. trial-23.rst    First full run of the clock plan
.. ----------------------------------------------------------------------------

============================================
trial-23: the clock plan routed
============================================

1. Run
======

trial-23 is ``make signoff THREADS=12`` in a copy of the checkout of
commit 5ae87eb, in which the clock plan of the specification, section 9.5,
was then the default (it now needs ``CLOCK_PLAN=1``). It built synthesis,
the floorplan and the placement with the new ``scan_en`` tree from an
empty build folder. Its first route stage stopped on the decap fill:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 605 sites (290.40x3.78 um) at (2457.60, 257.04) um
   between ? and g_lane\[1\].u_lane.u_solver.erasure_queue\[9\]\[4\]$_DFF_P_

With the two decap cells alone the placer fails on any gap that 7 and 4
sites cannot fill exactly. The fill now takes sg13g2_decap_8,
sg13g2_decap_4, sg13g2_fill_2 and sg13g2_fill_1 in one call (widest
first), so every gap closes and a decap cell takes every place it fits.
The run went on from the tree stage with the tree stage of run clock-1,
attempt 8.

2. Tree stage and route
=======================

The tree stage gave attempt 8's figures exactly: 338 delay cells, the
``clk`` registers within 0.417 ns on placement parasitics, mean 2.443 ns,
1,087 hold cells, setup +0.051 ns. The route stage then read:

.. code-block:: text

   global route wns ns                 -0.769
   global route hold ns                -0.296
   repaired wns ns                      0.002
   repaired hold ns                     0.051
   antenna diodes                         292
   fill cells                           64010
   decap cells                         181054
   drc markers                              0
   all nets routed                        yes

The detailed router converged as release 1.1's did (45,961, 16,184,
15,741, 1,088 and 285 violations in the first five iterations, 0 at the
end), with the decap cells in place and the clock nets above the leaves on
Metal4 and Metal5. Global route overflowed on no layer. Hold cells stood at
1,087 after the tree stage and 1,237 after the route stage's repair
(release 1.1: 1,760 and 2,040).

3. Clock check on the routed database
=====================================

The project's clock check on ``8_route.odb`` with its slow extraction
(before any ECO round) failed the plan's targets:

.. code-block:: text

   FAIL  insertion clk             mean 3.100 ns, min 2.765, max 3.550, at most 2.60
   FAIL  skew clk                  0.785 ns, at most 0.45
   FAIL  latency aclk - clk        -0.662 ns between register means, within 0.10
   INFO  advance range             +0.453 to +1.016 ns over 32 pins

The tree stage had read a mean of 2.443 ns. The routed clock path to a
storage register shows where the 0.66 ns went:

.. code-block:: text

     Fanout  Cap     Slew    Delay    Time
     1    0.204    0.334    0.258    0.258 ^ clk (in)
     2    0.336    0.134    0.245    0.503 ^ wire52600/X (sg13g2_buf_16)
     1    0.096    0.064    0.280    0.783 ^ delaybuf_55_clk/X (sg13g2_buf_16)
     1    0.089    0.053    0.145    0.928 ^ delaybuf_56_clk/X (sg13g2_buf_16)
     1    0.021    0.031    0.129    1.057 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
     2    0.166    0.084    0.123    1.180 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)
     1    0.149    0.137    0.209    1.389 ^ clkbuf_1_0_0_clk_regs/X (sg13g2_buf_8)
     2    0.129    0.121    0.248    1.637 ^ clkbuf_1_0_1_clk_regs/X (sg13g2_buf_8)
     3    0.170    0.155    0.221    1.858 ^ clkbuf_2_1_0_clk_regs/X (sg13g2_buf_8)
     4    0.237    0.200    0.287    2.145 ^ clkbuf_3_3_0_clk_regs/X (sg13g2_buf_8)
     8    0.242    0.204    0.321    2.466 ^ clkbuf_5_12_0_clk_regs/X (sg13g2_buf_8)
     6    0.071    0.055    0.205    2.671 ^ clkbuf_8_98__f_clk_regs/X (sg13g2_buf_16)
     8    0.041    0.086    0.178    2.849 ^ clkbuf_leaf_271_clk_regs/X (sg13g2_buf_4)

(hold path, early derate; pF and ns). Three causes stand out:

- The sg13g2_buf_8 branch buffers drive 0.13 to 0.24 pF of routed branch
  net, 0.21 to 0.32 ns a stage. The tree stage estimated these nets with
  the platform's Metal4 and Metal5 values (0.17 and 0.09 fF/um). On the
  extraction, the 478 branch nets over 200 um long read 0.16 fF/um at the
  median (0.18 fF/um with the slow corner's 1.12 factor) and 2.1 ohm/um,
  so the builder sized and spaced the branches for about half their real
  load.
- Two sg13g2_buf_16 delay buffers that the builder put at the root of the
  ungated tree, to match the gated trees, take 0.43 ns on every register.
- The ``clk`` port net keeps the placement repair's sg13g2_buf_16
  (``wire52600``), 0.25 ns.

``aclk`` was balanced to ``clk`` on the same estimate, so its registers now
arrive 0.66 ns early, and the macro taps chosen on it give 0.45 to
1.02 ns of advance. Each ECO round works on the extraction and adds or
takes out delay cells for both, but the insertion and most of the skew are
the tree's.

4. State at the end of the session
==================================

The run was stopped in its first ECO round, whose detailed route had
reached 0 violations and which was in its third routing pass after two
antenna rounds (29 antenna nets and 64 diodes, then one and one). Sign-off,
the own checks and ``make power`` did not run, so the clock power, the
final hold count, DRC and LVS with the decap cells and the capture-mode
setup with the new ``scan_en`` tree are not known for this run. The build
folder is kept for the next session.

5. Next attempt
===============

Run clock-1, attempt 9, rebuilt the tree on trial-23's placement with the
clock wire at the platform's clock values (2.49 ohm/um, 0.145 fF/um, close
to the extraction), sg13g2_buf_16 branches and no delay buffers at the
root. It read 3.03 to 3.83 ns before the balance, so on a realistic
estimate the present trunk and branches cannot reach 2.6 ns. The wire's
resistance has to come down: wider branch and trunk nets (a non-default
rule at twice the width), or a trunk on TopMetal1 and TopMetal2 between
the power straps, each judged at the tree stage on a matching estimate
and at global route before the next full run. The ``aclk`` balance and the
macro taps then follow the routed estimate.
