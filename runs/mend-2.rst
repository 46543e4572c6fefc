.. ----------------------------------------------------------------------------
.. mend-2.rst    Lane-rate mends for bank layout and mixed N
.. ----------------------------------------------------------------------------

==================================================
mend-2: lane rate on neighbouring columns and N
==================================================

1. Failing tests
================

Two kinds of legal traffic showed the lanes far under 205 MB/s on the RTL
of release 1.2 (commit 12cc4c9). The capacity run of the testbench now
covers both, and each window fails the run when it decodes under 205 MB/s
(specification, section 4.8). These tests are the reason for the RTL
change after freeze (specification, section 1.4). They were added at
commit dff0106 and fail there:

.. table:: Capacity run on the RTL of release 1.2, MB/s at 103 MHz

   ========= ================================================ ========
   Phase     Lines                                            MB/s
   ========= ================================================ ========
   long      N = 255, I from 5 to 255                         205.73
   short     N = 52, half I = 1, half I = 13                  205.78
   direct    N = 52, I = D = 1                                205.68
   block13   N = 52, I = 13, D = 3                            205.34
   column15  N = 255, I = 15, D = 11 on every line            147.14
   column51  N = 255, I = 51, D = 19 on every line            144.58
   columnmx  N = 255, eight pairs of I and D                  204.13
   lengths   I = D = 1, N = 235, 247, 106, 73, 130, 69, 65,   156.46
             254
   lengthmx  N from 52 to 255 with random legal I and D       158.29
   ========= ================================================ ========

The run ended with ``BENCH FAIL 5 decode windows under their floor, first
decoded 147.14 MB/s in window column15``.

2. Causes and mends
===================

* With column depths of 80 and 40 bytes neighbouring columns started a
  multiple of ten words apart, so most four-byte chunks of a line wrote
  three or four words of one bank, and consecutive codeword bytes were read
  from one bank a cycle. A word's bank is now its block of 1024 plus a
  tabled skew of its row, modulo 10 (specification, section 4.4). Words at
  any distance up to 2,600 meet in one bank for at most 15.6% of the pairs,
  against 100% at multiples of ten before, and neighbouring words never.
  The lane feeds hold 16 bytes, the feed with more bytes waiting goes
  first at a bank meeting, and a byte that needs no flag look-up of its own
  takes its flags with the byte before it.
* A lane held four codewords in fixed 256-byte slots and searched and sent
  them one byte a cycle, so short codewords behind a long one filled the
  slots. The lane buffer is now a ring of words, two finished syndrome sets
  queue for the solver, the Chien search and Forney correction test two
  positions a cycle into three outcome contexts, and the output sends two
  bytes a cycle, which the output arbiter takes from each lane
  (specification, sections 5.4 and 6).
* A line with short N and a long interleaver reached its credit limit
  while its oldest codeword waited in a feed's second slot behind up to two
  long codewords, and held ``din_ready`` long enough for the lanes to run
  dry. The second slot now opens only for the last 16 bytes of a walk, and
  the hand-out offers the ready line with the least credit left whose
  oldest unread codeword is not yet handed out (specification, sections
  4.5 and 4.6).

3. Results
==========

All twelve runs of the bench pass on the merged RTL (commit 4d4536f). The
capacity run reads, in the order of the table above, 205.95, 206.02,
205.99, 206.02, 206.59, 206.10, 206.01, 206.17 and 206.04 MB/s; its figure
is the lowest, 205.95 MB/s. The virus run reads 3.996 bank accesses a
cycle (3.819 before), so the added bank power of the drop analysis is now
3.82 mW a bank (specification, section 10.3). Synthesis maps the RTL of
the lane and bank mends (commit 0f40442, run trial-27) to 126,368 cells
(3.782 mm2) against 115,632 (3.614 mm2), 9.3% more; the hand-out mend adds
about 360 cells.

Not run on this RTL: sign-off's coverage and mutant checks on the merged
RTL (the lane mend alone passed both with the capacity run left out), gate-level runs, and any layout of
the hand-out mend. A lane with codewords under 52 bytes, which only lines
with R under 16 can have, still loses up to a quarter of its cycles behind
N = 255 (specification, section 5.4), and the testbench runs the capacity
run with one lane count only.
