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

5. The final netlist with SDF
=============================

Trial-14's final netlist failed the zero-delay run (ID read as 0) and
passed with ``-gspecify``, and commit 0feb81c compiled every netlist run
with ``-gspecify`` on that basis. That reading was wrong: the kit's cell
models carry specify delays of 0.0 on every arc, so ``-gspecify`` changes
only the order of events. trial-15's final netlist then failed with
``-gspecify`` (ID read as 0) and passed at plain zero delay. A netlist
with clock trees runs at zero delay as a race between the registers behind
them, and neither run decides the check.

The final netlist now runs with the typical-corner SDF of the final
database (``flow/write_sdf.tcl``). Icarus cannot annotate it as written:
its SDF reader splits escaped instance names at their dots, it finds each
SDF instance by a linear search (hours for 130,000 cells), and it applies
an INTERCONNECT only between ports of one scope. ``scripts/icarus_sdf.py``
therefore renames every escaped name in the netlist and the SDF, writes
the netlist again as placement groups of a few hundred cells with an SDF
file each, and gives each wire that leaves its group a path-delay cell at
its sink. The check fails on any SDF or VPI message, on a file or
interconnect that Icarus did not load, and on a dropped interconnect.

With real delays the run showed a fault of the bench, not of the design.
The bench dropped ``s_axi_arvalid`` 1 ns after the ``aclk`` edge that
completed the handshake, but ``aclk`` reaches the AXI input registers
about 2.1 ns after the pin edge, so ``u_regs.ar_pin`` captured 0 and the
read was never taken ("no response in 200 aclk cycles"). The port
budgets count from the mean clock arrival at the port registers
(integration notes, Section 3.3), so an input must hold past that arrival,
not only past the pin edge.
The bench now changes ``s_axi_arvalid`` and ``s_axi_rready`` on the
falling ``aclk`` edge, as it already did the address.

.. table:: Four-state runs of trial-15's final netlist

   ================================== ======= ======= ===================== ====
   Run                                Samples Unknown ID read               Exit
   ================================== ======= ======= ===================== ====
   ``-gspecify``, old bench (in the   13,392  0       0000_0000, OKAY       1
   release run)
   Plain zero delay, old bench        13,392  0       5253_0102, OKAY       0
   SDF, old bench                     31,500  0       no response           1
   SDF, bench holding to the falling  18,009  0       5253_0102, OKAY       0
   edge
   SDF, ``s_axi_arready`` held, no    27,477  4,704   no response           1
   reset
   ================================== ======= ======= ===================== ====

The faulty copy is made by ``tests/xstate/hold_register.py`` from the
final netlist, whose cells OpenROAD writes with the first pin on the
header line, which the script now reads. Its SDF drops the two
interconnects of the edited pins (``--drop-stale``), and the check counts
them as a failure too. Timing checks are not evaluated by Icarus, so a
setup or hold violation in the run would not show as X. The SDF runs
annotated 128,449 cells with 276,628 IOPATHs in 393 files, 225,857
interconnects within groups and 103,127 as wire cells, with no SDF
message; the SDF is written in about 80 s and the run takes about 3
minutes. The RTL and ``synth.v`` runs pass with the changed bench (13,428
samples each, 0 unknown).

The SDF run has limits of its own. The preparation removes 16,660 timing
check blocks and 218,162 conditional IOPATHs (each with an unconditional
twin that stays), and merges the SRAMs' per-bit IOPATHs to one path per
bus at the earliest bit (the bits differ by about 20 ps). The regrouped
netlist was not checked for equivalence with ``final.v``; the passing ID
read is the only evidence that it is the same design. The path-delay
cells at group boundaries filter pulses shorter than the wire delay.
