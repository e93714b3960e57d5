.. ===========================================================================
.. interface.rst : ports, packets and registers of sas_beamformer
.. ===========================================================================

========================================
Beamformer Interface Specification
========================================

1. Ports
========

Every stream is valid/ready: a word transfers on a rising edge of its clock
at which both ``*_valid`` and ``*_ready`` are high. A sender holds its word
and ``*_valid`` until the transfer. The following table lists the ports.

==================  ====  =====  ==========  ====  =====================================
Port                Dir   Width  Clock       Edge  Function
==================  ====  =====  ==========  ====  =====================================
``clk_core``        in    1      -           W     core clock, 120 MHz
``clk_sample``      in    1      -           W     sample clock, 40 MHz
``rst_core_n``      in    1      async       W     core reset, active low
``rst_sample_n``    in    1      async       W     sample reset, active low
``sample_valid``    in    1      clk_sample  W     sample word valid
``sample_ready``    out   1      clk_sample  W     sample word accepted
``sample_first``    in    1      clk_sample  W     first word of a ping
``sample_data``     in    32     clk_sample  W     I (31:16), Q (15:0)
``nav_valid``       in    1      clk_core    N     navigation word valid
``nav_ready``       out   1      clk_core    N     navigation word accepted
``nav_first``       in    1      clk_core    N     first word of a packet
``nav_last``        in    1      clk_core    N     last word of a packet
``nav_data``        in    32     clk_core    N     packet word
``ref_valid``       in    1      clk_core    N     reference word valid
``ref_ready``       out   1      clk_core    N     reference word accepted
``ref_first``       in    1      clk_core    N     header word of a window
``ref_data``        in    64     clk_core    N     header or sample word
``beam_valid``      out   1      clk_core    E     output word valid
``beam_ready``      in    1      clk_core    E     output word accepted
``beam_data``       out   64     clk_core    E     beam, status or mark word
``test_mode``       in    1      static      S     test mode, low in ``func``
``scan_enable``     in    1      clk_core    S     scan shift enable
``scan_in``         in    8      both        S     scan chain inputs (7: sample domain)
``scan_out``        out   8      both        S     scan chain outputs
==================  ====  =====  ==========  ====  =====================================

Port budgets count from the mean clock arrival at the port registers. The
following table gives them.

===================  ==========  ========================
Interface            Clock       Input and output delay
===================  ==========  ========================
``sample_*``         clk_sample  11.3 ns of 25.0 ns
``nav_*``            clk_core    3.3 ns of 8.333 ns
``ref_*``            clk_core    3.75 ns of 8.333 ns
``beam_*``           clk_core    4.2 ns of 8.333 ns
every port, shift    both        12 ns of 40 ns
===================  ==========  ========================

2. Sample Port
==============

A range sample is 24 words, stave 0 first (row 0 columns 0 to 11, then row 1
columns 0 to 11). ``sample_first`` marks stave 0 of the first range sample of
a ping. The port accepts a word unless one of these holds:

* a reset port is low, or the second ``clk_sample`` edge after it rose has not
  yet passed;
* the word has ``sample_first`` and the ping start handshake has not ended;
* the port's two-word input buffer is full.

The ingress writes a word of range sample ``p`` only while ``p - c <= 16``,
where ``c`` is the core's completed pointer (block specification, section
2.1). With the window full the port takes words until its buffer is full, so
it takes the first two words of range sample ``c + 17``.

``sample_ready`` comes from a register and rises only for a word that was
already offered in the previous cycle, so the port takes at most one word in
every second cycle (20 million words per second). A range sample of 24 words
then takes 1.2 us, against the 6.4 us of a range-sample interval at two lanes.

After either reset the port accepts and discards every word until one with
``sample_first``. Discarded words are counted in status.

3. Navigation Port
==================

3.1 Packets
-----------

A packet is one or more 32-bit words; ``nav_first`` marks the first and
``nav_last`` the last (both on a one-word packet). Bits 31:24 of the first
word give the type. The following table lists the packets.

======  =================  =====  ===========================================================
Type    Packet             Words  Fields
======  =================  =====  ===========================================================
0x01    Ping header        2      w0[16] micronavigation on, w0[15:0] ping number;
                                  w1[15:0] previous ping length in range samples
0x02    Motion             3      w1[17:0] ``M`` (signed, 8 fractional bits);
                                  w2[15:0] ``M1`` (signed, 8 fractional bits)
0x03    Coefficient write  1+2m   w0[7:0] first coefficient address; then ``m`` >= 1 pairs,
                                  bits 63:32 of a word first, address incrementing mod 256
0x04    Control            3      w1[31:16] ``K``, w1[15:0] ``R0``;
                                  w2[31:16] time-out, w2[15:8] reserved field, w2[7:0] zero
0x05    Status request     1      none
======  =================  =====  ===========================================================

Unused bits are written as zero and ignored. Registers of a fixed-length
packet change only when the whole packet has arrived with its stated length.
A coefficient word is written as soon as both its halves have arrived and a
write slot is free (section 6), by the ``2 + 2 LANES``-th ``clk_core`` edge
after the edge that transfers its second half (6 edges at ``LANES = 2``). A
core reset that falls before then can lose the pair, so after a core reset
the host writes again every pair whose second half was transferred within
that time.

3.2 Malformed packets
---------------------

A packet is malformed when its type is unknown, when a fixed-length packet is
shorter or longer than its stated length, when a coefficient write has no
pair or an unpaired last word, or when a word with ``nav_first`` arrives
before the ``nav_last`` of the packet in progress. A malformed packet changes
no register, except that complete coefficient pairs before the fault are
written. It is counted once in status. Its words are discarded up to its
``nav_last`` or up to the next ``nav_first``, which starts a new packet.
After a core reset, words are discarded until ``nav_first``.

3.3 Flow control
----------------

``nav_ready`` is high whenever the core is out of reset, except while a
coefficient word waits for a write slot (section 6).

4. Reference Port
=================

4.1 Windows
-----------

A window is a header word with ``ref_first`` followed by 480 sample words.
The header carries the ping number in bits 31:16 and the block number in bits
15:0; bits 63:32 are zero. A sample word carries row 0 I (63:48), row 0 Q
(47:32), row 1 I (31:16) and row 1 Q (15:0) of one column. Word ``w`` is
column ``w / 80`` at previous-ping range sample ``64 k - 8 + (w mod 80)``.

The ping store sends windows only for blocks with a reference, in block
order, and may send the first window of a ping before that ping has started.

4.2 Acceptance
--------------

The core expects the window ``(P, e)``, where ``P`` is the current ping number
and ``e`` the lowest block of the ping, at or after the block the correlator
works on, that is not yet in a bank. A header ``(p, k)`` is compared with it:
``p`` is newer than ``P`` when ``(p - P) mod 65536`` lies in 1 to 32767, and
older when it lies in 32768 to 65535.

==========================================================  ==========================================
Header                                                      Outcome
==========================================================  ==========================================
``p = P``, ``k = e``, block ``k`` has a reference,           accepted, window fills the bank
a bank is free
``p = P``, ``k = e``, no bank free                           held (``ref_ready`` low) until a bank frees
``p`` newer than ``P``, or ``p = P`` and ``k > e`` with      held (``ref_ready`` low) until it is
block ``k`` having a reference                               expected
``p`` older than ``P``, or ``p = P`` and ``k < e``, or       accepted and its window discarded,
``p = P`` and block ``k`` has no reference                   counted as a discarded window
no ping active since the last core reset                     held
==========================================================  ==========================================

A held header stays in the port's two-word input buffer, so the port takes
the header and at most one more word before ``ref_ready`` falls. After a ping
has been abandoned, its windows are taken or held until the next ping start,
which drops them. Whether each of them counts as a discarded window is free.

A word without ``ref_first`` outside a window is discarded and counted as a
discarded reference word. A header that arrives before the 480th word of the
window in progress ends that window, which is dropped, its bank freed and the
drop counted as a discarded window; the new header is then judged as above.

4.3 Banks
---------

Two banks alternate. A bank is free, filling, full or in use. The correlator
takes the full bank of its block and frees it when the block's correction is
pending, or when the block is abandoned at a time-out or a ping start. A fill
never writes a bank in use, and a bank that frees in the same cycle as a
header waits one cycle before it can be taken, so the order of a fill and a
swap never matters. A ping start or an abandon while a window fills gives
that window up. It is counted as a discarded window, its bank is freed, and
its remaining words are skipped and not counted.

5. Beam Port
============

5.1 Words
---------

Bits 63:62 give the type. The following table gives the formats.

==========  ====  =========================================================================
Word        Type  Fields
==========  ====  =========================================================================
Beam        00    [61:55] range sample n mod 128, [54:48] beam b, [47:24] I, [23:0] Q
Status      01    [61:60] word index 0 to 3, other fields below
Cut-short   10    [31:16] ping number, [15:0] range sample number in the ping
==========  ====  =========================================================================

A status packet is four words, index 0 first, which leave back to back. The
following table gives their fields. Counters are 16 bits and wrap. A core
reset clears every counter but the discarded sample word count, which only a
sample reset clears.

=====  ========  =============================================
Word   Bits      Field
=====  ========  =============================================
0      47:32     current ping number
0      31:16     aborted pings
0      15:0      discarded sample words
1      47:32     discarded reference windows
1      31:16     discarded reference words
1      15:0      malformed navigation packets
2      47:32     late references (time-outs)
2      31:16     blocks without reference
3      41:24     last applied correction ``E`` (signed)
3      0         reserved flag, zero in this revision
=====  ========  =============================================

Fields not listed are zero. The packet's values are taken in the cycle its
word 0 is first offered.

5.2 Order
---------

Beam words leave in dispatch order: range samples in order, beams 0 to 127
within each. A status request is answered by one packet, sent before the next
beam word that is beam 0 of a range sample and is first offered at least 3
``clk_core`` cycles after the cycle in which the request's ``nav_last`` is
accepted, or at once when no beam word waits at a range-sample boundary. A
beam-0 word first offered earlier may go first. A request is answered by the
first packet whose word 0 is first offered at least 2 ``clk_core`` cycles
after the cycle in which its ``nav_last`` is accepted, and requests answered
by one packet are merged into it. The position of a status packet among beam
words is otherwise free. A cut-short mark follows an abandoned ping as
described in the block specification, section 4.4.

6. Shared Resources
===================

Where two requests can meet on one address or resource, the following table
gives the winner and the outcome.

===============================  =====================================================================
Requests                         Outcome
===============================  =====================================================================
Coefficient write and beam       The fetch wins. The write waits, with ``nav_ready`` low, for a cycle
fetch                            with no fetch. A fetch after the write reads the new word.
Status packet and beam word      At a range-sample boundary the status packet goes first; otherwise
                                 beam words go first (section 5.2).
Reference fill and bank swap     A fill only takes a free bank; a bank freed in the cycle of a
                                 header is taken one cycle later. No word is lost or overwritten.
Correlator read and lane read    They never meet: the correlator reads only column
                                 ``(t + 6) mod 12`` in counter cycle ``t``, no lane reads it.
Two lanes on one column          They never meet: lane ``k`` reads column ``(t - k) mod 12``.
Ingress write and tap read of    Different ports of a two-port memory. The ingress never writes
one stave word                   a sample a tap or the correlator can still read (section 2).
Packet during a reset            The port is not ready while the core is in reset; after release,
                                 words are discarded up to the next ``nav_first`` or ``ref_first``.
Ping start and beams in flight   The ingress waits until every written sample is completed, so a
                                 ping start never meets a beam in flight.
Sample reset and offered word    The offered beam word stays until accepted; queued beam words
                                 behind it are removed and a cut-short mark follows.
Time-out and correction ready    The time-out wins when both fall in one cycle (block
                                 specification, section 2.5); zero is loaded.
===============================  =====================================================================
