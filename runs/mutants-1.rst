.. ----------------------------------------------------------------------------
.. mutants-1.rst    Mutant survivors and the consecutive counter check
.. ----------------------------------------------------------------------------

===============================================
mutants-1: mutant survivors and counter check
===============================================

Sign-off's design, bench, coverage and mutant checks were run on commit
db412d4 at four cores (``signoff run signoff/rosella.toml --only
design,bench,coverage,mutants -j 4``), with the draw of the configuration
as it stands. Before that commit six drawn mutants survived the testbench.
One is now caught by a new check of the monitor run. The other five change
nothing that the Rosella-INP specification defines at the ports, so no
testbench check can catch them, and they stay as survivors.

1. Cause
========

Mutant 100 holds ``done_follows`` at 0 in the counter read stage of
``axi_regs``. The second of two codeword events of one line in consecutive
cycles then starts from the counter value before the first, and
``CODEWORD_COUNT`` loses a count. The Rosella-INP interface, Section 4.7,
counts every codeword whose last word leaves on ``dout``. Two such events
follow each other only when both lanes hold a one-word codeword of the
same line and ``dout_ready`` stays high, and no run built that case.
Reading the counters of the ``flagtime`` line alone does not catch the
mutant, because its codewords leave apart.

2. Change
=========

The monitor run has a new check, ``counted``, after ``flagtime``. Line 6
(N = 4, R = 2, I = D = 1, two one-word codewords a symbol) sends 16
symbols while the testbench holds ``dout_ready`` low for 600 cycles, so
that both lanes fill, and then takes every word. Once the output has
drained, the four counters of line 6 are read and compared with the
reference model. With the mutant applied by hand to a copy of the RTL,
the run fails on the first read:

.. code-block:: text

   BENCH FAIL read of 1d0 gave 0000010c, expected 0000010e under mask ffffffff (cycle 32277, 313346116)

3. Remaining survivors
======================

The five survivors and the reason that each is left are listed below.

====== =========== ============================================= =====================================================
Mutant Draw        Change                                        Reason no test catches it
====== =========== ============================================= =====================================================
9      all         ``mbist`` settles for three cycles instead    The run ends three ``clk`` cycles sooner. One free
                   of four on entry, flush and exit              cycle still stands before and after ``A_BIST_EN``
                                                                 changes, and fail is still set two cycles before
                                                                 done. The specification gives the run length only
                                                                 as about 20,500 cycles (Section 8.2).
19     all         Flag copy 0 has ``A_REN`` high in every       A flag write then also updates the macro output.
                   functional cycle, flag writes included        The read register loads that output only in the
                                                                 cycle after a granted look-up, when it holds the
                                                                 look-up's word either way.
99     control     A single access is acknowledged without the   The request would have to drop and rise again in
                   check for a request dropped by ``aresetn``    the two ``clk`` cycles between capture and answer.
                                                                 A new request needs the reset released and a new
                                                                 address handshake, several ``aclk`` cycles. The
                                                                 line enable, which takes longer, keeps its check.
103    control     ``decoded_writable`` held at 1                It is 0 only for ``ID``, ``LINE_STATUS`` and
                                                                 ``ENABLE_RESULT``, behind which no register is
                                                                 loaded, and the response does not read it. Those
                                                                 writes are still ignored and answered with OKAY.
109    control     The DIVIDE match of ``line_setup`` held at 1  The update runs only with ``iteration`` nonzero,
                   for ``wrap_remainder``                        and ``iteration`` is 0 in every other state, so
                                                                 the register never changes outside DIVIDE.
====== =========== ============================================= =====================================================

Mutants 9 and 19 were also applied by hand and run. Mutant 9 passes the
BIST run with the wrappers' access-rule assertions enabled, and the BIST
runs with a stuck bit in bank 0 and in bank 6 name the same bank as
without it. Sign-off's own proofs did not show any of the five equivalent,
and its rule for reads that no output uses did not set mutant 19 aside.

4. Result
=========

The check counts before and after the change are listed below.

============================  =============  =============  =========
Draw                          Before         After          Bar
============================  =============  =============  =========
All modules, 30 mutants       28, 93.3%      28, 93.3%      85%
Control logic, 20 mutants     16, 80.0%      17, 85.0%      70%
============================  =============  =============  =========

The run gave these lines.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 513 s

Coverage reads 99.48% of lines and 98.12% of branches, and the decode and
line rates are unchanged (206.00 and 67.41 MB/s).

5. Not checked
==============

Gatesim was not part of this run. The monitor run was built by hand on
the netlist of ``make synth`` at commit db412d4, with cell models written
from the typical Liberty file as the probe check does, and passes there
from the default start and from a random one (``+verilator+rand+reset+2``).
Afterwards sign-off's netlist simulation (``signoff run
signoff/rosella.toml --only gatesim -j 8``) ran at the merged commit on
trial-19's build folder and passed 24 of 24 items, the monitor run on
``synth.v`` and on the final netlist from seeds 1 to 3 and all ones
included (285 s).
The reasons for the five survivors rest on the RTL and on the runs above.
The reasons for mutants 99, 103 and 109 were also put to k-induction
proofs (SymbiYosys) on scratch copies of ``axi_regs`` and ``line_setup``
with the properties added, and each passed, with a wrong property failing
at step 3 for 103; those copies duplicate the RTL and are not committed,
so the record does not rest on them. The proof for 103 replaced the clock
gate by an ungated stand-in. Mutant 19's reason is reasoning alone, since
no proof covered the macro. The check relies on the 600-cycle hold
filling both lanes so that line 6's codewords leave back to back; the
mutant lost two counts of 270, and a change of lane timing could leave no
back-to-back pair, which the check would not notice.
