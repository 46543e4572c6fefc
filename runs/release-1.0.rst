.. ----------------------------------------------------------------------------
.. release-1.0.rst    Release 1.0 of the block, from run trial-15
.. ----------------------------------------------------------------------------

==============================
Release 1.0, not signed off
==============================

Release 1.0 is run trial-15: ``make signoff SIGNOFF_ARGS=--record
THREADS=12`` from an empty build folder at commit 0feb81c, which took 3
hours 51 minutes (stage times in ``runs/trial-15.rst``). Its views (GDS,
abstract, Liberty at three corners, netlist, SPEF at three corners, SDC of
three modes) lie in ``build/rosella/views`` of that run and are not
committed. Sign-off gave SIGNOFF PASS with 28 checks passed. The README's
figures are now those of the later run trial-17, with this run's where
trial-17 missed.

The release is not signed off, because the project's four-state check
failed on the final netlist in the same run (the ID register read as 0
after reset). The kit's cell models have zero delays, so that run was a
race that did not decide the check. Run afterwards with the SDF of the
final database and a bench fix, the check passes on this run's final
netlist when run by hand. ``signoff run --release`` was therefore not
run.

A later release run, trial-17 of commit 1909dd9, ran the SDF four-state
check in ``make signoff`` and passed it, but gave SIGNOFF FAIL on DRC at
one rail end strap and missed the register skew target
(``runs/trial-17.rst``); it does not replace this release.

An earlier release run, trial-13 of commit 52fc9c1, gave SIGNOFF FAIL
(clocks and electrical open); its record stays in ``runs/trial-13.rst``.

The exit criteria of the requirements stand as follows on trial-15.

.. table:: Exit criteria

   ========================================== ======= ==============================================
   Criterion                                  Met     Figures (trial-15)
   ========================================== ======= ==============================================
   Clean rebuild passes sign-off, every mode  yes     SIGNOFF PASS, 28 checks; setup +0.065 ns, hold
                                                      +0.031 ns worst of all modes and corners
   Own checks pass in the same run            no      four-state fails on the final netlist; scan,
                                                      layout, clock, probes and power pass
   IR limit on both rails                     yes     9.35 mV VDD, 9.10 mV VSS against 19.2 mV
   Hot spots cleared with straps and vias     no      clusters up to 12.60 mV at rail ends (own
                                                      run); the straps of commit d95ed26 are not
                                                      in this run
   Scan shift through every chain, final      yes     8 of 8 chains, 16,387 flip-flops
   Memory BIST on the final netlist           yes     gatesim BIST run and the probe check pass,
                                                      bank 6 named on a stuck bit
   Virus and sustained power recorded         yes     134.44 mW and 87.01 mW, ratio 1.545
   Worst drop on each rail recorded           yes     maps in trial-15-ir-VDD.png and -VSS.png
   ========================================== ======= ==============================================
