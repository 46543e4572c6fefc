.. ----------------------------------------------------------------------------
.. checks-1.rst    Scan shift and four-state checks on the trial placement
.. ----------------------------------------------------------------------------

=====================================================
checks-1: scan shift and four-state checks, trial run
=====================================================

The project's two simulation checks were first run on the trial placement
of run trial-1 (``build/rosella/5_detail_place.odb``, chains stitched at
global placement and repaired at detailed placement) and on the RTL of
the working tree after commit d325671. Both pass on the design, and both
fail on the faulty copies described in section 3.

1. Scan shift
=============

``make scan_check`` traces every chain in the database from ``scan_in[i]``
through buffers, scan flip-flops and lockup latches to ``scan_out[i]``
and writes the netlist. Verilator then runs it with cell models generated
from the functions of the typical Liberty file, the kit's SRAM models and
the testbench ``tests/scan/scan_tb.sv``, which shifts 4,194 cycles at
25 MHz with ``test_mode`` and ``scan_en`` at 1, ``clk`` and ``aclk`` in
phase and the TAP in reset. Every register starts from a random value
(seed 1 in the make target, seed 7 in a second run). The stimulus is 0011
repeated, shifted by one phase a chain, for the length of the longest
chain, then a single 1 at a different cycle on each chain, so that
crossed chains of equal length are told apart.

The generated models were compared with the kit's Verilog models in
Icarus before use. All 60 combinational cells agree on every input
combination, and 15 sequential cells agree over 45,000 random input
changes. The scan flip-flop with both clear and preset (``sg13g2_sdfbbp_1``)
is refused by the generator, because one process cannot model both, and
the design does not use it.

The chains and their measured delays are listed below.

.. table:: Chains of the trial placement

   ===== ======= ======== ===================== ======
   Chain Length  Lockups  Returned after (cyc.) Result
   ===== ======= ======== ===================== ======
   0     2,023   0        2,023                 pass
   1     2,023   1        2,023                 pass
   2     2,023   0        2,023                 pass
   3     2,023   0        2,023                 pass
   4     2,023   0        2,023                 pass
   5     2,023   0        2,023                 pass
   6     2,022   0        2,022                 pass
   7     2,022   0        2,022                 pass
   ===== ======= ======== ===================== ======

The database holds 16,275 flip-flops. The 93 of ``u_tap`` are on no chain
and the other 16,182 are each on exactly one. The lockup latch of chain 1
(``clk`` to ``aclk``) adds no cycle. The build took 115 s on two threads
and the shift 0.25 s.

.. code-block:: text

   SCAN SHIFT PASS  build/rosella/5_detail_place.odb  8 of 8 chains, 16182 flip-flops,
   4194 shift cycles at 25 MHz, build 115 s, total 115 s

2. Four-state reset check
=========================

``make xstate_check`` runs the testbench ``tests/xstate/xstate_tb.sv`` in
Icarus twice, on the RTL and on ``build/rosella/synth.v``. Icarus cannot
read the RTL's array-slice assignments, so Yosys elaborates the RTL
(``proc`` only, initial values removed) and the result is simulated with
Yosys' own cell library. The netlist runs on the kit's cell and SRAM
models. All three resets start low together and are held for their
minimum lengths (``rst_n`` 16 ``clk`` cycles, ``aresetn`` 8 ``aclk``
cycles, ``trst_n`` 2 ``tck`` cycles). Each domain's control outputs are
sampled from the last clock edge of its reset on, after every clock edge
and every output change, through 400 idle ``clk`` cycles, one AXI4-Lite
read of ID and 100 further cycles.

The runs gave these results.

.. table:: Four-state runs

   ============================ ======= ======= =========== ======== =====
   Subject                      Samples Unknown ID read     Response Time
   ============================ ======= ======= =========== ======== =====
   RTL (working tree)           13,392  0       5253_0102   OKAY     18 s
   ``synth.v``                  13,392  0       5253_0102   OKAY     15 s
   Placed netlist (trial-1)     13,392  0       5253_0102   OKAY     19 s
   ============================ ======= ======= =========== ======== =====

The placed netlist was written by the scan check and run by hand with
``python3 scripts/xstate_check.py --netlist build/checks/scan/netlist.v``.
The synthesized netlist is the one that ``make xstate_check`` rebuilt from
the working tree in its first run, when the target still depended on
``synth.v``. The target now checks ``synth.v`` as it stands.

3. Faulty inputs
================

Each check was run once on a copy with one fault, made by a generator
under ``tests/``, to show that it fails. The scan copies were made with
these commands, each writing a database and its netlist::

   openroad -python -exit tests/scan/make_bad_copy.py \
     build/rosella/5_detail_place.odb swap build/checks/bad/swap.odb build/checks/bad/swap.v
   openroad -python -exit tests/scan/make_bad_copy.py \
     build/rosella/5_detail_place.odb cut build/checks/bad/cut.odb build/checks/bad/cut.v

The swap exchanges the scan inputs of position 1,000 of chains 2 and 3,
which keeps both lengths. The cut leaves the scan input of position 1,500
of chain 5 open. A faulty database is caught by the trace before any
simulation (``scan_shift_check.py build/checks/bad/swap.odb``), and a
faulty netlist with the good database is caught by the shift
(``scan_shift_check.py build/rosella/5_detail_place.odb --netlist
build/checks/bad/swap.v``). The four-state copy removes the reset of
``s_axi_arready``::

   python3 tests/xstate/remove_reset.py rtl build/checks/bad/rtl axi_regs.sv s_axi_arready
   python3 scripts/xstate_check.py --rtl-dir build/checks/bad/rtl --work build/checks/xstate_bad

The results of the good and faulty inputs compare as follows.

.. table:: Good and faulty inputs

   ======================= ================================================ ====
   Input                   Result                                           Exit
   ======================= ================================================ ====
   Good database           8 of 8 chains pass                               0
   Swapped database        chains 2 and 3 end on each other's port          1
   Swapped netlist         chains 2 and 3 return after 2,039 and 2,007      1
   Cut database            chain 5 cut, 523 flip-flops on no chain          1
   Cut netlist             chain 5 returns nothing, 1,013 bits differ       1
   Good RTL                0 unknown samples                                0
   RTL, one reset removed  15 unknown samples of ``s_axi_arready``          1
   ======================= ================================================ ====

The tools reported the faults in these lines.

.. code-block:: text

   [ERROR SCAN] chain 2 ends on scan_out[3], not on scan_out[2]
   [ERROR SCAN] chain 5 is cut after u_storage.u_setup.constants\[56\]$_DFFE_PN0P_: no scan input
   2          2023            2039  FAIL  1013 bits differ, first at cycle 2024
   5          2023            none  FAIL  1013 bits differ, first at cycle 2024
   XSTATE MISS s_axi_arready is x at 140.767 ns
   XSTATE FAIL  build/checks/bad/rtl  13392 samples of 9 control outputs, 15 unknown, 18 s

4. Not run or not judged
========================

The final database does not exist yet, so the scan check has not been run
on the routed netlist that the exit criteria name. The shift simulation
has no delays, so shift timing is left to sign-off's ``shift`` mode, and
Verilator's two states cannot show an unknown value in a chain. The
four-state check covers the functional mode with idle inputs and one
read only, not the test modes or traffic.

5. Netlists with the kit's delays
=================================

Trial-14's final netlist failed the zero-delay run (ID read as 0) and
passed with the kit's specify delays. At zero delay the registers behind
the clock trees capture one delta cycle after another, so one register can
take its neighbour's next state on the same edge. Since then the netlist
runs compile with ``-gspecify``; the RTL, which has no tree, still runs at
zero delay. The delayed run was shown to fail on a netlist copy whose
``s_axi_arready`` register holds its own output and has its reset tied
off (the netlist form of the RTL copy above)::

   python3 tests/xstate/hold_register.py build/rosella/synth.v build/checks/bad/hold.v s_axi_arready
   python3 scripts/xstate_check.py --netlist build/checks/bad/hold.v --work build/checks/xstate_hold

.. table:: Delayed netlist runs (trial-13's ``synth.v``)

   ============================== ======= ======= =================== ====
   Input                          Samples Unknown ID read             Exit
   ============================== ======= ======= =================== ====
   ``synth.v``                    13,392  0       5253_0102, OKAY     0
   ``s_axi_arready`` held, no     23,427  4,012   no response in 200  1
   reset                                          ``aclk`` cycles
   ============================== ======= ======= =================== ====

The zero-delay run fails on the same copy with the same figures (17 s).
A first copy that only tied the reset off passed both runs: during reset
that register loads a known value from its data input, so it was no fault
the check is meant to find.
