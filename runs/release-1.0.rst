.. ----------------------------------------------------------------------------
.. release-1.0.rst    Release 1.0 of the block, from run trial-19
.. ----------------------------------------------------------------------------

==============================
Release 1.0
==============================

Release 1.0 is run trial-19: ``make signoff SIGNOFF_ARGS=--record
THREADS=12`` from an empty build folder at commit 9c6a061, which took 3
hours 7 minutes (stage times in ``runs/trial-19.rst``). Sign-off gave
SIGNOFF PASS with 28 checks passed, and the project's own checks passed in
the same run. Its figures are recorded in ``runs/signoff.csv`` (commit
92090bf), and the README's figures are this run's. Its views (GDS,
abstract, Liberty at three corners, each written in a session of its own,
netlist, SPEF at three corners, SDC of three modes) lie in
``build/rosella/views`` of that run and are not committed.

``signoff run signoff/rosella.toml --release -j 12`` then ran on the
same build folder at commit 92090bf, whose only change from 9c6a061 is
the recorded ``runs/signoff.csv``, from 23:42 to 00:03 (21 minutes). It
compared the locked limits and the recorded figures and applied the
release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rosella: 30 passed; not applicable: frozen, rebuilt, levels, faults

With SIGNOFF PASS under the release bars and every own check passing in
the run, release 1.0 is signed off. ``signoff/pending`` is empty.

Earlier release runs did not sign the block off: trial-13 (commit 52fc9c1)
failed clocks and electrical, trial-15 (commit 0feb81c) passed sign-off but
failed the four-state check on its final netlist, and trial-17 (commit
1909dd9) failed DRC at one rail end strap and the register skew target.
Their records stay in ``runs/``.

The exit criteria of the requirements stand as follows on trial-19.

.. table:: Exit criteria

   ========================================== ======= ==============================================
   Criterion                                  Met     Figures (trial-19)
   ========================================== ======= ==============================================
   Clean rebuild passes sign-off, every mode  yes     SIGNOFF PASS, 28 checks; setup +0.123 ns, hold
                                                      +0.033 ns worst of all modes and corners
   Own checks pass in the same run            yes     scan shift, four-state with SDF, layout
                                                      63/63, clock 43/43, probes, power
   IR limit on both rails                     yes     9.31 mV VDD, 9.10 mV VSS against 19.2 mV
                                                      (sign-off); own 9.36 and 9.50 mV
   Hot spots cleared with straps and vias     partly  rail end clusters cleared (12.60 mV in
                                                      trial-15); lane 0's clock and delay buffer
                                                      clusters, now the worst cells, not spread
   Scan shift through every chain, final      yes     8 of 8 chains, 16,387 flip-flops
   Memory BIST on the final netlist           yes     gatesim BIST run and the probe check pass,
                                                      bank 6 named on a stuck bit
   Virus and sustained power recorded         yes     134.61 mW and 86.85 mW, ratio 1.550
   Worst drop on each rail recorded           yes     maps in trial-19-ir-VDD.png and -VSS.png
   ========================================== ======= ==============================================

.. table:: Run times, twelve threads

   ============================== =========
   Step                           Minutes
   ============================== =========
   Synthesis to the clock tree    14.3
   Route                          47.2
   Three extractions and ECOs     42.1
   Final and views                6.3
   Sign-off with own checks       77
   ``signoff run --release``      21
   ============================== =========
