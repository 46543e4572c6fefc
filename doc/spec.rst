..  ---------------------------------------------------------------------------
..  spec.rst    Rosella-INP block specification
..  ---------------------------------------------------------------------------

#############################
Rosella-INP specification
#############################

==========
1 Design
==========

Rosella-INP is the impulse-noise protection block of an eight-line VDSL2
line-card receiver. It watches the decision error and trellis path-metric
margin of each tone, flags each DMT symbol that looks hit by impulse noise,
deinterleaves each line's decoded byte stream in shared SRAM banks, marks the
bytes that came from flagged symbols as erasures, and corrects every
Reed-Solomon codeword for errors and erasures together. Corrected data bytes
and a status per codeword go to the framer. The block is one flat level,
``rosella``, built in IHP SG13G2 from the standard cells and SRAM macros of
the kit. It runs at 103 MHz, holds about 100,000 cells and 14 macros, and
time-shares all of its logic over the eight lines, with per-line state held in
registers indexed by line number.

Ports, registers and their encodings are defined in the Rosella-INP interface,
which is part of this specification. Placement data for the chip team is in
the Rosella-INP integration notes.

1.1 Data flow
=============

Tone metrics enter on the west edge, one tone per cycle, and go to the metric
monitor. The monitor closes each symbol on its last tone and writes the
symbol's flag into the flag history, two 1024x16 macros that hold identical
copies of the last 2048 flags of every line. Decoded bytes enter beside the
tones and go to the address generator. It computes the deinterleaver position
of each byte, writes it into one of ten 1024x32 banks and, when a codeword is
complete and its flags are known, hands the codeword to a free Reed-Solomon
lane. The lane feed of that lane reads the bytes of the codeword back in
order, looks up the flags of their source symbols in its flag-history copy and
passes each byte with its erasure mark to the lane. Each lane buffers the
codeword in a two-port 256x32 macro while it computes syndromes, solves the
key equation and runs the Chien search and Forney correction. The output
arbiter packs the corrected data bytes of both lanes into 32-bit words, keeps
the codewords of each line in order and sends them east to the framer.
Thresholds, line settings and counters are reached over AXI4-Lite at half the
core clock, and the memory BIST over an IEEE 1149.1 TAP.

1.2 Units
=========

The block contains the following units.

=======================  ====================================================  ==========
Unit                     Function                                              Clock
=======================  ====================================================  ==========
``metric_monitor``       Per-line symbol energy, low-margin count and flag     clk
``address_generator``    Line setup, deinterleaver addressing, hand-out        clk
``flag_history``         Two 1024x16 flag copies, one per lane                 clk
``bank_array``           Ten 1024x32 banks, read-first arbitration             clk
``lane_feed``            Codeword walker, byte fetch, erasure marking          clk
``rs_lane``              Errors-and-erasures decoder with its 256x32 buffer    clk
``output_arbiter``       Word packing and per-line codeword order              clk
``axi_regs``             AXI4-Lite slave, settings and counters                aclk, clk
``jtag_tap``             TAP controller and BIST registers                     tck
``mbist``                March C- engine for all 14 macros                     clk
=======================  ====================================================  ==========

Each macro sits behind a wrapper (``sram_1024x32``, ``sram_1024x16``,
``sram_2p_256x32``) that holds the BIST port selection, the BIST entry and
exit sequencing and the test-mode output block. Clock gates (``clock_gate`` on
``sg13g2_slgcp_1``) and synchronizers (``sync_2ff``, ``reset_sync``) have
wrappers too.

1.3 Lane count
==============

The number of Reed-Solomon lanes is the parameter ``LANES``. Two lanes are
planned and give 14 macros. The RTL supports 1 and 2. A third lane is not
provided, because it would need a third flag look-up stream and a fifteenth
macro for its buffer, and neither is specified. ``LANES`` is therefore 1 or 2.
Each lane decodes one byte per cycle. Two lanes give 2 x 103 = 206 MB/s
against the eight lines' combined peak of 60 MB/s, and one lane cannot reach
the 205 MB/s decode rate, so ``LANES`` is 2.

The first estimate of 31,000 cells did not survive synthesis. With two lanes
the frozen RTL maps to 100,697 logic cells by sign-off's count, and to 72,870
with one lane. The planned size is therefore about 100,000 cells, and the
sign-off ceiling is twice that. The cells divide as listed below.

====================================  ==============  ==================================================
Part                                  Cells, about    Cause
====================================  ==============  ==================================================
Each Reed-Solomon lane                17,300          The key-equation solver's 65 GF(256) multipliers
                                                      (8,100 cells), needed for one iteration a cycle
                                                      with up to 16 erasures
Storage side                          45,000          Eight lines of per-line state in flip-flops
                                                      (about 7,800 of positions, derived constants,
                                                      codeword slots and feed buffers)
Monitor, registers, test, remainder   21,000          Per-line averages and counters held in registers
====================================  ==============  ==================================================

Moving per-line state into a register file would cut the storage side, but
it is an architecture change and is left for an area-recovery release.

1.4 RTL freeze
==============

The RTL is frozen as of commit a07e151 with ``LANES`` = 2. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and is recorded with that reason in the runs table. The outline that the
frozen netlist gives is in section 9.1.

=====================
2 Clocks and resets
=====================

2.1 Clocks
==========

The block has three clocks, listed below.

========  ===========  ===========  ============================================
Clock     Frequency    Period (ns)  Relation
========  ===========  ===========  ============================================
``clk``   103 MHz      9.708        Core clock
``aclk``  51.5 MHz     19.416       ``clk`` divided by two outside the block,
                                    rising edges on rising edges of ``clk``
``tck``   20 MHz       50.0         Asynchronous to both
========  ===========  ===========  ============================================

``clk`` and ``aclk`` are timed together as synchronous clocks. Paths between
them have no synchronizer, and requests are held across a full ``aclk`` cycle.
Each crossing between ``tck`` and ``clk`` goes through ``sync_2ff`` and
carries a level rather than a pulse.

2.2 Reset synchronization
=========================

All three resets are active low. ``rst_n`` and ``aresetn`` each pass through a
``reset_sync`` of two flip-flops that take both assertion and release on the
domain clock. The synchronized reset drives the asynchronous clear pins of its
domain. Any register change that a reset causes is therefore launched by a
clock edge and timed, including the registers that feed the other domain. This
settles case 3 of the second review, in which an asynchronous assertion of
``rst_n`` cleared ``clk`` registers part way through an ``aclk`` cycle while
``aclk`` registers were capturing them. Note that both resets act only while
their clock runs. In ``test_mode`` each synchronizer is bypassed and the raw
reset drives the clears.

``trst_n`` clears the TAP asynchronously, as IEEE 1149.1 requires. It acts
even with ``tck`` stopped.

2.3 Core reset
==============

``rst_n`` resets the ``clk`` domain. It clears the datapaths, the line
settings and thresholds (to 0, which disables all lines), the counters, the
flag-history pointers, the BIST results and the BIST hold. Memory contents are
not cleared and are not read before they are written again. While the core is
in reset, ``tone_ready`` and ``din_ready`` are low, ``dout_valid`` is low, and
each AXI4-Lite access is answered with SLVERR. The AXI4-Lite channels
themselves keep running and lose no transfer.

A BIST start request pending in the TAP is kept through ``rst_n`` and starts a
run once the core leaves reset.

The core leaves reset on the second ``clk`` rising edge that samples ``rst_n``
high and takes register requests one cycle later. An access presented in the
first ``aclk`` cycle after ``rst_n`` rises reaches the core after that point
and gets its normal response.

2.4 AXI4-Lite reset
===================

``aresetn`` resets only the AXI4-Lite channel state in the ``aclk`` domain.
Settings, counters and traffic are untouched. While it is asserted,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low and
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A request already passed to the
core completes there, including a line enable, and its response is dropped. A
request has been passed to the core when its last address or data transfer
came two or more ``aclk`` edges before the first edge that samples
``aresetn`` low. A later one is dropped, and one that waits behind another
access may go either way. A new request is issued only after the core has cleared its answer to the old
one, which keeps a late answer from reaching the wrong access. The readies
rise again on the third ``aclk`` edge that samples ``aresetn`` high. An access
presented in the first cycle after the reset waits for them and is then
served.

2.5 TAP reset
=============

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and clears a
pending BIST start request. It does not stop a running BIST, whose engine is
in the ``clk`` domain, and the results stay readable afterwards.

2.6 Minimum reset lengths
=========================

The minimum lengths below hold alone and together, from any start state.

============  =================  =========================================
Reset         Minimum            Condition
============  =================  =========================================
``rst_n``     16 ``clk`` cycles  ``clk`` and ``aclk`` run
``aresetn``   8 ``aclk`` cycles  ``aclk`` and ``clk`` run
``trst_n``    2 ``tck`` periods  ``tms`` is high across the release
============  =================  =========================================

The ``rst_n`` figure covers the following needs.

* The synchronizer takes two ``clk`` edges to assert the core reset.
* The AXI side must see the core in reset on at least one ``aclk`` edge, so
  that a request in flight is answered with SLVERR and withdrawn before the
  core comes back. One ``aclk`` cycle is two ``clk`` cycles.
* The two BIST-select flip-flops in each SRAM wrapper have no reset of their
  own. The BIST request resets to "not selected" and flushes them in two
  cycles. All macro enables are low meanwhile, and the rule of Section 7.2
  holds even for a reset in the middle of a BIST run.
* The collar fail flip-flops are cleared through the reset value of the BIST
  request in one cycle.

Together they need about six cycles. Sixteen cycles, which are also eight
``aclk`` cycles, leave more than twice that. All other ``clk`` registers are
cleared at once by the synchronized reset.

The ``aresetn`` figure covers two ``aclk`` edges for its synchronizer and one
more for the core to see the request withdrawn, with margin. No handshake
waits on the ``clk`` side, because a pending response is dropped.

``trst_n`` needs no clock. Two ``tck`` periods are enough for the clear to act
on all TAP flip-flops. With ``tms`` high the controller stays in
Test-Logic-Reset whichever ``tck`` edge the release meets, and the release
needs no timing relation to ``tck``. The TAP status synchronizers are cleared
too and show the BIST status again two ``tck`` edges after the release.

===================
3 Metric monitor
===================

The arithmetic of the monitor is exact. The reference model copies it bit for
bit, and the testbench compares flag counts against it.

3.1 Per-line state
==================

Each line holds the state below.

===============  =====  ===========================================
State            Bits   Meaning
===============  =====  ===========================================
``err_acc``      32     Error energy of the open symbol, saturating
``cnt_acc``      16     Low-margin tones of the open symbol, saturating
``avg_err``      36     Error-energy average, 4 fractional bits
``avg_cnt``      20     Low-margin count average, 4 fractional bits
``s``            16     Index of the open symbol
state            1      WAIT or COUNT
===============  =====  ===========================================

3.2 Line enable
===============

When a line is enabled it goes to WAIT with ``avg_err = ERROR_AVERAGE_INIT <<
4``, ``avg_cnt = COUNT_AVERAGE_INIT << 4``, ``s = 0`` and both accumulators
cleared. In WAIT the tones of the line are discarded. The first ``tone_last``
after the enable moves the line to COUNT and is not counted itself, because
the symbol it closes may have started before the enable (case 1 of the second
review). The next symbol is symbol 0.

3.3 Counting
============

In COUNT each tone of the line adds to the accumulators.

* ``err_acc = sat32(err_acc + tone_error)``
* ``cnt_acc = sat16(cnt_acc + 1)`` when ``tone_margin < MARGIN_LIMIT``

3.4 Decision
============

On ``tone_last``, after that tone is included, ``E = err_acc`` and ``C =
cnt_acc``, and the thresholds are the larger of a floor and a multiple of the
running average. The multiples are unsigned 4.4 numbers.

* ``thr_err = max(ERROR_FLOOR, (ERROR_MULTIPLE * avg_err) >> 8)``
* ``thr_cnt = max(COUNT_FLOOR, (COUNT_MULTIPLE * avg_cnt) >> 8)``
* ``flag = (s >= HOLDOFF) and (E > thr_err or C > thr_cnt)``

Only unflagged symbols update the averages. An impulse therefore does not
raise the threshold that judges the next symbols.

* ``avg_err = avg_err + (((E << 4) - avg_err) >>> AVERAGE_SHIFT)``
* ``avg_cnt = avg_cnt + (((C << 4) - avg_cnt) >>> AVERAGE_SHIFT)``

The difference is signed and the shift rounds toward minus infinity. The
result cannot go negative and is kept in the width of the average. The flag of
symbol ``s`` is then written to both flag-history copies, ``FLAGGED_COUNT``
counts it when set, ``s`` advances and the accumulators clear. Once ``s``
wraps at 2^16 the line counts as past its hold-off.

The floor and the starting average exist because of design review finding R3.
On a clean line the low-margin average settles near 0.1, and with an average
of zero after reset a single low-margin tone would flag a symbol. A floor of
zero gives the plain multiple-of-average rule.

3.5 Events and latency
======================

The monitor sends two events to the address generator for each counted symbol.
``symbol_end`` (line) comes in the cycle after the ``tone_last`` transfer.
``flag_write`` (line, symbol index modulo 2048, value) leaves three cycles
after the transfer, within the required 8, in symbol order per line. The bound
matters for a line run without interleaving, whose bytes go straight on to a
lane.

The product, compare and average update of one decision complete in a single
cycle, because a line can close two symbols on consecutive tones.

=================
4 Deinterleaver
=================

4.1 Indexing
============

A line's settings are N, R, I, D, the symbol length L in bits and its region
(base and size in words), with ``q = N / I`` and ``W = (D - 1)(I - 1)``. The
interleaved input byte index ``m`` counts the accepted bytes of the line. The
codeword-order index is

    ``n = m - (D - 1) j``, where ``D j = m (mod I)`` and ``0 <= j < I``.

``gcd(D, I) = 1`` makes the branch ``j`` unique. Codeword ``c`` holds ``n = cN
.. cN + N - 1``, and byte ``n`` is the coefficient of ``x^(N-1-n)``.

4.2 Alignment
=============

After enable the line waits, and its bytes are discarded until the first
``din`` word with ``sos`` that arrives after the first ``symbol_end`` that the
monitor counts for the line, which ends symbol 0. That word fixes the line's
frame.

* ``m`` of its first byte is its ``phase``.
* ``S0 = 8 phase + sos_bit`` is the bit position of the first bit of symbol 0.
* The line's first codeword is ``c0 = 0`` when ``phase = 0``, else ``c0 = 1``,
  and bytes with ``n < c0 N`` are discarded.

Byte ``m`` spans bits ``8m .. 8m + 7``, and symbol ``s`` covers bits ``S0 + sL
.. S0 + (s + 1)L - 1``.

If the monitor counts a second ``symbol_end`` before that ``sos`` word
arrives, the line sets ``align_error``, discards all its bytes until it is
disabled and delivers nothing. The bit is sticky until the next enable.

Each later ``sos`` word is checked. Its first byte ``m`` must hold the start
of a symbol at bit offset ``sos_bit``, that is ``S0 + sL = 8m + sos_bit`` for
some ``s``, and its ``phase`` must equal ``m mod N``. A word that fails sets
the sticky ``symbol_error`` bit, and its data are still used.

This is how case 1 of the second review is settled. Before, a line enabled in
running traffic counted tones and bytes from different symbols and started
part way through a codeword.

Note that the rule takes the first ``sos`` word after symbol 0 ends as the
start of symbol 0. The sender rule that tones run at most one symbol ahead of
the bytes (Rosella-INP interface, Section 3.2) makes this true. A sender whose
tones lead further while a line is being aligned makes the line run one symbol
late with no error bit set.

4.3 Erasure rule
================

A byte of a codeword at index ``n``, which arrived as ``m = n + (D - 1) j``,
is an erasure when either of its source symbols is flagged.

* ``s_lo = floor((8m - S0) / L)``
* ``s_hi = floor((8m + 7 - S0) / L)``

A negative symbol index counts as not flagged. Because L is in bits, a symbol
need not hold a whole number of bytes, and the byte that straddles a symbol
boundary is erased when either symbol is flagged. This settles case 2 of the
second review, in which symbols counted in bytes drifted against the true
boundaries and the straddling byte took the flag of the wrong symbol.

4.4 Triangular storage and minimum region
=========================================

Each byte is stored only for the length of its delay, not at its output
position, which halves the storage against writing each byte at its
deinterleaved place (design review finding R9). A byte ``n`` on branch ``j``
arrives at ``m = n + (D - 1) j``. Its codeword is complete at

    ``m_max(c) = cN + N - 1 + W``,

and the flow-control rule of Section 4.5 lets the input run at most ``G =
max(N, 128)`` bytes beyond that before the codeword has been read. Measured
in input positions from ``n``, the latest point at which a byte may still be
unread is therefore

    ``E = N - 1 + W + G``,

and the byte is live for ``E - (D - 1) j`` input positions. A branch takes one
byte in every ``I``. Lower branch ``j`` (``j < floor(I/2)``, long life) and
upper branch ``I - 1 - j`` (short life) share column ``p = j`` of the region,
and for odd ``I`` the middle branch has a column to itself. The two lives add
to

    ``(E - (D - 1) j) + (E - (D - 1)(I - 1 - j)) = W + 2N + 2G - 2``

positions, independent of ``j``. Upper bytes are placed by arrival and lower
bytes by deadline, and the two fill the column from opposite ends. The region
therefore needs

* ``P = ceil(I / 2)`` columns,
* a column depth of ``C = floor((W + 2N + 2G - 2) / I) + 3`` bytes,
* a minimum region of ``ceil(P C / 4)`` words.

Within a column, byte ``(k, j)`` with ``n = kI + j`` is placed as follows.

* Upper branch: ``position = floor(m / I) mod C``, with ``m = kI + D j``.
* Lower branch: ``position = (floor((n + E) / I) + 1) mod C``.

The byte address in the region is ``p C + position``. The word is ``base +
(address >> 2)`` and the byte lane ``address & 3``. The row of a word, which
is its address in the bank, is ``word mod 1024``, and its bank is

    ``bank = (word div 1024 + S_low(row mod 32) + S_high(row div 32)) mod 10``.

The ten words of a row, one in each block of 1024 words, therefore lie in ten
different banks, and every word has a place of its own. The skew tables are
listed below, entry 0 first.

==========  =================================================================
Table       Entries 0 to 31
==========  =================================================================
``S_low``   4 2 1 5 1 7 4 0 2 9 6 0 3 9 3 8 2 9 5 4 0 8 0 3 8 9 3 6 1 4 3 4
``S_high``  9 5 6 1 3 2 1 2 9 7 4 9 1 6 8 6 9 2 7 3 6 2 3 5 7 3 6 5 1 2 3 2
==========  =================================================================

The tables place neighbouring words in different banks, and at any distance
from 1 to 2,600 words at most 16% of the word pairs share a bank, against 10%
for a random placement. Columns start ``C / 4`` words apart, so a plain ``word
mod 10`` would put the column starts in one bank whenever C is a multiple of
40 (C = 80 at I = 15, D = 11). The bytes of a write chunk, which lie in
different columns, and consecutive bytes of a codeword would then meet in one
bank.

The ``+ 3`` holds one position of margin. The reference model simulated the
layout over a grid of N, I and D with random read delays and found that ``C -
1`` does not overwrite a live byte either. The formula is kept as it stands,
because the minimum region is visible at line enable and the model and
testbench check it.

For N of 128 or more, G is N and the lives add to ``W + 4N - 2``. The
floor of 128 bytes on G lets a line of short codewords store several of them
ahead of the lanes (Section 4.5), and costs little storage: a line at N = 20
and I = 1 needs 75 words instead of 21, and no line under N = 128 needs more
than 1,104 words, less than the largest planned setting. The minimum region is worked out below for that
setting.

================================  ==================
Item                              I = N = 255, D = 32
================================  ==================
``W = (D - 1)(I - 1)``            7,874
``W + 4N - 2``                    8,892
``C = floor(8892 / 255) + 3``     37 bytes
``P = ceil(255 / 2)``             128 columns
Minimum region                    1,184 words
Eight lines                       9,472 of 10,240 words
================================  ==================

A line can also take the extended reach of Section 4.5, in which its input
runs N bytes further ahead. Its ``E`` then grows by N, the two lives of a
column add to ``W + 4N + 2G - 2``, and the line is laid out with the
extended column depth

    ``C' = floor((W + 4N + 2G - 2) / I) + 3``.

A line takes the extended reach at enable when its region holds at least
``ceil(P C' / 4)`` words and its settings meet ``8 (3N + W) <= 2040 L``
(Section 4.7). Otherwise it keeps ``C`` and the plain reach. A line with
I = 1 takes the extended reach in the minimum region and keeps ``C``, because
its one column holds ``2N + 2G + 1`` bytes against a life of ``N + G - 1``,
which the extended reach makes ``2N + G - 1``. The choice
is visible at the ports only in the decode rate. For the largest planned
setting ``C'`` is 39 bytes, so the region needs 1,248 words and eight such
lines take 9,984 of the 10,240 words.

The plan allowed ``(I - 1)(D - 1)/2 + N`` bytes, 1,048 words a line, with only
one codeword of slack. Case 5 of the second review showed that a codeword
waiting for a lane is then overwritten by the next bytes of the line, because
nothing holds the input back. The rule of Section 4.5 and the slack of G in
``E`` settle it.

4.5 Flow control
================

Byte ``m`` of a line may be written only when ``m <= m_max(RC) + G + p``,
where ``RC`` is the oldest codeword of the line that has not been fully read
from the banks and ``p`` is the number of its leading bytes already read,
counted in whole parts of 16. A line with the extended reach of Section 4.4
may run N bytes further. Reads run in byte order, so every unread byte ``n``
of ``RC`` still meets ``m <= n + E``, and the storage of Section 4.4 holds.
The address generator keeps this as a per-line credit. The oldest codeword
returns 16 bytes as each part is read and the rest when it has been read
whole. A word that cannot be written holds ``din_ready`` low, and because the
``din`` port is shared, all lines wait behind it.

At the combined 60 MB/s of the lines the hold appears only in input bursts. A
sender that offers a word on every cycle outruns the two lanes twice over, so
every line soon sits at its credit limit and ``din_ready`` is low about half
the time. A held line waits until its oldest codeword reaches a feed and is
read, which the hand-out of Section 4.6 brings forward by giving the next
feed slot to the line with the least credit left. A hold then lasts at most
about the rest of one codeword in a feed, and the complete codewords of the
other lines and those already in the feeds keep the lanes busy through it.

That needs a stock of complete codewords on every line, which the floor of
128 bytes on G gives. A line may store G bytes beyond its oldest unread
codeword, six more complete codewords at N = 20, so a line of short
codewords seldom reaches its limit while they wait for the lanes, and the
lanes keep at least 205 MB/s with four such lines beside four at N = 255
(the capacity run's phase ``shortmin`` of Section 4.8). A line of
one-byte codewords can hold G + 2 complete codewords that are not yet
handed out, and the address generator counts them to 255.

4.6 Hand-out
============

Codeword ``c`` may go to a lane only when three conditions hold.

* All its bytes are stored, that is the input of the line has passed
  ``m_max(c)``.
* The flags up to ``s_max(c)``, the ``s_hi`` of ``m_max(c)``, have been
  written.
* Fewer than eight codewords of the line have been handed out and not yet
  reported as sent by the output arbiter.

The second condition is design review finding R1. A line with D = 1 and 1,020
bytes a symbol completes a codeword about 19,000 cycles before the symbol's
last tone, and a codeword handed over at once would read the flag slot of
symbol ``s - 2048``. The address generator counts the written flags of each
line to check it. Codewords of one line are handed out in order with a 3-bit
sequence number, which travels with the codeword to the output arbiter. The
third condition keeps the sequence numbers of a line's codewords in flight
distinct for every N, because the feeds and buffers of two lanes can hold
more than eight short codewords of one line.

Each lane feed holds two codewords, the one being read and the next. The
second slot opens only for the last 16 bytes of the walk of the first, so
the next codeword is chosen as late as the hand-out allows. A codeword goes
to the feed with the fewest bytes left to read in both, which is the feed
that starts it first, and to lane 0 on a tie. A codeword of 128 bytes or
more goes first to a feed that holds a codeword of its line, and no other
feed takes it while that codeword waits in a second slot. Decoded alongside
the earlier codeword, it would wait at the output arbiter until the earlier
one had left (Section 6), and the lane's buffer would fill behind it.

The lines are checked one a cycle in turn, and a line whose next codeword
passes the check stays ready until it is handed out or the line is started.
Each cycle the most urgent ready line is picked, and its codeword is offered
in the next cycle if the line is still ready. The lines rank as follows.

* A line whose oldest codeword not yet read is still to be handed out ranks
  first, by the credit of Section 4.5 that it has left, least first, with
  credits of 255 bytes or more counted as 255. Its input resumes only when
  that codeword is read.
* Every other ready line ranks after these, because its next codeword
  returns no credit when it is read.

Lines of equal rank are taken in turn from the line that the scan checks in
that cycle. A codeword of 128 bytes or more that no free feed may take is
passed over while a feed has a free slot. The last symbol of a line's next
codeword is formed a cycle ahead of its check, so a line is not checked in
the cycle after its own hand-out.

4.7 Flag history span
=====================

Each flag-history copy holds 2048 symbols a line (word ``line * 128 + (s mod
2048) / 16``, bit ``s mod 16``). A byte can stay in the banks for ``N + W +
G`` input bytes, or ``2N + W + G`` with the extended reach, and the flags of
its source symbols must still be in the window when the lane reads it. Line
enable therefore refuses settings with ``8 (2N + W) > 2040 L`` and gives the
extended reach only where ``8 (3N + W) <= 2040 L``. These are the spans
themselves where G = N. Where G = 128 > N, the span is at most 127 + 63 x 126
+ 128 + 127 = 8,320 bytes, and every legal L of 64 bits or more covers it
(2040 x 64 / 8 = 16,320 bytes), so the floor on G never needs a longer
symbol than the checks ask for. The eight symbols short of
2048 cover the partial symbols at both ends of the span and the tones that may
run ahead of the bytes.

4.8 Bank access
===============

Each bank takes one access a cycle. A byte is written once with a byte mask
and read once, which makes two bank accesses per byte. Each read is registered
at the macro before any bank select.

Reads go first. Each lane feed walks its codeword at one byte a cycle into a
buffer of 16 bytes and issues up to two reads a cycle, in byte order. The bank
address and flag fields of a byte are held in a front buffer of eight entries
until the byte has been read and its flags looked up, and the walk waits while
the entry that it needs is still in use. Two reads of one feed in the same
bank word share one access, which returns both bytes. A line with I = 1 has
four consecutive bytes of a codeword in each word, and neighbouring words lie
in different banks (Section 4.4), so its feed still reads two bytes a cycle.
When the two feeds meet in one bank, the feed that had more bytes walked and
not yet read at the start of the cycle goes first, and on a tie the first
feed alternates each cycle. The
feed that waited catches up at two bytes a cycle, while its buffer holds about
ten bytes read ahead of the lane and keeps the lane at one byte a cycle.

Writes wait in a queue of three chunks, and the two oldest compete for the
banks that no read asks for in that cycle. The oldest byte goes first, a byte
waits for every older byte of its bank, and bytes of one chunk in one word go
together as one masked write. A chunk leaves the queue in the cycle of its
last write, the oldest first. A full queue holds the write pipeline and,
behind it, ``din_ready``.

A flag write goes to both copies with a one-bit mask and has priority over
look-ups. A look-up that meets a flag write waits one cycle. The next byte
takes its flags in the same cycle as the byte before it when it needs no
look-up of its own, so the look-ups catch up with the reads. A byte goes to
the lane only with both its data and its flags (design review finding R4).

The capacity run offers a four-byte word on every cycle, in random line order
under the sender rules, on eight lines with R even from 0 to 16, N from
2R + 20 to 255 and any legal I and D, with ``dout_ready`` held high, and
counts the bytes of whole codewords through the lanes once the interleavers
have filled. It must show at least 205 MB/s over two lanes, that is under
0.5% of the lanes' cycles lost. The testbench runs it in thirteen phases:
one N on every line over several interleavers, every line at I = 15, D = 11
and at I = 51, D = 19 (column depths of 80 and 40 bytes, which start
neighbouring columns a multiple of ten words apart), a mix of I and D, lines
of different N with I = D = 1 and with any legal I and D, lines with R below
16 whose codewords of 2R + 20 to 51 bytes follow long ones (a fixed mix,
N = 24 at R = 2 beside N = 255 at R = 16, and R and N drawn for each line),
and four lines of 2R + 20 bytes, plain and interleaved (N / R / I / D of
20/0/1/1, 20/0/2/3, 20/0/20/1 and 32/6/16/5), beside four at N = 255 in a
random order of lines.

The rates are given below (run mend-4). A window of 12,000 bytes a line
counts whole codewords, so its figure can read about 1 MB/s either side of
the lanes' rate of 206.02 MB/s. The random layouts outside the bench draw R
for each line, with N from 2R + 20 to 51 on half the lines in every other
phase, I = D = 1 or any legal I and D, in minimum regions from a random
base. The short-beside-long layouts outside the bench put four lines of
short codewords (N = 20 to 52, R = 0 to 16, I = 1 to 28, D = 1 to 7) beside
four at N = 255, R = 16, I = D = 1, in minimum regions and a random order
of lines.

==================================  =======  ================
Layouts                             Windows  MB/s
==================================  =======  ================
Bench phases, minimum regions       13       205.89 to 206.76
Random, R drawn, minimum regions    32       205.63 to 206.73
Short beside long, minimum regions  24       205.35 to 206.72
==================================  =======  ================

4.9 Disable and drain
=====================

Clearing the enable bit of a line acts at once. New bytes and tones of the
line are discarded, codewords already handed to a lane finish and are
delivered, and codewords not yet handed out are dropped. The line is busy
until the output arbiter reports the last handed-out codeword as sent. While
it is busy its settings cannot be written, it cannot be enabled again, and no
other line can be enabled into a region that overlaps it. This settles case 4
of the second review, in which a line re-enabled or a region reused while a
lane still read the old codeword overwrote its bytes.

Once the line is no longer busy it can be enabled again, with the same or new
settings. The new session aligns afresh (Section 4.2) and runs on its own
settings from its first byte. No codeword of the last session is handed out
in it, and its sequence numbers start again from 0. The counters carry over,
because an enable does not clear them (Rosella-INP interface, Section 4.7).

=========================
5 Reed-Solomon lane
=========================

5.1 Code
========

The code is over GF(256) with primitive polynomial ``x^8 + x^4 + x^3 + x^2 +
1`` (0x11D) and ``alpha = 0x02``. The generator roots are ``alpha^0 ..
alpha^(R-1)`` with R even from 0 to 16, and N is at most 255. The syndromes
are ``S_i = r(alpha^i)``, ``i = 0 .. R - 1``, with ``r(x) = sum r_n
x^(N-1-n)``, and the locator of byte ``n`` is ``X_n = alpha^(N-1-n)``.

5.2 Decoding rule
=================

Let ``f`` be the number of erasures in the codeword. When ``f > R`` the
codeword is decoded for errors only, ``errors_only`` is set and the erasures
are ignored (``f_eff = 0``). Otherwise ``f_eff = f``. The erasure locator is
``Gamma(x) = prod (1 + X x)`` over the erasures, and the locator comes from
errors-and-erasures Berlekamp-Massey in the reference form below. Any form
whose locator is a nonzero multiple of it is equivalent.

::

    Lambda = Gamma; B = Gamma; L = f_eff
    for r = f_eff+1 .. R:
        Delta = sum_{i=0..L} Lambda_i * S_(r-1-i)     (terms with r-1-i < 0 omitted)
        if Delta == 0:            B = x*B
        elif 2L <= r - 1 + f_eff: T = Lambda - Delta*x*B; B = Lambda / Delta
                                  L = r + f_eff - L; Lambda = T
        else:                     Lambda = Lambda - Delta*x*B; B = x*B
    Omega = S(x) * Lambda(x) mod x^R,  S(x) = sum S_i x^i

Decoding succeeds when ``2L <= R + f_eff``, ``deg(Lambda) = L`` and ``Lambda``
has ``L`` distinct roots among ``X_n^-1``, ``n = 0 .. N - 1``. Each root gives
the error value ``e_n = X_n Omega(X_n^-1) / Lambda'(X_n^-1)``, and the
corrected byte is ``r_n xor e_n``. The corrected count is the number of bytes
with ``e_n != 0``.

The fallback exists because of design review finding R7. Flagging alternate
symbols with N = I = 255, D = 64 and 100 bytes a symbol gives 122 erasures a
codeword, and one flag on a D = 1 line erases seven whole codewords.

5.3 Failure and special cases
=============================

On failure ``fail`` is set, the bytes are sent as received and the corrected
count is 0. With R = 0 nothing is decoded, the bytes pass, and the status is
zero except for the erasure count. The erasure count reports ``f``, saturating
at 63, also when ``errors_only`` is set.

5.4 Timing
==========

Syndromes and the erasure locator are formed at one byte a cycle as the
codeword arrives. The lane buffer is a ring of 256 words, in which each
codeword takes ``ceil(K / 4) + 1 + R / 2`` words from the next free word on
when its first byte arrives: its K data bytes, four to a word, and behind
them its finished set. The words come back in ring order as the output stage
reads the data and passes the set. Each codeword starts on a word of its own,
so that the output stage never reads a word in the cycle in which the intake
writes it, because the macro does not handle a read and a write of one word
in the same cycle.

The finished set of a codeword holds its R syndromes and first R erasure
locators, the locator scale, the erasure count, its line, sequence number
and N. It moves from the syndrome registers to a writer, which stores it in
``1 + R / 2`` words in the write cycles that the data words leave free, and
its place then joins a queue of 16 set pointers. A loader reads the oldest
set back into the solver's input register in the read cycles that the output
stage leaves free. The codewords behind a long one therefore wait as sets in
the lane buffer, and the intake waits only for free ring words or a full
pointer queue.

The solver does one iteration a cycle, each a GF(256) multiply, add and
select. It then rotates its evaluator array two places a cycle until it is
aligned again, which takes it about 16 cycles a codeword at most. Its result
waits until the Chien search is at its last position and an outcome context
is free. The Chien search and Forney correction test two byte positions a
cycle, and up to two corrections a cycle go to the 16-entry error store of
the context. A context holds the corrections and status of its codeword until
the last byte has left the lane. The output stage reads the buffer in ring
order and sends two corrected data bytes a cycle, bytes ``2q`` and ``2q + 1``
of the codeword, to the output arbiter. The last pair of an odd K holds one
byte.

The stages of a lane have the following depths and rates.

===============================  ==========================================
Stage                            Depth or rate
===============================  ==========================================
Lane buffer                      256 words of 4 bytes, data and sets
Syndrome sets                    1 being formed, 1 being written, up to 16
                                 in the lane buffer, 1 loaded for the solver
Key-equation solver              1 codeword
Outcome contexts                 3, each with a 16-entry error store
Chien search and Forney          2 byte positions a cycle
Output                           2 data bytes a cycle
===============================  ==========================================

A lane takes one byte a cycle, without a bubble between codewords, for every
order and mix of codewords of ``2R + 20`` bytes or more, whatever their R,
while the output arbiter takes its bytes. A long codeword keeps its search
busy for about N/2 cycles and its output for about K/2 cycles, and the
codewords that arrive behind it in that time wait as sets in the lane buffer.
The search and output at two bytes a cycle clear them before the next long
codeword. Below ``2R + 20`` bytes the solver can stall the input in any mix.

The latency from the last byte of a codeword in to its first byte out is not
an interface property and is not specified.

===========
6 Output
===========

The output arbiter packs the corrected data bytes of both lanes into words and
sends them in the order and format given in the Rosella-INP interface, Section
2.4. It takes up to two bytes a cycle from each lane. A lane sends the bytes
of a codeword in pairs from its first byte, so that each pair fills the low or
the high half of a word, and ``dout`` carries the one word a cycle that two
lanes at two bytes a cycle fill. It keeps the codewords of each line in order
by the sequence number that travels with each codeword, because the two lanes
can finish codewords of one line in either order. The codeword that leaves
second waits in its lane. The arbiter reports the last word of each codeword
to the counters and to the busy logic two cycles after it leaves.

=============
7 Memories
=============

7.1 Macros
==========

The block holds 14 macros from the kit, 1,753,700 um2 in all.

====================  ======================================  ======  ===============  =========
Use                   Macro                                   Count   Size (um)        Slow read
====================  ======================================  ======  ===============  =========
Deinterleaver banks   ``RM_IHPSG13_1P_1024x32_c2_bm_bist``    10      416.64 x 336.46  7.32 ns
Flag history          ``RM_IHPSG13_1P_1024x16_c2_bm_bist``    2       236.80 x 336.46  7.19 ns
Lane buffers          ``RM_IHPSG13_2P_256x32_c2_bm_bist``     LANES   702.83 x 136.97  5.32 ns
====================  ======================================  ======  ===============  =========

The ten banks hold 40,960 bytes. All signal pins lie on the bottom edge of the
macro on Metal2. The supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run
upright on Metal4 and are joined to ``VDD`` and ``VSS``.

7.2 Wrappers
============

Each wrapper selects the functional or BIST port of the macro with
``A_BIST_EN`` and ties ``A_DLY`` and ``B_DLY`` high. The macro datasheet
forbids any access in the cycle before and the cycle after ``A_BIST_EN``
changes. The wrapper therefore holds all enables (functional and BIST,
``MEN``, ``WEN`` and ``REN``) low in both cycles and asserts the rule on the
macro pins (design review finding R6). The wrapper also blocks the read data
to 0 in ``test_mode`` before any register can capture it. The two-port buffer
is written on port A and read on port B in operation, and BIST tests both
ports fully. Read data leave the wrapper unregistered.

7.3 Read margin
===============

A 1024-word read takes most of the period, so the read register sits next to
the macro, and bank select, byte select and the lane feed take the next cycle.
The margin at the slow corner is worked out below.

====================================================  ==========
Item                                                  ns
====================================================  ==========
Period                                                9.708
1024x32 read, slow corner                             7.32
The same with 5% OCV                                  7.69
Setup uncertainty                                     0.2913
Scan flip-flop setup                                  0.35
Test-mode output block, estimate                      about 0.18
Left for the wire to the register and clock skew      about 1.2
====================================================  ==========

The wire budget limits the read register to within 150 um of the macro pins.
Macro clock pins hang on the register tree. The flow may clock them earlier by
a derived amount, which helps both the read path and the input hold.

Each read bus is first registered at the registers below, which the flow
places in front of the macro's pins (Section 9.2).

==========================  =========================================  ===============================
Read bus                    First register                             Enable
==========================  =========================================  ===============================
Bank ``A_DOUT``             ``bank_array``, ``bank_data[b]``           ``issued_valid[b]``
Flag copy ``A_DOUT``        ``flag_history``, ``held``                 ``issued``
Lane buffer ``B_DOUT``      ``rs_output``, ``read_word``               ``t2_read``
Lane buffer ``B_DOUT``      ``rs_lane``, ``loader_word``               ``capture``
Every ``DOUT``, in BIST     ``mbist_collar``, ``mismatch``, one bit a  ``compare`` after a read
                            byte group of the AND and NOR of its bits
==========================  =========================================  ===============================

The lane buffer's ``A_DOUT`` is read only by its BIST collar. A read pin
may load at most 64 fF at the slow corner, which the routed wire reaches
at about 280 um (0.21 fF/um at the slow corner, from lane 0's ``B_DOUT[7]``
net of 278 um with two gate pins, which read 64.93 fF in a clean rebuild
of release 1.0). The collars' compare registers are placed with the rest
of the BIST logic, so the net from a pin to its collar can be long. Every
``DOUT`` pin therefore drives exactly one ``sg13g2_buf_4`` (input 3.5 fF at the slow corner)
placed with its read register, and the buffer drives the register's gate
and the collar. Within the 150 um limit the pin's load stays under 150 x
0.21 + 3.5 = 35 fF, whatever placement does with the collar, so the limit
holds by structure and no estimate decides where a buffer goes. The
project's layout check holds every read pin to one buffer within 150 um.

7.4 Input hold
==============

At the slow corner the macros need 0.91 ns of hold on data and mask inputs and
0.85 ns on addresses. Hold is checked at both corners, and any advance of the
macro clocks is derived from the 0.91 ns figure.

=========
8 Test
=========

8.1 Scan
========

Every register outside the TAP is on one of eight scan chains whose lengths
lie within 5% of each other. The chains are stitched by the flow after global
placement. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0.

* A chain changes between ``clk`` and ``aclk`` only through a lockup latch,
  and no chain ends on the first stage of a synchronizer.
* Each clock gate takes ``scan_en`` on its test enable.
* In ``test_mode`` all macro outputs are blocked before any register can
  capture them, and each reset synchronizer is bypassed by its raw reset.
* The TAP is left off the chains because it controls test access, and it is
  held in reset in both test modes.

In shift, ``scan_en`` and ``test_mode`` are 1 and the tester drives ``clk``
and ``aclk`` in phase at 25 MHz. In capture, ``test_mode`` is 1 and
``scan_en`` is a timed input.

8.1.1 Scan-enable tree
----------------------

``scan_en`` reaches the ``SCE`` pins of 16,387 scan flip-flops and 165 clock
gates through a buffer tree that the placement stage builds behind the port
buffer. The sinks are clustered by position into groups of at most eight
pins, the fanout limit of the cell library, and each group is driven by a
buffer at its centroid. The buffers are grouped in the same way, level by
level, up to one root that the port buffer drives. The clock gates form a
subtree of their own with fewer levels, because a gate's clock pin lies ahead
of the register clock tree, which leaves the gates the least capture setup
slack. No tree buffer drives a pin more than 1,000 um away (Manhattan
distance), and a longer branch is fed through evenly spaced repeaters.

Every pin of the tree must stay within 0.5 ns of transition at the slow
corner. Each buffer is the smallest of sg13g2_buf_2, sg13g2_buf_4,
sg13g2_buf_8 and sg13g2_buf_16 that holds this limit at its loads. At 0.5 ns
the setup time at a clock gate's ``SCE`` is 0.30 ns, against 0.46 ns at
1.26 ns, and the routed wire keeps room under the 0.75 ns to which the route
stage repairs data nets. The reach of 1,000 um is the longest at which an
sg13g2_buf_16 holds the limit, since at 1,200 um it left pins at up to
0.77 ns. The clock tree stage moves the clock gates, so it sizes the tree's
buffers up again to the same limit.

In func ``scan_en`` is held at 0, so no later repair changes the tree. The
placement stage and the clock tree stage fail when a tree pin is over the
limit or a buffer that the placement stage did not build sits on the tree.
``test_mode`` is constant in every mode and reaches 30 pins, and it is
buffered by the generic repair.

The tree of run scan-en-1 is compared below with the one that the generic
repair built for release 1.1. Figures are at the slow corner with placement
parasitics, and arrivals are counted from the port buffer input. Capture
setup is the worst slack from ``scan_en``, with ideal clocks after placement
and propagated clocks after the clock tree stage.

========================================  ===============  ===============
Figure                                    Release 1.1      scan-en-1
========================================  ===============  ===============
Buffers, port buffer included             2,924            2,381
sg13g2_buf_1                              2,921            0
sg13g2_buf_2                              0                2,351
sg13g2_buf_4                              1                23
sg13g2_buf_8                              2                5
sg13g2_buf_16                             0                2
Buffers passed to a clock gate            6 to 10          7 to 8
Buffers passed to a flip-flop             4 to 11          9 to 10
Worst transition (ns)                     1.770            0.493
Latest arrival at a clock gate (ns)       7.369            4.316
Latest arrival at a flip-flop (ns)        8.006            5.510
Earliest arrival (ns)                     2.826            3.065
Capture setup after placement (ns)        +14.351          +16.869
Capture setup after the clock tree (ns)   +13.483          +16.276
========================================  ===============  ===============

8.2 Memory BIST
===============

The BIST engine runs March C- on all ports of the 14 macros, all macros in
parallel, at the ``clk`` rate.

    up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up r0

The background is all zeros or all ones. The engine makes one pass for port A
and one for port B of the two-port buffers, and the single-port macros are
tested in both. Smaller macros sit out the upper part of each element. Done
is set 20,493 ``clk`` cycles (0.2 ms) after the engine first finds the core
idle, that is one wait cycle, four entry cycles, 2 x 10,240 march cycles and
eight exit cycles.

A start request is set through the TAP and crosses to ``clk`` by ``sync_2ff``
as a level, which the TAP clears once the engine reports it running. A
``trst_n`` therefore cannot start a run. On start the engine asserts
``core_hold``. The core lowers ``tone_ready`` and ``din_ready``, and the
storage side keeps writing queued bytes, handing out complete codewords and
reading them until it is idle (no queued word, no pending write, no fetch
and no codeword offered). From then until the hold ends nothing more is
handed out. The engine waits until the storage side is idle, the lanes are
empty and the output has drained. Because the output waits on
``dout_ready``, BIST waits for the framer too. Then the
wrappers hand the macro ports to the engine. The results (running, done, fail
and a fail bit per macro) stay in the ``clk`` domain until the next start or
``rst_n`` and are read through the TAP.

Memory contents are lost. ``core_hold`` therefore stays asserted after the
run, and ``rst_n`` is required before traffic resumes.

A word held by the flow-control rule of Section 4.5 when the hold begins is
written once the hand-out that it waits for has taken place, so the core
always drains.

==============
9 Floorplan
==============

9.1 Outline
===========

The outline is a 1.6:1 rectangle sized for 52% utilization on the frozen
netlist and fixed at RTL freeze. From then on the die is set in the floorplan
settings and no longer follows the synthesized area, and utilization is
reported on it. The layout check holds the die to 52% on the frozen
netlist's 1,768,693 um2 of cells at the floorplan, and a later netlist to
less than the placement density of 60%. Utilization here is standard-cell area plus macro area over
the core area less the keep-out. The sign-off figure counts the keep-out as
core, and the project measures this one with a script of its own. The die was
derived from the synthesized cell area after the swap to scan flip-flops,
which comes before placement. With the first estimate of 20 um2 a cell, the
derivation ran as follows.

==============================================  =================
Item                                            Planned value
==============================================  =================
Cells, 31,000 at 20 um2                         620,000 um2
Macros                                          1,753,700 um2
Core less keep-out, at 52%                      4,565,000 um2
Keep-out share of the die, 0.18 x 0.22          3.96%
Die area                                        4,753,000 um2
Die at 1.6:1, before scan swap and margins      2.76 x 1.72 mm
Die with scan swap and 10 um core margins       about 2.8 x 1.75 mm
==============================================  =================

The frozen netlist gave the outline below (floorplan report of run
trial-8), which is the fixed die. It is over the first estimate because the
netlist holds 100,697 logic cells instead of 31,000 (section 1.3).

==============================================  =================
Item                                            Frozen netlist
==============================================  =================
Cell area after scan swap                       2,004,716 um2
Macros                                          1,753,708 um2
Utilization, core less keep-out                 51.98%
Die width                                       3,385.44 um
Die height                                      2,116.80 um
Aspect                                          1.599
Die area (die_area_um2)                         7,166,299 um2
==============================================  =================

The keep-out sits in the southwest corner for the chip's laser-fuse trim bank.
It is 18% of the die width by 22% of its height, rounded outward to the row
and site grid, and holds no cell and no metal on any layer, the power grid
included.

9.2 Macro placement
===================

The banks form strips along the north and south edges with their pins facing
the logic in the middle band, and no data path crosses a macro. The regions
are listed below.

======================================  ==========================================================
Region                                  Contents
======================================  ==========================================================
North strip, west to east               Banks 0 and 1, a channel of 200 um for the AXI4-Lite
                                        and TAP pins, banks 2 to 4, all R0 with pins facing south
South strip, east of the keep-out       Banks 5 to 8, mirrored (MX) with pins facing north
Above the keep-out                      Bank 9, mirrored (MX) with pins facing north, clear of
                                        the west pins
Middle band, west                       Input registers, metric monitor, flag-history copies 0
                                        and 1 facing the address generator, address generator
Middle band, centre                     Bank read registers along both strip edges, bank select
                                        and lane feeds
Middle band, east                       Lanes 0 and 1 (lane 0 north, lane 1 south), output
                                        arbiter, output pins
Northeast and southeast corners         Lane buffers 0 (R0, pins facing south) and 1 (MX, pins
                                        facing north), east of the bank strips, each facing
                                        its lane's logic
Below the channel                       AXI4-Lite block and TAP
======================================  ==========================================================

Each lane buffer has all its pins on one edge. In the middle band, a
register zone away from its bank strip, the placer put each lane's intake,
syndrome and set registers on the far side of its buffer and the search,
error store and output on the pin side, so the lane's nets ran round the
macro (run trial-28). In the corners beyond the strips every lane cell lies
on the pin side (run trial-31).

The strips fit the planned die with room to spare. The north strip needs 5 x
416.64 + 3 x 40 + 200 = 2,403 um and the south strip, counted from the west
die edge, 504 + 40 + 4 x 416.64 + 3 x 40 = 2,331 um, both against about 2,800
um. Bank 9 (416.64 um) fits within the 504 um width of the keep-out and
reaches about 385 + 40 + 336 = 761 um up, which leaves the west edge above it
for the input pins. The five banks east of the keep-out in the first plan
needed 2,223 um and overran the die (design review finding R12).

Each macro's read registers, with their read pin buffers and the gates
between pin and register, sit in the rows just past the macro's halo in
front of their own pins, within the 150 um of Section 7.3. Wire length
alone leaves them anywhere between pin and load, so the flow moves them
there after global placement (commit 1b0b260, read pin buffers from commit
eb603da). In run trial-19 the registers lie 37.9 to 58.0 um from their
pins on the final database, against 111 to 540 um in trial-15.

9.3 Pins
========

Pins are placed by side as below.

==========  ===================================================================  ===============
Edge        Ports                                                                Layer
==========  ===================================================================  ===============
West        ``tone_*``, ``din_*``, ``clk``, ``rst_n``, ``scan_en``,              Metal3
            ``test_mode``, ``scan_in``, all above bank 9 and the keep-out
East        ``dout_*``, ``scan_out``                                             Metal3
North       ``s_axi_*``, ``aclk``, ``aresetn``, ``tck``, ``trst_n``, ``tms``,    Metal2, Metal4
            ``tdi``, ``tdo``, ``tdo_en``, in the channel between banks 1 and 2
==========  ===================================================================  ===============

9.4 Channels and layers
=======================

Channels between macros start at 40 um and are widened where global routing
shows overflow. Ten stacked macros with narrower channels failed global
routing on this kit. Signals use Metal1 to Metal5. The macros block Metal1 to
Metal4, and wires over them use Metal5 tracks shared with the power straps.

9.5 Clock network
=================

The ``clk`` network is designed from the floorplan of Section 9.2 and the
sinks that placement gives it. The flow builds it, with the scan enable
tree of Section 8.1 and decap cells in the free row space, when
``CLOCK_PLAN=1`` is given to make. Without it the flow builds release
1.1's network, held to release 1.1's targets (Section 12.1), until the plan
meets its own. It enters on Metal3 at the west edge (x = 0,
y = 1,633 um), above bank 9. The table below gives where its sinks lie on
the placed database of release 1.1, which the present floorplan and
placement reproduce, as the 10th to 90th percentile of each unit's
register positions.

====================  =========  ======  ================  ================
Unit                  Registers  Gates   x (um)            y (um)
====================  =========  ======  ================  ================
Storage, banks and    7,669      0       218 to 2,329      764 to 1,516
flags
Lane 0                2,509      42      2,565 to 3,227    960 to 1,765
Lane 1                2,507      42      1,944 to 3,209    333 to 790
Registers (AXI side)  1,901      57      987 to 2,025      1,414 to 1,712
Metric monitor        1,395      24      218 to 992        1,425 to 1,701
Output arbiter        337        0       3,146 to 3,351    733 to 1,319
Memory BIST           65         0       2,302 to 2,517    1,614 to 1,716
SRAM clock pins       14         n/a     banks along the north and south
                                         edges, flag copies at y = 892,
                                         lane buffers at x = 2,930 to 2,959
====================  =========  ======  ================  ================

The register field thus spans 3,350 um by 1,850 um and holds about 16,300
``clk`` registers, 10,300 of them on the ungated root and the rest behind
165 clock gates (sg13g2_slgcp_1, one size). The largest gated branches are
lane 0's and lane 1's solver update gates (392 registers each, spread over
their lane) and the Chien search gates (264 each). Placement puts each gate
between its enable logic and its registers, and the tree stage keeps it
there (Section 10.4 exempts gates from the spread).

Structure
---------

The network has five parts, listed below. The stage delays are those of
the tree stage's estimate at the slow corner: the slow Liberty, and clock
wire at 1.0 ohm/um and 0.19 fF/um. These values read the routed tree of
trial-23 at a mean of 3.13 ns against 3.10 ns on its extraction; the
platform's Metal4 and Metal5 values (0.63 and 0.68 ohm/um, 0.17 and
0.09 fF/um), on which this plan was first derived, read it at 2.56 ns
(run clock-1, section 6). The extraction gives each via 20 ohm and the
clock branch nets about 0.18 fF/um at the slow corner.

==================  ===================================================  =====================
Part                Construction                                         Stage delay (slow)
==================  ===================================================  =====================
Trunk               From a sg13g2_buf_16 beside the ``clk`` pin to the   0.14 to 0.26 ns a
                    two tree roots at the centre of the field, 2.3 mm,   stage, 0.68 ns in all
                    with a sg13g2_buf_16 every 800 um
Register tree       The tree builder's binary H-tree over the ungated    0.17 to 0.33 ns a
                    registers, sg13g2_buf_16 at every branch point and   stage
                    every 800 um along a branch
Gate tree           A second H-tree over the 165 clock gates, which are  0.23 to 0.44 ns a
                    clustered by four within 200 um behind a             stage
                    sg13g2_buf_16
Leaves              At most eight sinks within 50 um behind one          0.18 to 0.23 ns at
                    sg13g2_buf_4                                         34 to 39 fF
Gated branches      Each clock gate drives an H-tree of its own, with    gate 0.23 ns at
                    sg13g2_buf_16 branch points and sg13g2_buf_4 leaves  20 fF
==================  ===================================================  =====================

The repeater pitch follows from the stage delay: with sg13g2_buf_16's
intrinsic delay of about 70 ps and the wire above, the delay per unit
length is least near 900 um, and at 400 um the tree read 0.03 ns later
and took 76 more buffers (run clock-1, attempt 10). The tree builder also
matches its trees with chains of sg13g2_buf_16 at the faster roots: on
trial-23's placement five of them, 0.68 ns, ahead of the whole ungated
tree, and 80 in all. The tree stage takes these chains out (Balance,
below).

Clock nets above the leaves route on Metal4 and Metal5 only, and the tree
stage estimates them on those layers. The leaf nets, which reach the
register clock pins, keep the signal layers, so that the 16,300 clock pins
get no via stacks to Metal4. Run hold-1 found a trunk net that the router
had taken over Metal2 for 2.9 mm, which moved 1,286 registers 0.2 ns late
after global route and cost 724 hold cells. The tree nets keep the default
width and spacing. Metal5 above the logic has 2 um straps every 49.14 um
(Section 10.1), and each strap with its spacing blocks six or seven tracks,
which leaves 103 to 105 of every 117 tracks free. No sink lies beyond a
macro strip, so no clock net has to cross one north to south, where only
horizontal Metal5 is free.

Leaf sizing
-----------

A leaf of eight scan flip-flops loads its buffer with 8 x 2.94 fF of clock
pins and about 100 um of wire at 0.17 fF/um, some 41 fF. At the slow corner
a sg13g2_buf_2 drives that at 0.14 ns of transition, too close to the
150 ps limit once routed, and a sg13g2_buf_4 at 0.09 ns, so sg13g2_buf_4
is the leaf buffer. The tree builder gives the small gated branches a
sg13g2_buf_16 for each group of four to seven registers. The tree stage
therefore resizes every buffer that drives registers to the smallest of
sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 that keeps its pins within
0.12 ns, where it drives registers alone. A buffer that drives a clock
gate or another tree buffer keeps the builder's size, and the gate tree's
leaf buffers, which the builder takes from the register leaves, become
sg13g2_buf_16: one sg13g2_buf_4 drove four gates over 0.14 pF at 0.49 ns
(run clock-1, attempt 10).

Balance
-------

The tree builder balances the branch ends of each tree on estimated
delays. Its chains of delay buffers between the trees are taken out, since
they set every register near the slowest gated branch: with them the
built tree read 2.40 to 3.11 ns, and without them 2.05 to 2.97 ns, a mean
of 2.39 ns (run clock-1, attempt 10). The latest registers are then those
of the lanes' solver update gates (392 registers each, four buffer levels
below the gate). A gate whose registers arrive more than 0.05 ns after
the 99th percentile of the ungated registers moves its clock input to an
earlier tree net within 400 um. A gate still that late then gets a
feeder: a sg13g2_buf_16 beside the driver of an earlier tree net within
1,500 um, chosen for 0.25 ns through the feeder and its wire and chosen
again with the delay measured, drives the wire to the gate. Without
feeders the balance padded 2,151 leaves with 4,467 delay cells, which
drew back all the clock power that the new tree saved; with them 19 gates
were fed, and 372 cells closed the spread (run clock-1, attempts 10g and
10h). Early leaves then get delay cells
(sg13g2_buf_1) in front of their buffer, one a round and at most four,
with the arrivals measured again after each round, until every ``clk``
register arrives within the skew limit less 0.05 ns of the latest. A leaf
is padded only where it feeds registers alone and its latest register
stays under the latest one. Early registers on a net that also feeds
buffers get a sg13g2_buf_4 of their own. Each ECO round does the same on
the extraction, one cell a round.

Macro clocks and ``aclk``
-------------------------

The SRAM clock pins are taken off the tree and each is hung on the tree
net whose driver arrives nearest 0.6 ns before the ``clk`` register mean,
within 1,200 um, through a sg13g2_buf_8 beside that net's driver (Section
12.1 gives the 0.45 to 0.75 ns window). The tap net then carries only the
buffer's input, and the long wire to the pin hangs on the buffer. With the
buffer beside the pin, three such wires on one upper tree net put the
registers below it up to 0.3 ns late (run clock-1, attempts 5 and 6).
``aclk`` has its own tree of 115 registers from the north pin, and delay
cells between its port and its tree bring its register mean within 0.1 ns
of the ``clk`` mean.

Expected figures
----------------

The trunk from the pin to the two roots is 2.3 mm, three sg13g2_buf_16
stages and 0.68 ns with the port. The register tree's H-tree then has
about seven stages of 0.17 to 0.33 ns to its leaves, some 1.5 ns, and the
leaf 0.2 ns: the ungated registers are expected between 2.1 and 2.5 ns.
A gated branch adds the gate tree (about 1.2 ns to the gate), the gate
(0.23 ns) and two to four stages below it, 2.3 to 3.0 ns, and the feeders
bring the late ones within the ungated spread. The balance then pads the
early leaves up to the latest register less 0.40 ns, so the expected mean
is the latest less about 0.3 ns: on trial-23's placement 2.454 ns with
2.757 ns latest (run clock-1, attempt 10h), against the target of
2.6 ns. The first form of this plan expected 2.4 to 2.6 ns from the
platform's Metal4 and Metal5 values, which read the routed tree 0.54 ns
early (Structure, above); trial-23 routed that tree at 3.100 ns.

Routing spreads the registers further than any estimate reads: trial-23's
tree spread over 0.417 ns at the tree stage and 0.785 ns on its
extraction. The ECO rounds pad the early leaves again on the extraction,
one cell a leaf a round, so that the routed skew depends on how far the
three rounds close that gap.

Hold cells follow the skew and the macro advance. The table below gives
the cells of release 1.1 by cause (final database) and what drives each.

==============================  ===========  ===================================
Cause                           Release 1.1  Driven by
==============================  ===========  ===================================
Scan hop, Q to SCD              1,410        Skew between neighbouring leaves
                                             (584 see more than 0.05 ns)
SRAM inputs                     508          Macro advance (0.54 ns needed at
                                             the slow corner)
Register to register            327          Skew, and ``aclk`` to ``clk``
                                             paths without common clock
Input port to register          145          Insertion delay
==============================  ===========  ===================================

The clock network's power is the switched capacitance of its nets and the
internal power of its cells. The table below compares the two networks on
placement parasitics at the slow corner with the clock's own activity and
the clock wire estimate of Structure, above, each on its own placement
(release 1.1's tree stage, and run clock-1, attempt 10h). The sinks' 48 pF
of clock pins are common to both.

================================  ===============  ===============
Item                              Release 1.1      Clock plan
================================  ===============  ===============
Tree cells, delay cells included  3,692            3,719
sg13g2_buf_16                     2                893
sg13g2_buf_8                      3,685            94
sg13g2_buf_4                      0                2,407
sg13g2_buf_1, dlygate4sd3_1       0, 5             322, 3
Clock group power (slow, est.)    32.3 mW          28.4 mW
================================  ===============  ===============

The 12% cut on placement parasitics falls short of the target's 15%:
the tree draws 1.2 mW more than attempt 8's (27.2 mW with the same
estimate), which had 502 sg13g2_buf_16 and 325 sg13g2_buf_8 above its
leaves against 893 and 94 here, and the ECO rounds add delay cells.

================
10 Power grid
================

10.1 Layers
===========

The grid uses the layers below. Widths and pitches are the present flow
settings.

==============  ==========  ==========  ==========  ================================
Layer           Direction   Width (um)  Pitch (um)  Use
==============  ==========  ==========  ==========  ================================
Metal1          horizontal  0.44        row         Cell rails
Metal5          horizontal  2.0         49.14       Straps over the logic
Metal5          horizontal  2.0         30.0        Straps across the macros, onto
                                                    their Metal4 supply pins
TopMetal1       vertical    10.0        100.0       Straps to the die edge
TopMetal2       horizontal  10.0        100.0       Straps and block pins
==============  ==========  ==========  ==========  ================================

The Metal5 logic straps sit at mid-row to avoid covering a Metal1 rail and
blocking its via stacks. The grid stops at the keep-out edge and no ring
closes around it. Each rail is fed from TopMetal1 by via stacks, one every
100 um. Where rows stop at a macro halo or the core edge, a rail can end
up to 95 um past its last stack, so every run of rail ends more than 25 um
from a stack gets a TopMetal1 strap of its own with stacks onto each rail
below (commit d95ed26, routed in run trial-17). Such a strap keeps clear
of the other rail's straps, the keep-out and, after trial-17, its own
rail's straps: one that overlapped a grid strap of its own rail by 0.76 um
stacked two via arrays into each other and broke the via rules. Where no
place within 25 um clears every strap, the rail ends keep no strap (one VSS
run at x = 903.84 um, whose ends lie 26 um from a stack); run trial-19
routed 21 such straps with 1,317 stacks and passed DRC.

10.2 Taps
=========

Each rail has six block pins on TopMetal2, three on the north edge and three
on the south edge. The north taps sit on the TopMetal1 strap of the rail
nearest 1/6, 1/2 and 5/6 of the die width. The south taps sit at the same
fractions of the span from the east edge of the keep-out to the east die edge,
and none lies below the keep-out.

10.3 IR budget
==============

Static drop is limited to 2% (24 mV) on each rail at 1.25 times the virus
power. Drop is linear in current, so the limit at the virus power itself is 2%
/ 1.25 = 1.6% (19.2 mV). The path resistance that this allows is derived below
for a virus of about 100 mW at the typical corner.

=====================================  ====================
Item                                   Value
=====================================  ====================
Virus power, planned                   about 100 mW
Rail current, 100 mW / 1.2 V           about 83 mA
Limit at virus power                   19.2 mV
Taps to worst cell, 19.2 mV / 83 mA    under about 0.23 ohm
=====================================  ====================

The drop of the chip grid up to the block pins adds to this, and the 2% is the
share of the chip budget that belongs to the block.

The drop is judged at the activity of the virus run on the final netlist at
the typical corner. The virus keeps only 4.04 of the ten banks busy a cycle
(Section 11), so each bank's current is raised by the access power of the
cycles it cannot fill, (10 - 4.038) / 10 x 6.37 mW = 3.80 mW a bank, so that
the drop is that of every bank busy. With this, the IR analysis draws about
179 mW (run trial-26: 179.3 mW with 3.96 mW a bank, at 3.782 accesses a
cycle).

10.4 Hot spots
==============

The planned hot spots were the lanes' syndrome and Chien arrays in the east
of the middle band, which are farthest from both tap rows, and the SRAM field
beside the keep-out. The routed block shows neither. Its drop clustered at
rail ends beside the macros and at the core's east and west edges, up to
12.6 mV against a median near 6 mV (trial-15, own analysis), and the rail
end straps of Section 10.1 take them to the median (run ir-1 on trial-13's
database, and trial-19 routed with them). In trial-19 the worst cells of
both rails lay on lane 0's logic between two feeds, where sg13g2_buf_16
clock and delay buffers stood 0.5 to 12 um apart along a shared rail
(9.365 mV VDD, 9.501 mV VSS, own analysis).

A cell draws its current from the two Metal1 rails of its row, and rows
alternate in orientation, so each rail is shared by two rows. A rail is fed
only from the TopMetal1 straps of its net, one every L = 100 um, and Metal1
is 0.44 um wide at 0.135 ohm a square, r = 0.307 ohm/um. A current i at the
middle of a segment raises the drop there by i r L / 4 over the drop at the
feeds, and a neighbour with current i_n at distance d along the same rail
adds up to i_n r (L - d)^2 / (4 L). Strong clock cells draw the currents
below at virus activity (trial-19's final netlist, typical corner, virus
activity).

===============================  ======  ==============  ===========
Cells                            Count   Median (uA)     Most (uA)
===============================  ======  ==============  ===========
``sg13g2_buf_16``, tree          57      31.7            62.3
``sg13g2_buf_16``, delay         9       30.7            33.6
``sg13g2_buf_8``                 3,623   10.4            24.5
``sg13g2_slgcp_1`` clock gates   165     1.3             5.0
Scan flip-flop, for comparison   15,920  3.7             12.5
===============================  ======  ==============  ===========

A neighbour may add at most half of a median sg13g2_buf_16's own rise, that
is the rise of 15.54 uA at the middle (0.12 mV with the kit's Metal1, 0.6%
of the 19.2 mV limit). Setting i_n r (L - d)^2 / (4 L) to that bound gives
the keep-apart distance D = L (1 - sqrt(15.54 / i_n)), which does not
depend on r. The largest current of each master then sets its distance.

===================  ===============  ===================
Master               Most (uA)        Keep-apart (um)
===================  ===============  ===================
``sg13g2_buf_16``    62.3             50.1, set to 51
``sg13g2_buf_8``     24.5             20.3, set to 21
Clock gates          5.0              none
===================  ===============  ===================

Two strong clock cells in the same or adjacent rows must stand apart along
the row by the larger distance of their two masters. A clock gate draws at
most 5.0 uA, below the 15.54 uA bound, so it adds less than the bound to
any neighbour's rise, and a pair with a gate needs no distance. Cells two
rows apart share no rail, so a move of two rows (7.56 um) clears a pair.
The tree stage moves one cell of each close pair: of the first 40 free
places that clear it, nearest first, it takes the one that adds the least
half-perimeter wire to the cell's nets, and it legalizes the moved cells
alone. In trial-21 a gate and its own sg13g2_buf_16 root formed a pair and
one of the two went to the nearest free place, so the gates' output nets
grew from 14 to 42 um at the median, gated trees came up to 0.3 ns late
and the tree stage lost 0.28 ns of setup against no spread; with gates
exempt and the least added wire, the same placement lost 0.046 ns, with
the gates' output nets at 26 um (run setup-1). Strong cells are then
FIRM, so that the repairs after the tree do not move them. Each ECO round
does the same after its legalization, moving its own new or resized cells
first: the sizing of round 1 made 63 of trial-19's 67 sg13g2_buf_16 from
sg13g2_buf_8, so the tree stage alone cannot see them. The project's
layout check fails on any close pair.

The spread serves the local part of the drop only. With the kit's Metal1
resistance, trial-19's worst cluster stood 0.32 mV above its feeds in
sign-off's analysis, and most of the 9.3 mV lies in the grid above Metal1.
The project's own analysis takes Metal1 from the platform's RC settings
(1.367 ohm a square, ten times the kit's), so its rise at the same cluster
is 3.07 mV and its worst figures are pessimistic.

=====================================
11 Power virus and workload
=====================================

The sustained workload (``+test=workload``) runs all eight lines at their
combined peak of at least 60 MB/s with mixed interleaver settings, occasional
impulses and random errors, and prints ``FIGURE line_mbps``. Its activity
gives the sustained power.

The power virus (``+test=virus``) keeps both lanes on a worst-case mix of ``2e
+ f = 16`` in each codeword, flags alternate symbols on all lines and keeps
the banks as busy as the traffic allows. The testbench builds it from
non-interleaved lines with R = 16 whose codewords span two whole symbols, so
that each codeword has ``f = N/2`` erasures and ``(16 - f)/2`` errors away
from them. The virus must draw at least 1.2 times the power of the workload.

Bytes are conserved, so with two lanes the banks see one write and one read
per byte at two bytes a cycle. That is four of ten accesses a cycle, with
bursts of six while the input runs at four bytes a cycle. The virus prints the
access rate it reached, and the shortfall against ten is recorded with the
virus figures. One busy 1024x32 bank draws 6.37 mW at the typical corner, and
the six unfilled accesses a cycle are worth about 38 mW. The IR analysis adds
that power to the banks with its reason, and the drop is then signed off at
every-bank-busy power (planned). The sustained power, the ratio and the worst
drop on each rail are recorded for each release.

=========================
12 Timing budgets
=========================

12.1 Clock targets
==================

Each mode is timed at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners with 5% OCV. The clock targets are listed below. Setup uncertainty is
3% of the period.

========  ===============  ===========  ==================  =================
Clock     Mode             Period (ns)  Setup uncert. (ns)  Hold uncert. (ns)
========  ===============  ===========  ==================  =================
``clk``   func             9.708        0.2913              0.050
``aclk``  func             19.416       0.5825              0.050
``tck``   func             50.0         1.5                 0.050
all       shift, capture   40.0         1.2                 0.050
========  ===============  ===========  ==================  =================

``clk`` and ``aclk`` may reach the block pins up to 0.1 ns apart (integration
notes, Section 4.2). That skew is added to the uncertainty of every path
between the two clocks, in setup and in hold, in the func and capture modes,
which gives 0.6825 ns of setup uncertainty from ``clk`` to ``aclk``, 0.3913 ns
from ``aclk`` to ``clk`` (1.3 ns both ways in capture) and 0.15 ns of hold.

The clock trees are held to the targets below at the slow corner, with the
SDC's derates and extracted parasitics. The project's clock check gives a
verdict on each.

=============================  ===============  =================================================
Figure                         Target           Derivation
=============================  ===============  =================================================
``clk`` register insertion     at most 2.6 ns   The 5% late and early derates act on the part of
delay, mean                                     the tree that launch and capture do not share, so
                                                a path can lose a tenth of the latency, in setup
                                                and in hold. 2.6 ns keeps that loss within
                                                0.26 ns, and the clock plan (Section 9.5) expects
                                                2.4 to 2.6 ns. The tree builder's tree (releases
                                                1.1 and 1.2, and main) is held to 4.0 ns.
Register skew, each clock      at most 0.45 ns  A path from the latest to the earliest register
(latest less earliest pin)                      loses the skew from its setup, and a path the
                                                other way needs it as hold. At the fast corner
                                                0.45 ns becomes about 0.25 ns, which a scan hop
                                                (0.15 ns clock to Q, -0.06 ns hold at SCD) covers
                                                with the hold uncertainty, so most hops need no
                                                delay cell. The tree builder's tree (releases 1.1
                                                and 1.2, and main) is held to 0.97 ns.
``aclk`` less ``clk``          within 0.1 ns    The two are timed as synchronous clocks. The
register means                                  ``aclk`` root delay comes in steps of about
                                                0.08 ns.
Macro clock advance (``clk``   0.45 to 0.75 ns  0.6 ns comes from the 0.91 ns input hold (Section
register mean less the macro                    7.4) less a 0.35 ns register launch. At 0.45 ns
clock pin)                                      each input still needs only 0.11 ns of delay. At
                                                0.75 ns the write and address paths lose less
                                                than 8% of the period.
Clock pin slew                 at most 150 ps   The specification's limit at the typical corner.
                                                The tree is built to it at the slow corner.
=============================  ===============  =================================================

The tree stage sets each macro's advance on placement parasitics. Routing
moves the arrivals by up to 0.35 ns, so each round of the ECO measures the
advance again on the extraction: a macro clocked more than 0.7 ns ahead gets
one or two delay cells in front of its clock buffer, and one less than
0.5 ns ahead loses a delay cell that an earlier round added or moves to an
earlier tap nearer than its present one. The last round moves no tap,
because no extraction follows it. The ECO also sizes up every tree driver
whose clock pins exceed 150 ps at the slow corner, and puts one delay cell
a round in front of each leaf buffer whose ``clk`` registers arrive more
than 0.40 ns before the latest one, where the leaf feeds registers alone
and its latest register stays under the latest one. Early registers on a
net that also feeds buffers get a sg13g2_buf_4 of their own instead. The
tree stage does the same in up to four rounds on placement parasitics,
with the same 0.40 ns (Section 9.5). At the
tree stage, a clock gate whose output net reads over the
clock slew limit after legalization drives a sg13g2_buf_8 beside it, since
the gate has one size only: lane 0's syndrome count gate, moved 223 um north
by the tree builder and the legalization, drove its first buffer 197 um away
at 1.04 ns of transition, and its registers set the latest arrival in
run trial-17. Sizing the tree drivers moves the
``clk`` registers earlier (0.21 ns in run trial-13), so from commit 8b339b0
each round also swaps one ``aclk`` root delay cell for the menu cell, or
the pair of menu cells, that brings the two register means nearest
together once they differ by more than 0.05 ns (-0.008 ns after trial-15's
rounds), and gives a register clock pin over the limit whose driver is
already the largest buffer a sg13g2_buf_8 of its own. The repair leaves
sg13g2_buf_1 out, because it judges the nets it changes on wire-load
models and a weak buffer on a long routed net reads far slower once
extracted (commit 4c5119a). Each round repairs setup to 0.2 ns and hold to
0.05 ns: rerouted and extracted, a round's changes moved setup by -0.12
to +0.03 ns and hold by -0.09 to 0 ns against its repaired figures in
release 1.1, and setup by up to +0.33 ns in release 1.2, whose second and
third rounds ended their repair below 0 ns on the mended RTL; and
with margins of 0.05 and 0.03 ns trial-21 ended at +0.062 and +0.031 ns,
where the same routed database ended at +0.236 and +0.050 ns with the
larger margins (run setup-1).

No extraction followed the last round in release 1.0, and sign-off was the
first to read its slew and capacitance: a clean rebuild failed on one read
pin at 64.93 fF against 64 fF. From commit eb603da the last round is
extracted and held to the slew, capacitance and fanout limits of the
Liberty views in every mode at both corners, each in a session of its own,
and the build stops there with the pin named. Pins within 2% of a limit
are listed and pass. Each round also keeps the strong clock cells apart
that it sizes or adds (Section 10.4), and reroutes the nets of the cells
that it moves.

12.2 Port budgets
=================

The port budgets are the delays outside the block, counted from the mean clock
arrival at the registers of the block. They are listed below.

=============================  ==============  ========  ===========  ===========
Ports                          Modes           Clock     Input (ns)   Output (ns)
=============================  ==============  ========  ===========  ===========
``tone_*``, ``din_*``          func            clk       3.4          4.9
``dout_*``                     func            clk       4.9          4.9
``rst_n``, ``scan_en``         func            clk       3.4
``s_axi_*``                    func            aclk      8.7          8.7
``aresetn``                    func            aclk      3.4
``tms``, ``tdi``               func            tck       25.0 (rise)
``tdo``, ``tdo_en``            func            tck                    25.0 (fall)
``scan_in``, ``scan_out``      shift, capture  clk       16.0         16.0
``scan_en``                    capture         clk       16.0
=============================  ==============  ========  ===========  ===========

The demodulator abuts the block on the west edge, and the framer is across the
die. The ready outputs to the demodulator take the 4.9 ns output budget, and
``dout_ready`` takes 4.9 ns as an input because it comes from the framer.

12.3 TAP convention
===================

IEEE 1149.1 launches on the falling edge of ``tck`` and samples on the rising
edge, at both ends of the link. The half period is therefore the launch offset
in each direction, not a delay outside the block.

* ``tdi`` and ``tms`` are launched outside on a falling edge, 25 ns after the
  preceding rising edge. They take 25 ns of input delay against the rising
  edge and are sampled inside on the next rising edge.
* ``tdo`` and ``tdo_en`` are launched inside on a falling edge and sampled
  outside on the next rising edge, 25 ns later. They take 25 ns of output
  delay against the falling edge, the mirror of the inputs.

Read as 25 ns outside the block before the rising edge, the output budget
leaves the block 0 ns and misses by about 0.5 ns at the slow corner (design
review finding R10).

12.4 Exceptions
===============

The timing exceptions are listed below with their reasons.

========================================  ===============================================
Path                                      Exception and reason
========================================  ===============================================
``clk`` to the TAP status synchronizers   Max delay 9.708 ns and no hold check. One
                                          ``clk`` period bounds the skew between the
                                          status bits, and the first stage has no
                                          hold relation to ``clk``.
``tck`` to the BIST start synchronizer    Max delay 9.708 ns and no hold check, for the
                                          same reason.
``trst_n``                                Release bounded to 25 ns and no removal or hold
                                          check, because it has no phase relation to
                                          ``tck``.
``test_mode``                             Held at 0 in func and 1 in shift and capture.
========================================  ===============================================

=====================
13 Figure status
=====================

Figures in this document are planned or derived unless a run has recorded
them. The figures below have been measured in the runs named.

=============================  ===========================  ===================================
Figure                         Target                       Measured (run)
=============================  ===========================  ===================================
Die                            3,385.44 x 2,116.80 um       fixed, 52.57% at the floorplan (release 1.2)
Scan chain length spread       under 5%                     2,080 to 2,081 (release 1.2)
``decode_mbps``                at least 205                 205.89 (``+test=capacity``, thirteen
                                                            phases, minimum regions, mend-4)
``line_mbps``                  at least 60                  68.21 (``+test=workload``, mend-4)
Virus to workload power        at least 1.2                 1.550 (release 1.2)
Worst static drop, each rail   under 19.2 mV                9.43 mV VDD, 9.25 mV VSS (release 1.2)
Read register distance         under 150 um                 34.6 to 42.5 um, every macro
                                                            (release 1.2)
Read pin load                  at most 64 fF                one buffer a pin, within 66.5 um
                                                            (release 1.2)
Strong clock cell spacing      51 um and 21 um on a rail    no close pair of 3,934 (release 1.2)
Setup and hold, every mode     at least 0                   +0.096 ns, +0.047 ns (release 1.2)
Macro clock advance            0.45 to 0.75 ns              0.543 to 0.675 ns (release 1.2)
Register skew, ``clk``         at most 0.97 ns              0.773 ns (release 1.2)
``aclk`` less ``clk`` means    within 0.1 ns                -0.029 ns (release 1.2)
Clock pin slew, typical        at most 150 ps               met on every pin, 105.8 ps (release 1.2)
=============================  ===========================  ===================================
