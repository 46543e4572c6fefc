.. ----------------------------------------------------------------------------
.. mend-3.rst    Lane mend for short codewords behind long ones
.. ----------------------------------------------------------------------------

==================================================
mend-3: short codewords behind long ones
==================================================

1. Failing tests
================

A lane stopped taking bytes when codewords of 2R + 20 to 51 bytes, which
only lines with R under 16 can have, followed long codewords. The capacity
run of the testbench now has three phases of such lines, each with one
tone a symbol and I = D = 1 unless given (specification, section 4.8). They
were added at commit e7c38dc and fail on the RTL of commit 4503746:

.. table:: New capacity phases on the RTL of commit 4503746, MB/s at 103 MHz

   ========= ================================================= ========
   Phase     Lines (N / R)                                     MB/s
   ========= ================================================= ========
   checkmix  45/12, 228/16, 50/2, 229/14, 33/6, 246/10, 29/0,  200.06
             255/8
   shortalt  24/2 and 255/16 on alternate lines                177.69
   checkrnd  51/12, 233/14, 241/4, 33/4, 40/10, 255/8, 235/14, 202.10
             39/2, with random legal I, D and L
   ========= ================================================= ========

The run ended with ``BENCH FAIL 3 decode windows under their floor``. The
nine earlier phases read as before, 205.95 MB/s and up.

2. Cause and mend
=================

Behind a codeword of about 250 bytes the Chien search takes about 125
cycles and the output about 120 more. The codewords that arrived in that
time waited in one set being formed, two queued sets, the solver and the
two free outcome contexts, so four or more codewords of under 32 bytes
filled them and the intake held its first byte until the set queue had
room.

The lane buffer now holds the finished sets as well as the data
(specification, section 5.4). A codeword takes ``ceil(K / 4) + 1 + R / 2``
words of the ring at its first byte. The intake writes its data bytes four
to a word, and a writer stores the finished set behind them in the write
cycles left free, then puts its place in a queue of 16 set pointers. A
loader reads the oldest set back into the solver's input register in the
read cycles that the output stage leaves free, through a read register of
its own at the macro's pins. The output stage passes the set words after
the last data pair and gives them back to the ring with the data words, so
the words still come back in ring order. The two queued sets of
``syndrome_set_t`` became the writer's and the solver's input registers.

A cycle model of the lane before the change (outside the project) needed
about 13 slots of sets and contexts together for codewords of 20 bytes at
R = 0 behind N = 255, against the seven the lane had. With sets in the
ring, at most 11 sets waited in that model and the ring used at most 242
of its 256 words. In the RTL, on the layout of section 4, the pointer
queue held at most 11 sets and the ring at most 202 words.

3. Results
==========

All twelve runs of the bench pass on the mended RTL (commit eb38549). The
capacity run reads 206.01, 206.02, 206.01, 206.02, 206.60, 206.01, 206.48,
206.13 and 206.00 MB/s on the nine earlier phases and 206.80 (checkmix),
206.17 (shortalt) and 205.77 (checkrnd) on the new ones; its figure is the
lowest, 205.77 MB/s. The workload reads 68.21 MB/s and the virus run 3.996
bank accesses a cycle, as before. Sign-off's lock, design, bench, coverage
and mutant checks pass on it: 99.5% of lines, 98.0% of branches, mutants
93.3% and 90.0% in control, with the four survivors of run mend-1.

Four copies of the capacity run outside the project, each with eight
phases of random layouts (R drawn for each line, N from 2R + 20 to 51 on
half the lines in every other phase, I = D = 1 or random legal I and D),
read 205.40 to 206.75 MB/s in all 32 windows.

Synthesis maps the block to 129,749 cells (3.859 mm2) against 126,652
(3.794 mm2) at commit 4503746, 2.4% more. The set pointer queues, the
gathering registers and the loader's read registers add 724 flip-flops.

4. Open
=======

A layout of four lines at N = 20, R = 0 beside four at N = 255, R = 16
(I = D = 1, one tone a symbol), run in a copy of the bench outside the
project, reads 204.26 MB/s. The lanes never held their input there. Each
lane's feed had no byte for it in 0.74% of the cycles of the window, two
fifths of them with no codeword handed out and two fifths waiting for bank
reads, so the loss lies in the storage side, not in the lane. It is not
mended here and is not in the bench. The same layout with N = 22 to 28,
with N = 48 at R = 14, and with seven lines at N = 20 read 206.10, 206.00
and 206.34 MB/s.

The bench's runs take about 57 s on a loaded machine (capacity about
31 s), over sign-off's advice of 40 s. The one-lane build is not in the
bench.
