..  ---------------------------------------------------------------------------
..  interface.rst    Rosella-INP ports, registers and their rules
..  ---------------------------------------------------------------------------

###########################
Rosella-INP interface
###########################

==========
1 Ports
==========

Rosella-INP takes tone metrics and decoded bytes from the demodulator on its
west edge, sends corrected bytes to the framer on its east edge, and is set up
over AXI4-Lite and tested over an IEEE 1149.1 TAP on its north edge. The
behaviour behind these ports is given in the Rosella-INP specification.

1.1 Port table
==============

The ports are listed below. The reset value is the value while the named reset
is asserted and until the first clock edge after the domain leaves reset.

==================  ===  =====  =====  ==============  ============================================
Port                Dir  Width  Clock  Reset value     Meaning
==================  ===  =====  =====  ==============  ============================================
``clk``             in   1                             Core clock, 103 MHz
``rst_n``           in   1      clk                    Core reset, active low
``aclk``            in   1                             AXI4-Lite clock, ``clk`` / 2, rising edges
                                                       on rising edges of ``clk``
``aresetn``         in   1      aclk                   AXI4-Lite channel reset, active low
``tck``             in   1                             TAP clock, 20 MHz, asynchronous
``trst_n``          in   1      tck                    TAP reset, active low, asynchronous
``tms``             in   1      tck                    Sampled on the rising edge
``tdi``             in   1      tck                    Sampled on the rising edge
``tdo``             out  1      tck    0 (trst_n)      Changes on the falling edge
``tdo_en``          out  1      tck    0 (trst_n)      High in Shift-IR and Shift-DR only
``scan_en``         in   1      clk                    Scan shift enable
``test_mode``       in   1      clk                    Blocks macro outputs, bypasses reset
                                                       synchronizers, 0 in operation
``scan_in``         in   8      clk                    Scan chain inputs
``scan_out``        out  8      clk    0               Scan chain outputs
``tone_valid``      in   1      clk                    Tone metric valid
``tone_ready``      out  1      clk    0 (rst_n)       Tone metric ready
``tone_line``       in   3      clk                    Line number
``tone_last``       in   1      clk                    Last tone of a DMT symbol
``tone_error``      in   20     clk                    Decision error energy, unsigned
``tone_margin``     in   16     clk                    Trellis path-metric margin, unsigned
``din_valid``       in   1      clk                    Decoded word valid
``din_ready``       out  1      clk    0 (rst_n)       Decoded word ready
``din_data``        in   32     clk                    Bytes, first byte in [7:0]
``din_line``        in   3      clk                    Line number
``din_status``      in   14     clk                    Section 2.3
``dout_valid``      out  1      clk    0 (rst_n)       Corrected word valid
``dout_ready``      in   1      clk                    Corrected word ready
``dout_data``       out  32     clk    0 (rst_n)       Bytes, first byte in [7:0], unused bytes 0
``dout_line``       out  3      clk    0 (rst_n)       Line number
``dout_status``     out  16     clk    0 (rst_n)       Section 2.4
``s_axi_awvalid``   in   1      aclk                   Write address valid
``s_axi_awready``   out  1      aclk   0 (aresetn)     Write address ready
``s_axi_awaddr``    in   12     aclk                   Byte address, bits [1:0] ignored
``s_axi_awprot``    in   3      aclk                   Ignored
``s_axi_wvalid``    in   1      aclk                   Write data valid
``s_axi_wready``    out  1      aclk   0 (aresetn)     Write data ready
``s_axi_wdata``     in   32     aclk                   Write data
``s_axi_wstrb``     in   4      aclk                   Byte strobes
``s_axi_bvalid``    out  1      aclk   0 (aresetn)     Write response valid
``s_axi_bready``    in   1      aclk                   Write response ready
``s_axi_bresp``     out  2      aclk   OKAY (aresetn)  OKAY (00) or SLVERR (10)
``s_axi_arvalid``   in   1      aclk                   Read address valid
``s_axi_arready``   out  1      aclk   0 (aresetn)     Read address ready
``s_axi_araddr``    in   12     aclk                   Byte address, bits [1:0] ignored
``s_axi_arprot``    in   3      aclk                   Ignored
``s_axi_rvalid``    out  1      aclk   0 (aresetn)     Read data valid
``s_axi_rready``    in   1      aclk                   Read data ready
``s_axi_rdata``     out  32     aclk   0 (aresetn)     Read data, 0 with SLVERR
``s_axi_rresp``     out  2      aclk   OKAY (aresetn)  OKAY (00) or SLVERR (10)
==================  ===  =====  =====  ==============  ============================================

In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0. The chains are
stitched in the layout. ``tdo`` is driven at all times and is valid only while
``tdo_en`` is high.

1.2 General rules
=================

Each input is registered next to its pin before it is used, and each output is
driven from registers next to its pin. No port accepts a transfer while the
logic behind it is in reset. ``tone_ready``, ``din_ready`` and ``dout_valid``
are low during ``rst_n``, and the AXI4-Lite readies and response valids are
low during ``aresetn``. During ``rst_n`` alone the AXI4-Lite channels run and
every access is answered with SLVERR. What the first access after each reset
sees is given in the Rosella-INP specification, Section 2.

=====================
2 Data interfaces
=====================

2.1 Handshake
=============

Every data interface is valid/ready. A transfer happens in a cycle in which
valid and ready are both high. The sender holds valid and the payload stable
until the transfer. A ready may be high before valid rises.

2.2 Tone metrics
================

One tone is transferred a cycle at most. ``tone_ready`` is high whenever the
core is out of reset and not held for BIST, and it drops for no other reason.
Tones of lines that are not enabled are accepted and discarded.

2.3 Decoded bytes in
====================

A ``din`` word carries one to four bytes of one line, the first in
``din_data[7:0]``. ``din_status`` is encoded as follows.

======  =========  ===========================================================
Bits    Field      Meaning
======  =========  ===========================================================
1:0     count      Valid bytes minus 1, from ``din_data[7:0]`` upward
2       sos        The word's first byte holds the first bit of a DMT symbol
5:3     sos_bit    Bit offset 0 to 7 of that first bit within the byte
                   (0 when the byte starts the symbol), valid with ``sos``
13:6    phase      Interleaved stream position of the word's first byte
                   modulo N, valid with ``sos``
======  =========  ===========================================================

``din_ready`` falls for any of the following.

* The core is in reset or held for BIST.
* The word queue is full. The block writes at most ``min(N, 4)`` bytes of a
  line a cycle, and words of lines with N < 4 hold the port for more than one
  cycle.
* The flow-control rule of the Rosella-INP specification, Section 4.5, holds
  back the word at the head of the queue. The port is shared, and all lines
  wait.
* The bank write queue is full.

Words of lines that are not enabled, or not yet aligned, are accepted and
discarded.

2.4 Corrected bytes out
=======================

A ``dout`` word carries one to four data bytes of one codeword of line
``dout_line``, the first in ``dout_data[7:0]`` and unused bytes 0. Only the
``K = N - R`` data bytes of a codeword are sent, and its first byte starts a
new word. ``dout_status`` is encoded as follows. Bits 15:3 are set only on the
last word of the codeword and are 0 on the other words.

======  ============  ==========================================================
Bits    Field         Meaning
======  ============  ==========================================================
1:0     count         Valid bytes minus 1
2       last          Last word of the codeword
3       fail          Uncorrectable, the bytes are sent as received
4       errors_only   More than R erasures, decoded for errors only
9:5     corrected     Bytes whose value the decoder changed, 0 to 16
15:10   erasures      Bytes marked as erasures, saturating at 63
======  ============  ==========================================================

The codewords of each line leave in their order on the line, and the words of
a line are in exact order. Words of different lines may interleave, including
between the words of one codeword. ``dout_valid`` waits on ``dout_ready``
without limit.

================
3 Sender rules
================

3.1 Words
=========

The sender starts a new word at the first byte of each symbol, and a word thus
never crosses a symbol start. ``phase`` must be correct on each ``sos`` word.
A wrong ``phase`` or ``sos_bit`` on a later ``sos`` word sets the
``symbol_error`` bit of the line (Section 4.3), and its data are still used.

3.2 Tones and bytes
===================

Two rules order the tones of each line against its bytes. The testbench
asserts both on the stimulus it sends.

* The bytes of a symbol follow its last tone. The first byte of symbol ``s``
  of a line is transferred in a cycle after the transfer of the ``tone_last``
  of symbol ``s`` of that line.
* The tones are at most one symbol ahead. Tones of symbol ``s + 1`` of a line
  are transferred only after the first byte of symbol ``s``.

The second rule makes the alignment of a newly enabled line unambiguous. The
first start of symbol after the end of symbol 0 then always belongs to
symbol 0, because the bytes of the symbol before it have already begun. A
sender that breaks the rule while a line is being aligned either leaves the
line one symbol late with no error bit or sets ``align_error``.

=================
4 Registers
=================

4.1 Access rules
================

The registers are 32 bits wide at byte addresses in a 4 KB space. The
following rules apply to all accesses.

* Address bits [1:0] and the protection bits are ignored.
* A write merges the bytes enabled by ``s_axi_wstrb`` into the register, and
  reserved bits read 0.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are raised for
  single ``aclk`` cycles, whether or not valid is high, and stay low while an
  address or data beat waits to be served. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` stay high until their ready.
* One access is served at a time. An access waits from its last address or
  data transfer until it is served. When a write and a read are both waiting
  in the same cycle, the write is performed first and the read follows it.
* A write acts in the core in one ``clk`` cycle after its address and data
  transfers and before ``s_axi_bvalid`` rises. Tones and bytes transferred in
  between may fall on either side of it.
* A read with SLVERR returns 0. A write with SLVERR changes nothing.

An access is answered with SLVERR in these cases and no others.

* The core is in reset (``rst_n``). This includes ``ID``.
* The address is unmapped (0x034 to 0x0FC and 0x200 to 0xFFF).
* A write to ``LINE_FEC``, ``LINE_DEPTH``, ``LINE_SYMBOL`` or ``LINE_REGION``
  of a line that is enabled or busy, whatever its strobes.
* A write to ``LINE_ENABLE`` that asks to enable a line that is then refused
  (Section 4.5).

A write to a read-only register (``ID``, ``LINE_STATUS``, ``ENABLE_RESULT``)
is ignored and answered with OKAY. A write to a counter clears it (Section
4.7).

4.2 Register map
================

The register map is shown below. Every register resets to 0 on ``rst_n``
except ``ID``. The line registers repeat for each line ``x`` from 0 to 7.

====================  ======================  =========  ====================================
Address               Name                    Access     Fields
====================  ======================  =========  ====================================
0x000                 ``ID``                  RO         [31:0] 0x5253_0100 + ``LANES``
0x004                 ``LINE_ENABLE``         RW         [7:0] enable per line
0x008                 ``LINE_STATUS``         RO         [7:0] enabled, [15:8] busy,
                                                         [23:16] align_error,
                                                         [31:24] symbol_error
0x00C                 ``ENABLE_RESULT``       RO         [2:0] line, [7:4] reason,
                                                         [8] refused
0x010                 ``MARGIN_LIMIT``        RW         [15:0] low-margin limit
0x014                 ``ERROR_MULTIPLE``      RW         [7:0] unsigned 4.4
0x018                 ``COUNT_MULTIPLE``      RW         [7:0] unsigned 4.4
0x01C                 ``ERROR_FLOOR``         RW         [31:0]
0x020                 ``COUNT_FLOOR``         RW         [15:0]
0x024                 ``ERROR_AVERAGE_INIT``  RW         [31:0]
0x028                 ``COUNT_AVERAGE_INIT``  RW         [15:0]
0x02C                 ``AVERAGE_SHIFT``       RW         [3:0] weight 2^-shift
0x030                 ``HOLDOFF``             RW         [15:0] symbols never flagged
0x100 + 0x20 x        ``LINE_FEC``            RW         [7:0] N, [12:8] R, [23:16] I
0x104 + 0x20 x        ``LINE_DEPTH``          RW         [6:0] D
0x108 + 0x20 x        ``LINE_SYMBOL``         RW         [15:0] symbol length L in bits
0x10C + 0x20 x        ``LINE_REGION``         RW         [13:0] base, [29:16] size, in words
0x110 + 0x20 x        ``CODEWORD_COUNT``      RO, clear  [23:0] codewords delivered
0x114 + 0x20 x        ``CORRECTED_COUNT``     RO, clear  [23:0] bytes corrected
0x118 + 0x20 x        ``FAILED_COUNT``        RO, clear  [23:0] uncorrectable codewords
0x11C + 0x20 x        ``FLAGGED_COUNT``       RO, clear  [23:0] flagged symbols
====================  ======================  =========  ====================================

With two lanes ``ID`` reads 0x5253_0102. The meaning of the monitor settings
(0x010 to 0x030) is given in the Rosella-INP specification, Section 3.

4.3 Line status
===============

A line is busy while it is enabled, and after it is disabled until every
codeword that was handed to a lane has left on ``dout``. ``align_error`` and
``symbol_error`` are sticky and clear at the next enable of the line.

4.4 Settings
============

Monitor settings can be written at any time. A write takes effect on the next
tone or decision that reads the setting, for all lines. The two
``*_AVERAGE_INIT`` registers are read only when a line is enabled. Line
settings can be written only while the line is neither enabled nor busy, and
they are checked when the line is enabled.

A region larger than the minimum of reason 6 can give the line the extended
reach of the specification, Section 4.4, in which its input may run N bytes
further ahead of the lanes. It adds margin to the decode rate under a sender
that offers a word on every cycle, is chosen at enable and changes nothing
else at the ports.

4.5 Enable procedure
====================

A write to ``LINE_ENABLE`` with ``s_axi_wstrb[0]`` set acts on each line as
follows. With ``s_axi_wstrb[0]`` clear the write has no effect and is answered
with OKAY.

* A bit cleared for an enabled line disables it at once and starts its drain
  (specification, Section 4.9).
* A bit set for a disabled line asks for it to be enabled.
* A bit left unchanged has no effect.

The lines asked for are checked one at a time in ascending line order. Each
check computes the derived constants of the line and takes up to 400 ``clk``
cycles. A line that passes is enabled before the next is checked, and lines
enabled in the same write are checked for overlap against each other in that
order. The write response is returned after the last check, OKAY if every line
asked for was enabled and SLVERR if any was refused. Refused lines stay
disabled.

``ENABLE_RESULT`` is rewritten by each write that asks to enable a line. It
reads 0 when all were accepted. Otherwise it holds the last refused line with
its reason and the refused bit, which with the ascending order is the
highest-numbered refused line. A write that asks for no enable leaves it
unchanged. Other accesses wait until the write response has been given.

4.6 Refusal reasons
===================

A line is refused for the reasons below. When several apply, the lowest number
is reported.

======  ==================================================================
Reason  Condition
======  ==================================================================
1       N = 0, or N < R + 1
2       R odd, or R > 16
3       I = 0, or N mod I != 0
4       D = 0, D > 64, or gcd(D, I) != 1
5       L < 64, or ``8 (2N + W) > 2040 L`` with ``W = (D - 1)(I - 1)``
        (the flag history span of the specification, Section 4.7)
6       Region size below the minimum region of the specification,
        Section 4.4
7       Region end beyond 10,240 words, or region overlapping that of
        another line that is enabled or busy
8       The line itself is busy
======  ==================================================================

4.7 Counters
============

The four counters of each line are 24 bits wide, saturate at all ones and
count on ``clk``, one cycle after their event. ``CODEWORD_COUNT`` and
``FAILED_COUNT`` count when a codeword's last word leaves on ``dout``, and
``CORRECTED_COUNT`` then adds its corrected count. ``FLAGGED_COUNT`` counts
each flagged symbol as its flag is written. Any write to a counter clears it, whatever the data and strobes, and
is answered with OKAY. Counters are cleared by ``rst_n`` and by writes only,
and not when a line is enabled.

===========
5 TAP
===========

5.1 Instructions
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0101. The instructions are listed below.

===============  ======  ========  ==================================================
Instruction      Code    DR bits   Data register
===============  ======  ========  ==================================================
IDCODE           0001    32        0x15A1_1001, selected by Test-Logic-Reset
MBIST_CONTROL    1000    1         Captures the pending start request. Update-DR
                                   with 1 requests a BIST run.
MBIST_STATUS     1001    18        Captures the BIST status (Section 5.2)
BYPASS           1111    1         Captures 0. Every unused code selects it too.
===============  ======  ========  ==================================================

5.2 BIST status
===============

The MBIST_STATUS register holds the fields below. They are synchronized into
``tck`` before capture, and they reset to 0 on ``rst_n``.

=======  ==========================================================
Bits     Field
=======  ==========================================================
0        running
1        done, set at the end of a run until the next start
2        fail, any macro failed
12:3     fail of banks 0 to 9
14:13    fail of flag-history copies 0 and 1
17:15    fail of lane buffers 0 to 2 (bit 17 reads 0)
=======  ==========================================================

After a run the core stays held, and ``rst_n`` is required before traffic
resumes.

==============================
6 Requests that meet
==============================

The outcomes where two requests meet on one address or resource are listed
below. Where the table says the order is free, either outcome is correct.

+------------------------------------------+------------------------------------------------------------+
| Case                                     | Outcome                                                    |
+==========================================+============================================================+
| AXI read and write to one register       | The write is performed first and the read returns the new  |
| waiting in the same cycle                | value.                                                     |
+------------------------------------------+------------------------------------------------------------+
| Write to a running line's FEC, DEPTH,    | SLVERR, nothing changes.                                   |
| SYMBOL or REGION                         |                                                            |
+------------------------------------------+------------------------------------------------------------+
| Write to a monitor setting while lines   | Takes effect from the next tone or decision that reads it. |
| run                                      | Against a tone in the same cycle the order is free.        |
+------------------------------------------+------------------------------------------------------------+
| Counter event within a cycle of a        | The order is free: the event may be counted before or      |
| clearing write                           | after the clear. Earlier events are cleared, later counted.|
+------------------------------------------+------------------------------------------------------------+
| Flag write against a flag look-up in one | The write goes first and the look-up waits a cycle. The    |
| flag-history copy                        | lane's byte read and flag read stall together.             |
+------------------------------------------+------------------------------------------------------------+
| Bank write against a bank read           | The read goes first and the write is queued. A full queue  |
|                                          | holds ``din_ready`` low.                                   |
+------------------------------------------+------------------------------------------------------------+
| Two lanes finishing codewords of one     | Per-line order is kept by sequence number. The later       |
| line                                     | codeword waits in its lane.                                |
+------------------------------------------+------------------------------------------------------------+
| Enable of a line whose region another    | Refused with reason 7.                                     |
| busy line still holds                    |                                                            |
+------------------------------------------+------------------------------------------------------------+
| Enable of a line that is still busy      | Refused with reason 8.                                     |
+------------------------------------------+------------------------------------------------------------+
| Lines enabled in one write               | Checked in ascending order, each against the lines enabled |
|                                          | before it, including those of the same write.              |
+------------------------------------------+------------------------------------------------------------+
| BIST start in mid traffic                | The core is held until it is idle, then the run starts     |
|                                          | (specification, Section 8.2).                              |
+------------------------------------------+------------------------------------------------------------+
| BIST request while a run is in progress  | Ignored.                                                   |
+------------------------------------------+------------------------------------------------------------+
| TAP reset during BIST                    | The run continues and its results stay readable.           |
+------------------------------------------+------------------------------------------------------------+
| ``rst_n`` during BIST                    | The run stops and the results clear.                       |
+------------------------------------------+------------------------------------------------------------+
| ``aresetn`` with an access in the core   | The access completes in the core and its response is       |
|                                          | dropped.                                                   |
+------------------------------------------+------------------------------------------------------------+
| Any access during ``rst_n``              | SLVERR.                                                    |
+------------------------------------------+------------------------------------------------------------+
