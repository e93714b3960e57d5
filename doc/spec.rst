.. ===========================================================================
.. spec.rst : block specification, sas_beamformer
.. ===========================================================================

=====================================================
Sonar Line Beamformer Front End: Block Specification
=====================================================

1. Design
=========

``sas_beamformer`` forms 64 dynamic-focus beams for each of two
interferometric rows of 12 staves at every range sample, and measures a
micronavigation delay correction by displaced-phase-centre correlation
against the previous ping. It is one flat block in IHP SG13G2 with 15 SRAM
macros, a 120 MHz core clock ``clk_core`` and an asynchronous 40 MHz sample
clock ``clk_sample``. Two copies serve a towed or AUV sonar processor, one for
each side.

The block is fed by three streams and drives one. Demodulated stave samples
arrive on the sample port, navigation and configuration packets on the
navigation port, previous-ping samples from the ping store on the reference
port, and beams and status packets leave on the beam port. Port and packet
formats are given in the interface specification (Beamformer Interface
Specification); this document gives the function, the arithmetic and the
timing that the reference model and the testbench are written from.

The number of beam lanes is the parameter ``LANES`` (2 to 4). It is set from
the first synthesis count so that the block comes nearest its size estimate of
32,000 cells. The value in force is stated in the README and the run records.

1.1 Main figures
----------------

The following table gives the figures that the design is held to.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Staves                             24 (2 rows of 12 columns)
Beams per row and range sample     64 (128 per range sample)
Core clock                         120 MHz (8.333 ns), slow corner 1.08 V 125 C
Sample clock                       40 MHz (25.0 ns), asynchronous
Scan shift clock                   25 MHz (40 ns) on both clock ports
Range-sample interval              1,536 / LANES cycles plus at most 24
Required rate                      150 kS/s per stave (800 cycles)
Stave window                       256 samples, clamp window 240 samples
Correlation block                  64 range samples, lags -8 to +8
=================================  ==========================================

2. Data Flow
============

2.1 Sample ingress
------------------

A range sample is 24 words on the sample port, stave 0 first. Stave ``s``
(0 to 23) lies in row ``r = s / 12`` and column ``c = s mod 12``. Each word
carries a 16-bit I (bits 31:16) and a 16-bit Q (bits 15:0), both two's
complement. The first word of a ping carries ``sample_first``.

Each word is shaded by the fixed taper weight of its column before it is
written. The weights are unsigned with 12 fractional bits and are the same
for both rows. The following table gives them.

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Column  0      1      2      3      4      5      6      7      8      9      10     11
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Weight  392    879    1724   2699   3543   4031   4031   3543   2699   1724   879    392
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The shaded value is ``(x * w) >>> 12`` for I and for Q separately, where
``>>>`` is an arithmetic shift (a floor). Because every weight is below 4096,
the result fits in 16 bits.

Stave words are stored in twelve stave memories, one for each column. The
word of stave ``(r, c)`` for absolute range sample ``p`` is written to stave
memory ``c`` at address ``{r, p mod 256}``. The absolute sample count ``p``
counts range samples written since the last flush of the ingress (section
4.3) and runs on across pings. After the 24th word of a range sample has been
written, the write pointer advances by one.

The ingress may write range sample ``p`` only while ``p - c <= 16``, where
``c`` is the core's completed pointer as seen through its synchronizer
(section 4.2). A tap reaches back at most 239 samples from the range sample
being formed, so this never overwrites a sample that a tap or the correlator
can still read.

2.2 Beams and lanes
-------------------

A range sample is formed as 128 beams. Beam ``b`` (0 to 127) belongs to row
``r = b / 64``. Each beam takes 12 stave steps, one for each column of its
row. Beams of consecutive range samples form one global sequence
``g = 128 n + b`` that is dispatched strictly in order.

A global stave counter runs modulo 12 in the core. Lane ``k`` can start a
beam only in a cycle in which the counter equals ``k``, and then works on it
for exactly 12 cycles, stepping through columns ``0`` to ``11`` in that
order. In the cycle in which the counter is ``t``, lane ``k`` therefore reads
column ``(t - k) mod 12``, and no two lanes read one column in the same cycle.
Column ``(t + 6) mod 12`` is read by no lane (``LANES`` is at most 4) and is
the correlator's read slot.

The next beam in sequence starts on the first lane slot in which all of the
following hold:

* range sample ``n`` has been written (its absolute sample is below the write
  pointer as seen by the core) and lies within the current ping;
* the beam is not the first of a correlation block whose correction is still
  awaited (section 2.5);
* fewer than 16 beams are outstanding between dispatch and the beam output.

When the next beam cannot start in a lane slot, that slot stays empty, and the
beam is offered to the next slot. In steady state every lane slot is used,
consecutive beams run on consecutive lanes, and the interval between the
completions of consecutive range samples is ``12 * 128 / LANES`` cycles for
even division and at most ``1536 / LANES + 12`` cycles otherwise.

2.3 Delay recursion
-------------------

Each lane has its own delay generator. Every quantity below is two's
complement unless it is stated as unsigned. Delays are in samples with 8
fractional bits.

The coefficient memory holds two 64-bit words for each beam: word ``2b``
(steering) and word ``2b + 1`` (focus). The following table gives their
fields. Bits that are not listed are ignored.

============  ======  =====================================================
Field         Bits    Meaning
============  ======  =====================================================
``D0``        17:0    start delay, signed, 8 fractional bits (steering word)
``S``         33:18   first difference, signed, 8 fractional bits (steering)
``C``         15:0    curvature, signed (focus word)
============  ======  =====================================================

The motion compensation offset ``M`` (18 bits) and slope ``M1`` (16 bits)
come from the last motion packet, and the applied correction ``E`` (18 bits)
from section 2.5. The focus scale ``F(n)`` is an unsigned 16-bit value formed
once for each range sample ``n`` from the unsigned focus offset register
``R0``:

* ``F(n) = 65535`` when ``n + R0 <= 64``;
* ``F(n) = floor(2^22 / (n + R0))`` otherwise.

For a beam ``b`` of range sample ``n`` the start values are formed once, at
beam start, from values latched at that moment:

* bound ``H = min(239, n)`` (the tap window);
* second difference ``A = (C * F(n)) >>> 16``, which fits in 16 bits;
* start delay ``d0 = clamp(D0 + M + E, 0, 256 H)``;
* first difference ``e0 = S + M1``.

The recursion then runs for staves ``j = 0`` to ``10``:

* ``d(j+1) = clamp(d(j) + e(j), 0, 256 H)``
* ``e(j+1) = e(j) + A``

where ``clamp(x, lo, hi)`` gives ``lo`` below ``lo`` and ``hi`` above ``hi``.
The sums are formed without overflow (``e`` needs 20 bits and ``d + e`` 21).
Stave ``j`` of the beam uses the tap ``tap(j) = d(j) >> 8`` (0 to 239) and
reads stave memory ``j`` at address ``{r, (p - tap(j)) mod 256}``, where
``p`` is the absolute sample count of range sample ``n``.

The loop from ``d(j)`` to ``d(j+1)`` closes in one cycle. The second
difference, the start values and the correction are formed outside it.

2.4 Phase rotation and accumulation
-----------------------------------

The carrier phase of stave ``j`` is ``theta(j) = ((d(j) * K) >> 12) mod 256``
in units of 1/256 of a cycle, where ``K`` is the unsigned carrier ratio
register (carrier frequency over sample rate, 12 fractional bits).

Sine and cosine come from a quarter-wave table ``T(i) = round(2047 sin(2 pi i
/ 256))`` for ``i = 0`` to ``64``. With quadrant ``q = theta[7:6]`` and index
``i = theta[5:0]``:

========  ===============  ===============
``q``     ``sin(theta)``   ``cos(theta)``
========  ===============  ===============
0         ``T(i)``         ``T(64 - i)``
1         ``T(64 - i)``    ``-T(i)``
2         ``-T(i)``        ``-T(64 - i)``
3         ``-T(64 - i)``   ``T(i)``
========  ===============  ===============

The stave word ``(x_i, x_q)`` read for stave ``j`` is rotated by
``exp(-j theta)``:

* ``y_i = (x_i * cos + x_q * sin) >>> 11``
* ``y_q = (x_q * cos - x_i * sin) >>> 11``

and the beam is the sum of ``y_i`` and ``y_q`` over its 12 staves, kept in
24-bit accumulators. The sum cannot overflow.

2.5 Micronavigation correlation
-------------------------------

A ping is cut into correlation blocks of 64 range samples; block ``k`` holds
range samples ``64 k`` to ``64 k + 63`` of the ping. Block ``k`` has a
reference when all of these hold:

* the ping header enabled micronavigation for the ping;
* the ping is not the first ping after a core reset or an abandoned ping;
* ``64 (k + 1) <= L_prev``, where ``L_prev`` is the previous ping's length
  from the ping header.

The ping store sends, for each block with a reference, a header word and the
block's 80-sample window of six columns: word ``w`` (0 to 479) is column
``w / 80`` at previous-ping range sample ``64 k - 8 + (w mod 80)``, both rows
in one 64-bit word. Samples outside the previous ping are sent as zero. The
window fills a free reference bank at address ``w``.

For each current range sample ``n`` of the block, the correlator reads the
current words of columns 0 to 5, both rows, from the stave memories through
its read slot, and reduces every I and Q to its top 8 bits (``x >>> 8``). For
each lag ``l`` from -8 to +8 it forms, over the six columns and both rows,

``C(l) += x(n) * conj(y(n + l))``

where ``y`` is the reference sample at window index ``n - 64 k + l + 8``,
also reduced to 8 bits. Real and imaginary parts accumulate in 26 bits. After
the 64th sample the metric ``m(l) = |Re C(l)| + |Im C(l)|`` is searched, and
the lag with the largest metric wins; on a tie the lower lag wins. The
block's correction is ``E(k) = 256 * l`` and becomes pending, tagged with
``k``.

The applied correction ``E`` is cleared by a core reset and at every ping
start, so block 0 of every ping uses zero. It is loaded
when beam 0 of the first range sample of block ``k + 1`` is dispatched:

* with block ``k``'s pending correction, when block ``k`` has a reference and
  its correction is ready;
* with zero when block ``k`` has no reference, counted in status as a block
  without reference;
* with zero when block ``k`` has a reference but its correction is not ready
  after the time-out register's number of cycles, counted as a late
  reference. The correlator then abandons block ``k``.

The wait for the correction starts in the first cycle in which that beam is
next in sequence and every other dispatch condition holds. With a time-out of
``T`` (0 acts as 1), a correction that is ready in one of the ``T - 1``
cycles after that first cycle is used. In the ``T``-th cycle after it the
time-out has expired, and it wins over a correction that becomes ready in
that same cycle. A time-out written during a wait applies to it at once and
counts from its first cycle. When the ``nav_last`` of the control packet is
accepted in cycle ``j`` after the first, the wait with the new time-out
``T`` has expired from cycle ``max(T, j + 2)`` after it, and a larger value
never revives a wait that has expired. Each delay generator latches ``E`` at
beam start, so beams in flight keep their own value. In sustained traffic the
correlator runs up to 16 samples ahead of the lanes and the wait costs no
cycles.

2.6 Beam output
---------------

Lane results leave in dispatch order through a 16-word FIFO. Status packets
and cut-short marks share the output (interface specification, section
"Beam port"). A requested status packet is sent before a beam word that is
beam 0 of a range sample, or when no beam word waits at a range-sample
boundary, so the 128 words of one range sample are never split by a status
packet. The interface specification, section 5.2, gives the beam-0 word that
it precedes.

3. Configuration
================

Navigation packets set the following registers. Their reset values hold until
the first packet of their kind.

=====================  =====  ======  ==========================================
Register               Bits   Reset   Use
=====================  =====  ======  ==========================================
Next ping number       16     0       adopted at the next ping start
Next micronavigation   1      0       adopted at the next ping start
Next previous length   16     0       adopted at the next ping start
``M`` motion offset    18     0       start delay offset, sampled per range sample
``M1`` motion slope    16     0       first difference offset, per range sample
``K`` carrier ratio    16     4096    phase of each stave
``R0`` focus offset    16     64      focus scale
Time-out               16     16384   correction wait, core cycles
Reserved field         8      0       read by nothing in this revision
=====================  =====  ======  ==========================================

``M`` and ``M1`` are sampled when beam 0 of a range sample is dispatched, so
all beams of a range sample use one pair. ``K`` is taken once for each beam
and ``R0`` once for each range sample. A control packet whose ``nav_last`` is
accepted before the first sample word of range sample ``n`` is accepted
applies to all of ``n``. One whose ``nav_last`` is accepted after the beam
word of beam ``b`` of range sample ``n`` was first offered does not apply to
beam ``b`` (``K``), nor, for ``b = 0``, to range sample ``n`` (``R0``).
Between the two, either value may be used. The time-out applies as section
2.5 gives. A ping header is adopted at the next ping start, so the host sends
it after the first word of the previous ping has been accepted, and its
``nav_last`` must be accepted before the first word of its own ping is
offered.

Coefficient words are written through the coefficient memory's single port,
which the beam fetches also use. A fetch always wins. A write waits for a
cycle with no fetch, with ``nav_ready`` low. A beam uses the coefficients that
its fetch reads, and each beam is fetched shortly before it starts, so
coefficients written while beams run take effect from an unspecified beam
onwards; the host changes them between pings.

4. Clocks, Crossings and Resets
===============================

4.1 Clocks
----------

The following table gives the clocks in each mode.

==============  ==========  ===================  ================  ===============
Clock           Port        ``func``             ``shift``         Domain
==============  ==========  ===================  ================  ===============
``clk_core``    clk_core    8.333 ns (120 MHz)   40 ns (25 MHz)    all but ingress
``clk_sample``  clk_sample  25.0 ns (40 MHz)     40 ns (25 MHz)    ingress, stave port A
==============  ==========  ===================  ================  ===============

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The two
clocks are asynchronous.

4.2 Crossings
-------------

Data crosses between the domains only through the stave memories and the
following synchronized signals, each behind a two-stage synchronizer in the
receiving domain:

* write pointer (range samples written, 9-bit Gray code) to the core;
* completed pointer (range samples whose beams have all been dispatched and
  completed, 9-bit Gray code) to the ingress;
* ping request toggle to the core, and ping answer toggle to the ingress;
* discarded sample word count (16-bit Gray code) to the core, for status;
* the sample reset, as a reset request to the core.

Each reset port also reaches the other domain through a reset synchronizer
(section 4.4).

Both pointers run on across pings; only a ping boundary passes by handshake.
A Gray pointer changes one bit per step, except when a flush clears it. Each
domain therefore ignores the other's pointer for 8 of its own cycles after
any flush of either domain, by which time the cleared value has settled.

4.3 Ping start
--------------

On a word with ``sample_first`` the ingress stops accepting until the core
has completed every written range sample (completed pointer equal to write
pointer). It then inverts its ping request toggle. The core, seeing the
toggle, ends the current ping, sets the ping's base to its completed pointer,
adopts the next-ping registers, restarts block counting at 0, clears the
correlator and the pending correction, and inverts its answer toggle. Once the
ingress sees the answer, it accepts the first word of the new ping. A word
with ``sample_first`` that arrives in the middle of a range sample ends that
range sample unwritten, and its words are counted as discarded. They are
counted from the first ``clk_sample`` edge at which that word is offered with
the ingress's two-word input buffer empty, one in every ``clk_sample`` cycle.
A status packet whose word 0 is first offered at least 24 ``clk_sample``
cycles and 5 ``clk_core`` cycles (642 ns) after that edge shows all of them.

4.4 Resets
----------

Each reset port (``rst_core_n``, ``rst_sample_n``, active low) is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The core reset also passes a reset synchronizer on ``clk_sample``, so
the ingress sees it from the fall of ``rst_core_n`` until the second
``clk_sample`` edge after it rises. The sample reset reaches the core as a
reset request through a two-stage synchronizer on ``clk_core``. Every core
unit registers the request, so all of them flush in the same cycle. The
sample reset also passes a reset synchronizer on ``clk_core``, which holds
ping starts from the first ``clk_core`` edge after ``rst_sample_n`` falls and
clears the core's copy of the discarded sample word count. The following
table gives what each reset does.

==================  ==================================  ===============================================
Event               Own domain                          Other domain
==================  ==================================  ===============================================
``rst_core_n`` low  core registers to reset values,     ingress holds ``sample_ready`` low, clears its
                    except the discarded sample word    pointers and toggles and holds them cleared
                    count                               until the second ``clk_sample`` edge after
                                                        ``rst_core_n`` rises
``rst_sample_n``    ingress registers to reset values,  core holds ping starts and clears its copy of
low                 discarded sample word count         the count at once. When the request has passed
                    cleared                             its synchronizer, the core abandons the ping
                                                        (below), clears its pointer copies and toggles
                                                        and holds them cleared until the request ends
==================  ==================================  ===============================================

The discarded sample word count is cleared only by a sample reset. A core
reset leaves it, and a status packet shows it from the first cycle after the
core reset.

While the core abandons a ping it clears the sequencer, the lanes and the
beams queued behind the word on offer at the beam port. A word already on
offer (``beam_valid`` high) stays until it is accepted, and a status packet
that has started is completed. A cut-short mark then follows for the lowest
range sample not completely sent, and status counts the aborted ping. A ping
stays current until the next ping starts, so a sample reset after its last
range sample has been sent abandons it too, and the mark then gives its
length. The next ping after an abandoned one, like the first ping after a
core reset, has no reference.

No port accepts a transfer while the logic behind it, or the domain it writes
into, is in reset. ``sample_ready`` is low from the fall of either reset port
until the second ``clk_sample`` edge after it rises. ``nav_ready``,
``ref_ready`` and ``beam_valid`` are low while the core is in reset. After
either reset the ingress accepts and discards sample words until
``sample_first``, and counts them, so a stream held in mid-ping cannot
deadlock. After a core reset the navigation port discards words until
``nav_first``, and the reference port discards words until ``ref_first``. No
reset clears an SRAM: coefficients written before a core reset stay in force
after it.

4.5 Modes and test
------------------

The modes are ``func`` and ``shift``. Full scan has eight chains: chains 0 to
6 hold core registers and chain 7 the ingress registers, so no chain changes
clock. With ``test_mode`` high the reset synchronizers whose output resets
registers pass their reset port straight through, and every SRAM is
disabled. The core reset's request in the sample domain is used only as data
and keeps its synchronizer in test mode. Clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_enable``; they gate the
lanes, the delay generators, the correlator and the output FIFO when idle.

5. Reference Model and Verification
===================================

The reference model (``model/``) is bit-exact for beams, status packets and
corrections, and gives the dispatch schedule of section 2.2 cycle by cycle
for the range-sample interval. It writes the stimulus and expected outputs of
every test case into ``tests/cases/``. The testbench compares every beam word,
cut-short mark and status packet with them, and the workload run prints
``FIGURE range_sample_cycles N`` (the largest interval between the transfers
of the last beam words of consecutive range samples, in steady state) and
``FIGURE lanes L``.

6. Floorplan and Clocking
=========================

6.1 Outline
-----------

The macros occupy 2.20 mm2: twelve stave memories of 685.49 by 219.77 um, two
reference memories of 784.48 by 191.34 um and one coefficient memory of 784.48
by 118.78 um. With about 0.85 mm2 of standard cells after scan, tree and
repair, 52% utilization needs a core of 5.87 mm2, which at 1.5:1 is about
2,970 by 1,980 um. The outline is fixed at RTL freeze from the measured cell
area.

6.2 Placement
-------------

The floorplan follows the data flow from west to east and from north to
south, as the following table gives.

==============  ==========================================  ====================================================
Region          Place                                       Content
==============  ==========================================  ====================================================
Ingress strip   west, 100 um wide, beside the sample pins   sample ingress, pointer logic
Stave array     3 columns by 4 rows east of the strip       12 stave memories; rows 1 and 3 FS, rows 2 and 4 N,
                                                            each pair facing a 140 um channel; 60 um between
                                                            columns and between the pairs
East region     full height east of the array, about        read network hub, beam lanes, beam egress by the
                600 um wide                                 east pins, delay generators under the coefficient
                                                            memory
North band      between the array and the reference         correlator, sequencer, configuration
                memories
North row       flush with the north edge                   reference memories at the northwest, coefficient
                                                            memory at the northeast
==============  ==========================================  ====================================================

Macros use orientations N and FS with their pin edge facing their logic, and a
40 um halo where logic borders them. Every SRAM input has a delay cell of
about 0.7 ns at the slow corner in its channel, because the macros' input hold
time (0.85 to 1.02 ns at slow) exceeds a flip-flop's clock-to-output
(0.37 ns).

6.3 Clock tree
--------------

Both clocks enter within 100 um of the southwest corner. The core tree is
rooted at its pin, with top levels on Metal4 and Metal5 at double width and
spacing through the channels and column gaps, ``sg13g2_buf_16`` repeaters
about every millimetre, and a leaf fanout of at most 8. Insertion delay must
stay within 3.0 ns and skew within 0.6 ns over every core register and SRAM
clock pin; SRAM clock pins lead their flops by at most 0.1 ns.

6.4 Power
---------

Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with
Metal5 stripes crossing the SRAMs' Metal4 supply pins, and the block's supply
pins on TopMetal1. TopMetal2 belongs to the chip. Static drop is held to 3% of
the supply on each net.
