.. ----------------------------------------------------------------------------
.. mend-1.rst    Re-enable, hand-out and lane-rate mends after freeze
.. ----------------------------------------------------------------------------

==================================================
mend-1: re-enable, hand-out and lane-rate mends
==================================================

1. Failing tests
================

Four faults showed at the ports of the frozen RTL (release 1.1's, commit
07b68e8). Each has a test in the project's testbench that fails on that
RTL, and these tests are the reason for the RTL change after freeze
(specification, section 1.4). The tests follow the interface and the
specification.

.. table:: Tests on the frozen RTL

   ==================== ============================================= =============================================
   Run, section         Stimulus                                      Result on the frozen RTL
   ==================== ============================================= =============================================
   axi, settings        line 3 drained, disabled, rewritten from      ``line 3 word 900 is 72d27936 status 0003,
                        N = 255, size 256 to N = 100, R = 8, size     expected 813cca32`` (first word of the new
                        101 and enabled again, then L alone from 600  session)
                        to 2045, 64 and 600
   drain, restart       line 2 (N = 16) disabled in mid traffic and   ``watchdog after 73256 cycles``: a codeword
                        enabled again 32 times, line 1 running        of the old session went to a lane and the
                                                                      block hung with ``din_ready`` low
   monitor, tiny        N = 1 and N = 2 on two lanes, ``dout_ready``  ``line 0 word 4128 is 0000009b, expected
                        low for 500 to 3,000 cycles at a time         0000003b``, the byte of the codeword eight
                                                                      places later
   capacity             the capacity run of specification section     ``FIGURE decode_mbps 200.58`` against the
                        4.8, four mixes                               goal of 205
   ==================== ============================================= =============================================

The fault in the restart and the one in the tiny codewords depend on the
cycle in which a start meets the hand-out scan and on the draw of the
stalls. Both sections fail with the committed seeds; nine of ten other
seeds failed the tiny section.

2. Mends
========

Causes and mends, in the address generator unless named:

* A start of the line being written did not drop the working copy of its
  state and settings, so the new session was written with the old
  length, span and region. The copy is now dropped on a start of its
  line, and the line's next word loads it again.
* An offer registered in a line's start cycle was handed out in the next
  cycle, after the start had cleared the line's counts. A started line is
  now left out of the hand-out scan. A word of the old session at the
  head of the input queue in the start cycle counted as live for the same
  reason (the epoch flips a cycle late); the head is now stale in that
  cycle too.
* Nothing bounded a line's codewords between hand-out and output, so with
  codewords under 8 bytes the other lane could offer the expected 3-bit
  sequence number early. A line now waits while eight of its codewords are
  in flight (specification, section 4.6).
* The lanes lost cycles to bank meetings with I = 1, to a hand-out that
  chose the lowest free lane, and to input held by the credit limit while
  lanes ran dry. A lane feed's second read in the word of its first now
  shares that access (bank array), a codeword goes to the feed that will
  start it first, credit returns in 16-byte parts of the oldest codeword
  as it is read, a long codeword stays on the lane that holds its line,
  and a line whose region holds the deeper layout may run N bytes further
  ahead (specification, sections 4.4 to 4.8).

3. Tests of the extended reach
==============================

The erasures run checks the extended reach in two sections. In "reach",
eight lines take the extended layout or do not, as the specification
gives for their regions (I = 1 in the minimum region; I = 2, D = 63 and
I = 15, D = 64 in exactly the extended size; I = 3, D = 64 and I = 9,
D = 50 one word short of it; I = 5, D = 33 seven words above it; two lines
in minimum regions), first all at a word a cycle in random order with four
output stalls, then each alone behind a stalled output until its input has
passed its whole column layout. Every line is held at its credit limit for
1,100 to 7,300 cycles. In "span", a line at N = I = 255, D = 64, L = 65 in a
2,272-word region keeps the plain reach, since its symbols are too short
for the longer flag span. Faults put into scratch copies of the RTL were
caught:

.. table:: Faults in scratch RTL and the failing lines

   ============================================= ===================================================
   Fault                                         Result
   ============================================= ===================================================
   region test one word short                    ``line 5 word 689 ... status 1885, expected 1845``
   extended reach of 2N for N                    ``line 1 word 374 is 4b9afe9f, expected 621cfe9f``
   extended credit in any region                 ``line 2 word 397 is e2cc39bf, expected e2ff39bf``
   flag span test left out                       ``line 7 word 1343 ... status 58f6, expected 5cf6``
   eight-codeword bound left out                 the monitor run's tiny section fails in its first
                                                 output stall
   ============================================= ===================================================

The bench cannot see whether a line that should have the extended reach
was refused it, except through the decode rate. No case was made in which
a word of the old session reaches the head of the input queue in exactly
the start cycle: over all twelve runs, 0 of 176 starts met it, and making
it needs a credit hold with a stalled output that ends in that cycle, which
no port shows. That mend stands on reading alone.

4. Results
==========

All twelve runs of the bench pass on the mended RTL (commit 6418800):
workload, capacity, virus, resets, axi, erasures, interleave, alignment,
drain, monitor, mbist and random seed 7, in 34.2 s together as sign-off
builds them (39.0 s on the loaded machine). Sign-off's lock, design and
bench checks pass, and its coverage and mutant checks read:

.. code-block:: text

   coverage lines pass 99.497 % (at least 90), 2771 of 2785
   coverage branches pass 98.077 % (at least 90), 969 of 988
   mutants all pass 93.333 % (at least 85), 28 of 30 caught
   mutants control pass 90 % (at least 70), 18 of 20 caught

One mutant (lane 1's solver ready stuck at 1 while idle) survived at first,
because the new hand-out put the BIST run's two short codewords on both
lanes and the long one no longer on lane 1; the BIST run's pair case now
sends one 64-byte codeword first and catches it. Four survive: a write
enable of the decoded register stuck at 1 (no register lies at the other
offsets, so nothing changes), a flag macro read enable stuck at 1 (the read
register loads only after a look-up that met no write), an AXI request
drop term stuck (the request cannot fall and rise within the two ``clk``
cycles between capture and answer) and a BIST settle of three cycles for
four (done moves by a cycle behind the TAP's synchronizer). No port test
separates them from the design.

The capacity run's mixes read:

.. table:: Capacity run by mix, MB/s at 103 MHz

   ======== ============================================= ========== =======
   Mix      Lines                                         Frozen     Mended
   ======== ============================================= ========== =======
   long     N = 255, I from 5 to 255, D from 1 to 16      204.64     205.73
   short    N = 52, half I = 1 D = 1, half I = 13 D = 3   200.58     205.78
   direct   N = 52, I = 1, D = 1                          201.65     205.68
   block13  N = 52, I = 13, D = 3                         203.23     205.34
   ======== ============================================= ========== =======

The figure is the lowest window, 205.34 MB/s, 0.17% over the goal. The
workload run's line rate stays at 67.41 MB/s, and the virus run now reads
3.819 bank accesses a cycle (3.782 before). Synthesis maps the mended RTL
to 115,632 cells (3.614 mm2), against 112,916 (3.574 mm2) for the frozen
RTL, 2.4% more.

On global placement of the mended RTL at two threads (release 1.1's flow),
the layout check passed 66 of 66 items, with 52.57% utilization at the
floorplan (52.01% for the frozen RTL), and sign-off's early run passed its
exceptions, constrained and sdc checks (159,950 timed endpoints).

The mended RTL then ran through the clock plan's placement and tree stages
at twelve threads (``make cts THREADS=12 CLOCK_PLAN=1``, commit 7ca215d),
against trial-25's tree stage on the frozen RTL:

.. table:: Placement and tree stage, mended against frozen RTL

   ================================ ============ ============
   Figure                           Mended       Frozen
   ================================ ============ ============
   Instances after placement        128,209      124,268
   Setup after placement, ns        -0.030       +0.038
   Register mean, ns                2.467        2.454
   Register spread, ns              0.411        0.409
   Clock buffers                    4,756        3,719
   Early leaf delay cells           1,342        372
   Late gates fed                   6            19
   Hold cells after the tree        1,104        1,158
   Setup after the tree, ns         +0.012       +0.041
   Hold after the tree, ns          +0.080       +0.080
   ================================ ============ ============

The tree meets the plan's mean and spread on the mended placement, but it
needs 1,342 delay cells on early leaves to do so, against 372, which will
add clock power; the cause was not traced.

5. Not checked
==============

No layout was routed on the mended RTL, so routed timing at 103 MHz, clock
power and every check after the tree stage are open until its layout run. The same four
mixes with regions that hold the extended reach, in a copy of the capacity
case outside the bench, read 205.98, 205.74, 205.68 and 205.76 MB/s. Lines of
different N under the capacity run's load, measured in cases that are not
part of the bench, read 129 to 158 MB/s on the frozen RTL (N = 255 beside
N = 52) and lose 7 to 25% of the lanes' cycles on the mended RTL, because
short codewords wait in a lane behind a long one; the specification
(section 5.4) promises no bubble only for equal N.
