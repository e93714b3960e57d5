.. ===========================================================================
.. microarchitecture.rst : core pipeline timing of sas_beamformer
.. ===========================================================================

=========================================
Beamformer Core Microarchitecture
=========================================

1. Design
=========

The core of ``sas_beamformer`` is one sequencer, ``LANES`` pairs of a delay
generator and a beam lane, a read network in front of the twelve stave
memories, a configuration unit and the beam egress. Everything runs on
``clk_core`` except the sample ingress. The sequencer owns the global stave
counter (``stave_counter``, 0 to 11), decides in which counter cycle each
beam starts, fetches the beam's two coefficient words and forms its second
difference. The delay generator of the lane runs the recursion and presents
one tap a cycle to the read network. The lane rotates the returned stave
words by the carrier phase and accumulates them, and the egress queues the
finished beams for the beam port.

All cycle numbers below count from the cycle ``D`` in which the sequencer
dispatches a beam to lane ``k``. In that cycle the counter equals ``k``.
Every beam takes the same path, so the latencies change no interval between
range samples.

2. Beam Dispatch
================

The dispatch decision is taken in every cycle in which the counter is below
``LANES``. The next beam in sequence goes when its range sample has been
written (the synchronized write pointer differs from the sample's absolute
pointer), the ping is active and the pointers have settled, fewer than 16
beams are outstanding, and no correction is awaited for it. Each of these
conditions is a register, loaded one cycle ahead from the state that the
current cycle leaves behind, so the decision is only a few gates deep. The
pending correction alone is compared with the block just finished in the
dispatch cycle itself, because it comes from the correlator's registers.

The correction wait counts every cycle from the first one in which only the
correction holds the beam back, and ends at the time-out register's value.
The count is compared with that value one cycle ahead. The time-out is not
set in a cycle in which the correction is ready, so a correction that is
ready before the expiry is used even when beam 0 reaches its lane slot after
it. Blocks without reference and late references are added to their status
counters one cycle after the dispatch that finds them.

The dispatch registers carry the beam to the lanes one cycle later. The
following table gives the sequencer's part of a beam start.

==========  ==================================================================
Cycle       Event
==========  ==================================================================
D           Dispatch decision. Beam 0 of a range sample also samples ``M``,
            ``M1`` and ``F(n)``; beam 0 of a block samples ``E``.
D+1         Dispatch registers valid: beam, range sample, pointer, bound ``H``,
            ``M + E`` and ``M1``.
D+k+1       Focus word (address 2b+1) presented to the coefficient memory.
D+k+2       Steering word (address 2b) presented.
D+k+3       Focus word at the capture register.
D+k+4       Steering word at the capture register; multiplier operands
            registered.
D+k+5       Products of ``C`` with the low and the high byte of ``F(n)``.
D+k+6       Second difference ``A = (C * F(n)) >>> 16`` registered.
==========  ==================================================================

The delay generator of lane 3 holds ``A`` from ``D+10``, the cycle that
loads its recursion, so four lanes leave no spare cycle here.

The fetch slots are counter values ``2k + 1`` and ``2k + 2``. Counter 0 and
every value from ``2 * LANES + 1`` upwards never fetch, so a coefficient
write waits at most ``2 * LANES`` cycles for a free slot. The write is
presented in the cycle after its grant, and the configuration unit holds the
word still until then, because ``nav_ready`` stays low while a word waits.

The focus scale ``F(n)`` is divided out one quotient bit a cycle (16 cycles)
for the range sample whose beam 0 is next. A new division starts one cycle
after that sample or ``R0`` has changed, and it ends long before beam 0 of
the sample is dispatched.

3. Delay Generator
==================

Each delay generator keeps the start values of the beam it was given apart
from the recursion of the beam it is running, so consecutive beams on one
lane overlap. The following table gives its stages for a beam dispatched in
cycle ``D`` on lane ``k``.

=============  ===============================================================
Cycle          Register contents
=============  ===============================================================
D+2            Start context: tag, pointer, ``H``, ``M + E``, ``M1``.
D+k+5          ``D0 + M + E`` and ``e0 = S + M1``.
D+k+6          Start delay ``d0 = clamp(D0 + M + E, 0, 256 H)``.
D+k+7          ``A``.
D+10           Load flag, decoded from the counter in the cycle before.
D+11           Recursion loaded: ``d(0)``, ``e(0)``, ``A``, ``256 H``.
D+11+j         ``d(j)`` in the loop register, j = 0 to 11.
D+12+j         Tap address ``{r, (p - (d(j) >> 8)) mod 256}``, copy of ``d(j)``.
D+13+j         Products of ``d(j)`` with the low and the high byte of ``K``.
D+14+j         Phase ``theta(j)``.
=============  ===============================================================

The loop register closes through one adder and a select. The lower bound is
the sign of ``d + e``. The upper bound is the sign of ``d + e + ~256H``,
which is formed in carry-save form from the same register outputs, so both
comparisons run in parallel with the sum. ``K`` is taken in the cycle of the
first phase of each beam, and the beam tag is held from the last tap until
the lane has finished the beam.

4. Read Network
===============

In counter cycle ``t`` lane ``k`` presents its tap for column
``(t - k) mod 12`` and the correlator presents its request for column
``(t + 6) mod 12``. The network routes each request by the counter, so no
port is ever shared, and an RTL assertion checks this in every cycle. The
network registers one 12-bit decode of the counter, one cycle ahead, and
each channel's owners are bits of it, so a request passes only an AND-OR
gate on its way to the channel register. The decode clears on reset, which
leaves no owner in the first cycle, when no requester can read. The
following table gives the path of a request presented in cycle ``t``.

=======  ====================================================================
Cycle    Stage
=======  ====================================================================
t        Request at the requester's output register.
t+1      Channel register at the stave memory, then a hold delay cell.
t+2      SRAM address latched at the start of the cycle; ``DOUT`` valid.
t+3      Capture register of the stave memory wrapper.
t+4      Return register of the requester (``READ_LATENCY`` = 4).
=======  ====================================================================

The return selects are bits of the same decode, so every return mux sees
registers only. Separate owner and select registers for each channel would
hold 72 copies of 12 values, which synthesis merges and the RTL comparison
cannot pair.

5. Beam Lane
============

The lane receives the phase of stave ``j`` two cycles after its tap and the
stave word ``READ_LATENCY`` cycles after it. With ``a = D + 12 + j`` the
following table gives the stages.

=======  ====================================================================
Cycle    Register contents
=======  ====================================================================
a+2      ``theta(j)`` from the delay generator.
a+3      ``T(i)``, ``T(64 - i)`` from two quarter-wave tables, signs.
a+4      ``sin``, ``cos`` (12-bit signed); stave word from the network.
a+5      Eight half products: ``x_i`` and ``x_q`` times the high part
         (bits 11:6, signed) and the low part (bits 5:0) of ``sin`` and
         ``cos``.
a+6      ``y_i``, ``y_q`` (sums of four half products, shifted by 11,
         17 bits).
a+7      24-bit accumulators, loaded at stave 0.
=======  ====================================================================

The beam result is valid for one cycle at ``D + 30``.

6. Beam Egress
==============

The egress writes each result into a 16-entry FIFO at ``D + 31``. The output
register takes the FIFO head at ``D + 32`` at the earliest, so with
``beam_ready`` high a beam is transferred 33 cycles after its dispatch.
``beam_valid`` and ``beam_data`` come straight from the output register. The
word to load next is chosen from registers alone, and ``beam_ready`` drives
only the load enable and the FIFO read. The sequencer counts a beam as
outstanding from dispatch until one cycle after its transfer. At 4 lanes at
most 12 beams are outstanding in steady state, so the limit of 16 acts only
under backpressure.

The output register is loaded in the following order of priority:

* the next word of a status packet in progress;
* a cut-short mark, once the output register is empty;
* word 0 of a requested status packet, when the next beam word is beam 0 of
  a range sample;
* the FIFO head.

A request's pending flag is set in the second cycle after its ``nav_last``
is accepted: the configuration registers the request, and the egress sets its
flag from that register.
Since the word to load is chosen one cycle before it is offered, word 0 is
first offered 3 cycles after ``nav_last`` at the earliest, and a beam-0 word
chosen before the flag is set leaves first.

The status fields are taken in the cycle in which word 0 is loaded, and words
1 to 3 are sent from a copy taken in the same cycle. The copy is loaded in
every cycle in which word 0 is on offer, so its last load is in the cycle that
sends word 0. A sample reset request empties the FIFO behind the output
register. The mark carries the current ping number and the count of range
samples of that ping whose 128 words have all been transferred. That count
is kept one cycle behind, from registered transfer events, and is brought up
to date where the mark reads it, so ``beam_ready`` reaches no carry chain.

7. Configuration
================

Navigation words are parsed in the cycle of their transfer. A fixed-length
packet changes its registers only at its ``nav_last`` word with the right
index. The kind of the packet in progress is held one-hot from its first
word, so those registers are enabled from registers and the port's control
bits, never from a decode of ``nav_data``. A coefficient word requests the write slot when its second half
arrives, and the address advances at the grant. Malformed packets are
counted one cycle after they are found. A word without ``nav_first`` outside
a packet is dropped and not counted.

The discarded sample word count arrives as a Gray code through a two-stage
synchronizer and is converted and registered in every cycle. The
synchronizer and the register are cleared by the sample reset through its
reset synchronizer on ``clk_core``, and a core reset leaves both.

8. Correlator
=============

The correlator's read slot column ``(t + 6) mod 12`` is decoded from the
counter one cycle ahead. Its bit 0 is counter bit 0, because the column has
the parity of ``t``, and only bits 3 to 1 are registered. The current words
of a column are selected one stage before the reference word arrives, and
the bank select of the reference read data is held in four copies, one for
each 16-bit quarter. Neither changes a cycle of the correlation.

A window header is judged from registered comparisons with the expected
block, the ping number and the number of blocks with reference. A header is
therefore judged at the earliest in the cycle after it reaches the head of
the input buffer, and only while the correlator's block has not moved since
the comparison. A bank that holds a block below the correlator's is freed one
cycle after the correlator has passed it, and a dropped window is counted one
cycle after it is dropped.

9. Crossings and Ping Start
===========================

The sequencer synchronizes the write pointer and the ping request toggle, and
drives the completed pointer as a registered Gray code. After a core reset
and after a sample reset request ends, both are ignored for 8 cycles. A ping
starts when the synchronized request differs from the answer toggle. The
ping's base is the completed pointer, the next-ping registers are adopted,
and ``E``, the block count and the correlator are cleared.

A ping start is also held by a register of the sample reset, taken from its
reset synchronizer on ``clk_core`` and set on the first ``clk_core`` edge
after ``rst_sample_n`` falls. The sample reset clears the ingress's toggle at
once, and the cleared toggle can pass its synchronizer before the reset
request does, so a ping could otherwise start on it. The hold is set at
least one edge before the toggle can pass its two stages.

The ingress takes the core reset from a reset synchronizer on ``clk_sample``.
``sample_ready`` is gated with its output, so it falls with ``rst_core_n``,
and the ingress flushes on it until the second ``clk_sample`` edge after the
pin rises.

A range sample is complete when its beam 127 enters the FIFO, which is after
the last tap of every beam of the sample has returned. The completed pointer
advances one cycle later.

The synchronized sample reset request is registered again in every unit that
it clears: the sequencer, each delay generator and lane, the correlator and
the egress. All copies load the same settled synchronizer output, so every
unit flushes in the same cycle, one cycle after that output, and no flush net
spans the block. The copies carry a keep attribute, because synthesis would
otherwise merge them into one register.

10. Clock Gates
===============

Each gate is a ``clock_gate`` wrapper with ``scan_enable`` on its test pin.
A gated register only holds while its enable is low, and every enable covers
each cycle in which the registers behind it load a value that is used. The
following table lists the gates.

===================  ======  ===============================================
Unit                 Count   Enable
===================  ======  ===============================================
Delay generator      LANES   dispatch, pending start, recursion running,
                             tap or phase valid, flush
Beam lane            LANES   phase valid, any stage valid, result valid,
                             flush
FIFO entry           16      write into that entry
===================  ======  ===============================================

11. Implementation Values
=========================

The following table gives the values that the RTL fixes where the
specification leaves the timing open.

=========================================  ====================================
Item                                       Value
=========================================  ====================================
Phase shift                                ``theta = ((d * K) >> 12) mod 256``
``K`` of a beam                            value at the beam's first phase
``R0`` of a range sample                   value when its ``F(n)`` is divided
``M``, ``M1`` of a range sample            value at the dispatch of beam 0
Dispatch to recursion load                 11 cycles
Dispatch to beam transfer                  33 cycles, no backpressure
Credit release after a transfer            1 cycle
Sample completion after dispatch           32 cycles (beam 127)
Flush after the synchronized request       1 cycle
Time-out comparison                        register value, one cycle ahead
Time-out with the correction ready         not set
Header judging after it reaches the head   1 cycle at the earliest
=========================================  ====================================

The phase shift follows the units of the specification (``d`` with 8 and
``K`` with 12 fractional bits, ``theta`` in 1/256 of a cycle). It is the
package constant ``PHASE_SHIFT``.
