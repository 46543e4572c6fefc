.. ----------------------------------------------------------------------------
.. signoff-3.rst    Sign-off of trial-11 after repair and ECO
.. ----------------------------------------------------------------------------

==============================================
signoff-3: trial-11 after its ECO
==============================================

1. Run
======

Sign-off ran in full (``signoff run signoff/rosella.toml -j 8``, not
recorded) on the ECO database of run trial-11, in every mode and at the
slow, typical and fast corners with its own extraction. Its pending list
was still that of signoff-1, so routing, LVS, DRC and the equivalence
check, which now pass, failed on their stale rows only. Those rows are removed,
and the rows of the remaining misses carry this run's figures.

2. ECO
======

The extraction of the routed block gave setup -1.350 ns, hold -0.017 ns
and 358 slew, capacitance and fanout misses at the slow corner. The ECO
removed 213 chained rebuffer cells, repaired to -0.257 ns and +0.031 ns on
its own estimate, changed 367 cells and rerouted 1,026 nets:

.. code-block:: text

   extracted wns ns                    -1.350
   chained rebuffers removed              213
   repaired wns ns                     -0.257
   repaired hold ns                     0.031
   changed cells                          367
   rerouted nets                         1026
   antenna rounds                           1
   drc markers                              0

The router went from 10,512 violations on its first pass to none, and one
antenna round left no antenna net. The stage took 30 minutes and 11 GB.

3. Results
==========

The checks are listed below with this run's figures.

.. table:: signoff-3

   ============= ======== ==================================================
   Check         Verdict  Figure
   ============= ======== ==================================================
   lock, design  pass
   size          pass     under the ceiling of 200,000 cells
   bench         pass     17 of 17 items
   coverage      pass
   mutants       pass
   gatesim       pass     24 of 24 runs on synth.v and the final netlist
   equiv         pass
   rtl           pass     16,808 of 16,822 next states proved, the other
                          14 equal over 64 random runs (stale row only)
   structure     pass
   crossings     pass
   placement     pass
   macros        pass
   grid          pass
   routing       pass     no short, supply nets each in one piece (stale
                          row only)
   antenna       pass
   lvs           pass     stale row only
   drc           pass     no marker in any deck, TV2 at the taps gone;
                          density not checked (stale row only)
   power, ir     pass     worst drop 9.44 mV on VDD and 9.27 mV on VSS
   corners       pass
   parasitics    pass
   slack         open     setup -3.345 ns, func, slow corner, 896 of
                          34,752 endpoints, 524.7 ns in all; every other
                          mode and corner and all hold pass
   clocks        open     6 of 16,481 clock pins over 150 ps at the typical
                          corner, worst 167.01 ps
   electrical    open     144 slew and 81 capacitance misses at the slow
                          corner, 45 and 20 capacitance misses at typical
                          and fast
   sdc           pass
   constrained   pass
   exceptions    pass
   goals         pass     die_area_um2 7.1663e+06
   record        fail     runs/signoff.csv still holds signoff-2's figures
   ============= ======== ==================================================

The run took 98 minutes at ``-j 8`` (DRC 98 of them), with 13.6 GB at its
peak. Its verdict line was:

.. code-block:: text

   SIGNOFF FAIL rosella (not signed off): 22 passed; failed: rtl, routing,
   drc, lvs, record; open: slack, clocks, electrical

Sign-off's power figure is 165.73 mW, and its worst hold slack 0.015 ns.

Against signoff-1 (trial-6r), setup at the slow corner went from -9.172 to
-3.345 ns, at the typical corner from -1.344 ns to met, hold from -0.055 ns
to met, slew misses from 1,001 to 144 and capacitance misses from 231 to
81.

The worst setup path runs from a lane-feed request register to a bank
address register through cells that drive far more than their size:

.. code-block:: text

   0.37    4.03 v u_storage.g_feed[1].u_feed.request_target[5]/Q
   1.18    5.21 v _154064_/X (sg13g2_or4_1)          213 fF
   1.31    7.74 v _155655_/Y (sg13g2_nand4_1)         78 fF
   1.74   12.62 ^ fanout27904/X (sg13g2_buf_1)       381 fF
   1.83   15.60 v _160755_/Y (sg13g2_nand4_1)        120 fF
  16.23   data arrival, slack -3.345 (VIOLATED)
   u_storage.u_banks.port_address[70]

``fanout27904`` was added by the ECO. Its repair read no parasitics on the
nets that it changed (the resizer fell back to wire-load estimates,
EST-0027), and removing a rebuffer chain joins its pieces into one long
net that keeps the parasitics of one piece only. Both make the ECO's own
figure optimistic, by 3 ns here. The remedy is a second round that reads
the extraction of the ECO database, and chain removal ahead of global
route only.

The paths between ``clk`` and ``aclk``, with the 0.1 ns reserve of case 6,
were read with the views' extracted parasitics in a session per corner
(func mode):

.. table:: clk and aclk paths

   ============== ====== ============ ============ ===================================
   Direction      Corner Setup (ns)   Hold (ns)    Worst endpoint
   ============== ====== ============ ============ ===================================
   clk to aclk    slow   +2.76        +0.73        ``u_axi_reset.stage2``, ``s_axi_rdata``
   clk to aclk    fast   +3.66        +0.11        ``u_regs.s_axi_rdata[26]``
   aclk to clk    slow   +2.71        +1.24        ``scan_out[1]``, ``access_select``
   aclk to clk    fast   +3.68        +0.47        ``scan_out[1]``, ``access_address``
   ============== ====== ============ ============ ===================================

The TAP outputs and the macro paths of findings R10 and R13 were read the
same way:

.. table:: TAP and macro paths

   ======================== ============ ============ ======================================
   Paths                    Slow setup   Fast hold    Worst endpoint
   ======================== ============ ============ ======================================
   ``tdo``, ``tdo_en``      +22.73 ns    +0.24 ns     ``tdo_en``, ``tdo``
   Macro read data          -0.21 ns     +1.65 ns     flag copy 0 collar ``mismatch[0]``
   Macro inputs             -2.21 ns     +0.03 ns     bank 9 ``A_WEN``, bank 4 ``A_BM[8]``
   ======================== ============ ============ ======================================

4. Own checks
=============

The project's checks ran on the same database beside sign-off.

.. table:: Own checks on trial-11

   ============== ======== ==============================================
   Check          Verdict  Figure
   ============== ======== ==============================================
   layout         pass     63 of 63
   scan shift     pass     8 of 8 chains, 16,387 flip-flops, final.odb
   four-state     pass     RTL, synth.v and final.v, 0 unknown of 13,392
                           samples each
   probes         pass     flag writes at most 5 cycles after the last
                           tone, BIST names bank 6 alone, on the RTL,
                           synth.v and final.v
   power          pass     workload 88.33 mW, capacity 121.69 mW, virus
                           137.43 mW (typical), ratio 1.556; drop 14.20 mV
                           on VDD and 9.01 mV on VSS from the six taps
   clock          fail     insertion 3.724 ns; skew 0.985 ns against 0.97;
                           advance 0.19 to 1.08 ns against 0.45 to 0.75
   ============== ======== ==============================================

The own drop run feeds each rail at its six tap shapes, sign-off over the
same shapes with ideal supplies, and the two differ on VDD (14.2 against
9.4 mV). Both are under 19.2 mV. The maps are
``runs/trial-11-ir-VDD.png`` and ``runs/trial-11-ir-VSS.png``.

The clock check reads the macro advance with extracted parasitics, where
the tree stage had placement estimates (0.37 to 0.73 ns). Routing moved
six macros out of the window, so the advance must be set on the routed
tree or with routed estimates.

5. Not run
==========

The IR hot spot round of added straps was not tried, because no rail came
near its limit.
