.. ===========================================================================
.. testbench.rst : top-level testbench of sas_beamformer
.. ===========================================================================

=================================
Beamformer Top-Level Testbench
=================================

1. Design
=========

``sas_beamformer_tb`` holds one instance of ``sas_beamformer`` (``dut``) and
drives it only through its ports. It was written from the block
specification, the Beamformer Interface Specification and the Beamformer
Verification Plan, without reference to the RTL. A run reads one test case
from ``tests/cases/NAME/`` with ``$readmemh``, drives the sample, navigation
and reference streams from it, takes every word from the beam port and
compares it with the words that the reference model expects. The last line of
a passing run is ``BENCH PASS``. The first fault ends the run with a
``BENCH FAIL`` line that names the word index and the expected and received
words.

The bench uses no DPI, writes no files and overrides no parameter. The scan
inputs are held at zero, and so is ``test_mode`` except after the reset of
``lag_minus7`` (section 5.1).

1.1 Clocks and reset
--------------------

The following table gives the clocks and the reset at the start of a run.

================  ==========================================================
Signal            Waveform
================  ==========================================================
``clk_core``      8.333 ns, or the period given by ``+period_ns``
``clk_sample``    25.0 ns, first rising edge at 5.3 ns
``rst_core_n``    low from 1 ns for 30 core cycles
``rst_sample_n``  low from 1 ns for 12 sample cycles
================  ==========================================================

The two clocks are not harmonic (three core periods are 1 ps shorter than one
sample period), so the sample edge drifts through the core cycle and passes
every core edge several times in a long run. Both releases fall between
clock edges. No output is judged before three edges of its clock have passed
with the reset asserted, because a gate-level run starts from random state.
The streams start eight core cycles after both resets have ended.

2. Stimulus
===========

2.1 Wait fields
---------------

Every stimulus word is offered only once its wait field is met. A sample word
waits until the stated number of navigation words have been accepted. A
navigation or reference word waits until the stated number of sample words
with ``sample_first`` have been accepted. A navigation word also waits until
the stated numbers of ``expect.hex`` and ``status.hex`` words have been
received, so that a packet in mid-ping follows a given beam word or status
packet. A reference word also waits until the stated number of
``expect.hex`` words has been received, so that a window can arrive while the
lanes run. The counts run from the start of the run. Once offered, a word and
its valid stay on the port until the transfer. Inputs change on the falling
edge of their clock, so that a clock tree or a clock gate in the design never
races the bench.

While a valid is low, the other inputs of its port carry values from a
separate xorshift generator, ``sample_first``, ``nav_first``, ``nav_last`` and
``ref_first`` included. The interface specification gives these inputs a
meaning only in a transfer, so a block that reads a flag without its valid
fails a run.

2.2 Pacing
----------

The pacing is chosen by the run. In steady pacing every stream offers a word
whenever its wait field allows, and ``beam_ready`` stays high.

In random pacing every stream leaves its valid low for a cycle with a
probability of 3/8, and ``beam_ready`` is high with a probability of 3/4. In
addition ``beam_ready`` is held low for 6,000 core cycles once 256 words have
been received, and for 2,500 cycles once two thirds of the expected words have
been received. The generator is a 32-bit xorshift seeded from ``+seed``
(default 1), so a run repeats exactly on any simulator.

In phase pacing the last word of each range sample is held back until every
earlier range sample has left the beam port, so the core waits for the write
pointer when it arrives. The bench then stretches one low phase of
``clk_sample`` by whole core periods, chosen so that the transfer falls on
core cycle ``r mod 12`` for range sample ``r``. The bench cannot see the
global stave counter. A counter that advances in every cycle differs from the
bench's own cycle count by a constant, so covering the twelve residues of one
covers those of the other.

Ping starts are placed in the same way. A word with ``sample_first`` is held
back until every range sample written before it has sent its beam 127, and
for 12 core cycles more, so that the completed pointer has reached the
ingress. The handshake then begins as soon as the word is offered. The
stretch before the offer is 12 to 23 core periods, chosen so that the word of
ping start ``i`` (counted from the start of the run) is first seen on core
cycle ``i mod 12``. Without this the core completes the previous ping on the
same stave counter phase every time, because the sample period is almost
exactly three core periods, and every ping starts on that phase.

3. Runs
=======

Each run is selected by ``+test=NAME`` and reads the case of the same name.
The following table gives the runs, with their length at ``LANES`` = 2.

===================  ========  ======  ==================================================  ===========
Run                  Pacing    Reset   Purpose                                             Core cycles
===================  ========  ======  ==================================================  ===========
``workload``         steady    none    sustained traffic, range-sample interval, activity  363,290
``stall_random``     random    none    long backpressure, random valid and ready           64,087
``reset_core``       steady    core    core reset in mid-ping, then a new ping             89,062
``reset_sample``     steady    sample  sample reset on a held beam word after an odd       88,663
                                       number of ping starts, cut-short mark
``short_pings``      steady    none    pings without a reference, ping of 64n+6            154,495
``ref_timeout``      steady    none    a window that never arrives, time-out to zero, a    949,278
                                       correction ready in the cycle in which the
                                       time-out expires and in each of the 12 before
``nav_errors``       steady    core    malformed packets, core reset in a packet and on    43,664
                                       an offered first word, discarded sample word
                                       count across the reset
``lag_minus7``       steady    both    correlator finds lag -7 in every block, then        399,599
                                       pings in test mode
``phases``           phase     none    write pointer and ping start at every stave         58,010
                                       counter phase
``early_reference``  steady    none    window of the next ping held until it is due        100,733
===================  ========  ======  ==================================================  ===========

The longest run, ``ref_timeout``, takes about 4 s under Verilator, against
the 40 s limit of a run.

The run ``reset_sample`` is made twice, the second time with ``+release=1``.
That option keeps ``beam_ready`` low for the given number of further core
cycles after a sample reset has ended (default 0). The held word and the
cut-short mark behind it then leave one cycle later, so a mark that depended
on the parity of the cycle in which it is formed fails one of the two runs.

4. Checks
=========

4.1 Beam port
-------------

Words of type 00 (beam) and 10 (cut-short mark) are compared in order with
``expect.hex``, all 64 bits. Words of type 01 are compared in order with
``status.hex`` on the bits set in ``status_mask.hex``, and their word index
(bits 61:60) must count 0 to 3. A word of type 11 fails the run.

The cut-short mark after a sample reset is line 7 of ``expect.hex`` and is
compared like a beam word. The model places the reset where the bench asserts
it (section 5). The bench also forms the two fields from its own traffic and
compares them with the mark. The ping number is the one carried by the last
complete ping header (a two-word packet of type 0x01 ending on ``nav_last``)
accepted before the first word of the ping in progress at the reset, or zero
after a core reset with no header since. The range-sample number is the count
of that ping's range samples whose beam 127 was received before the mark. A
sample reset run without a mark fails.

4.2 Port protocol
-----------------

The following table gives the checks made on the ports in every run.

=========================================  ==================================================
Check                                      Rule
=========================================  ==================================================
Held beam word                             While ``beam_valid`` is high and ``beam_ready``
                                           low, both ``beam_valid`` and ``beam_data`` keep
                                           their value at the next edge, also across a sample
                                           reset
Known outputs                              ``beam_valid``, ``nav_ready``, ``ref_ready`` and
                                           ``sample_ready`` are never unknown, nor is
                                           ``beam_data`` while ``beam_valid`` is high
Core reset                                 ``nav_ready``, ``ref_ready`` and ``beam_valid`` are
                                           low at every core edge while ``rst_core_n`` is low
Sample reset                               ``sample_ready`` is low at every sample edge while
                                           ``rst_sample_n`` is low
Core reset seen from the sample port       ``sample_ready`` is low at every sample edge while
                                           ``rst_core_n`` is low
Ping start                                 a word with ``sample_first`` is taken only when
                                           every range sample written before it, except the
                                           last, has sent its beam 127 (checked up to a
                                           mid-run reset)
=========================================  ==================================================

The ping start check follows from the handshake of the block specification,
section 4.3. Once the core has completed every written range sample, at most
16 beams are still on their way to the beam port, so only the last range
sample can lack its beam 127.

4.3 End of run
--------------

A run passes when every stimulus word has been accepted, every expected word
and status word has been received, and no further word arrives in the next
400 core cycles. It fails when no port transfers a word for 80,000 core cycles,
or when the run exceeds 400,000 core cycles plus 2,500 for each range sample
and each 128 expected words.

5. Resets in Mid-Run
====================

The runs ``reset_core`` and ``nav_errors`` reset the core,
``reset_sample`` resets the sample domain, and ``lag_minus7`` resets both
(section 5.1). Lines 7 to 10 of ``case.hex`` split
each stream into the part before the reset and the part after it. The reset
is due once all of these hold:

* every navigation word before line 9 has been accepted;
* the status packets requested by those words have been received;
* half of the words before line 7 have been received and the last beam word
  was beam 30, or all of them have been received.

A core reset is asserted 1.37 ns after the core edge at which they first
hold, except in ``nav_errors``. There the bench then offers the first word
after line 8, which starts a ping, and asserts the reset 1 ns after the first
sample edge at which ``sample_ready`` is high for it. A port that learns of
the reset late takes the word at the next edge, and the ping that it starts
is lost. For a sample reset the bench first pulls ``beam_ready`` low and waits
for a core edge at which ``beam_valid`` is high, so that the reset falls on a
held beam word and the held-word check of section 4.2 runs across it. The
reset is asserted 1.37 ns after that edge. If no word is held within 200 core
cycles, the reset is asserted anyway and the run fails at its end.
``rst_core_n`` is held low for 30 core cycles, or ``rst_sample_n`` for 12
sample cycles. The following table gives how each stream goes on.

==============  ==================================================  ==================================================
Stream          Core reset                                          Sample reset
==============  ==================================================  ==================================================
Sample          word on offer is held, the rest of the part before  word on offer is held, the rest of the part before
                line 8 follows with one idle cycle after each       line 8 follows with one idle cycle after each
                word, and the part after it once the reset has      word, then the part after it
                ended
Navigation      part after line 9 is offered from the assertion     part after line 9 is offered once the reset has
                                                                    ended
Reference       word on offer is withdrawn, and the part after      word on offer is kept until accepted, the rest of
                line 10 is offered from the assertion               the part before line 10 is dropped, and the part
                                                                    after it is offered once the reset has ended
Beam            ``beam_ready`` stays high                           ``beam_ready`` is low from the moment the reset is
                                                                    due until the reset has ended, and for
                                                                    ``+release`` core cycles more
==============  ==================================================  ==================================================

Every port of the domain in reset therefore holds a valid word when its reset
ends. In ``nav_errors`` the sample word held across the core reset is the
first word after line 8.

The words before line 8 are the rest of the cut ping, which the ingress must
discard until the next ``sample_first``. The idle cycle after each of them
puts a random ``sample_first`` on the port with ``sample_valid`` low (section
2.1), and the block must go on discarding. A block that took the flag as a
ping start would write the rest of the cut ping and then wait for its
completion, which never comes.

Words received before a core reset, or before the cut-short mark that
follows a sample reset, must equal the first words of ``expect.hex`` in order,
but may stop short of line 7. The words after the reset are compared from
line 7 exactly, and after a sample reset line 7 is the mark (section 4.1).

5.1 Test mode
-------------

The run ``lag_minus7`` resets both domains together and raises ``test_mode``
while both resets are asserted, because the interface specification makes it
a static input. The reset is due under the conditions above, except that the
last beam word must be beam 30 of the range sample that begins 256 words
before line 7. That is range sample 2 of the last ping before the reset, so
the lanes are reading the stave memories when it falls. Both resets fall
1.37 ns after that core edge, ``test_mode`` rises 1 ns after the next core
edge, and the resets are released as at the start of the run. The streams go
on as after a core reset, except that the navigation and reference parts
after lines 9 and 10 wait until both resets have ended. ``test_mode`` stays
high to the end of the run.

With ``test_mode`` high every SRAM is disabled (block specification, section
4.5), and each memory keeps the last word that it read on its output, as
the SRAM models of the PDK do. The case is built so that this word is known
(Beamformer Test Cases, section 4), and the model forms the beams and
corrections of the pings after the reset from it.

6. Figures
==========

The ``workload`` run prints two figures for sign-off. The following table
gives them.

===============================  ============================================================
Line                             Value
===============================  ============================================================
``FIGURE range_sample_cycles``   largest number of core cycles between the transfers of beam
                                 127 of consecutive range samples of one ping, counted from
                                 the interval between range samples 3 and 4 of each ping
``FIGURE lanes``                 ``LANES`` from line 6 of ``case.hex``
===============================  ============================================================

The run fails when the interval differs from line 5 of ``case.hex`` and that
line is not zero. The ``phases`` run prints how many of the 12 core cycle
residues the last sample words met, and fails when fewer than 12 were met in a
case of at least 12 range samples. It prints the same for the first words of
the pings, taken at their transfer, and fails when fewer than 12 were met in a
case of at least 12 ping starts.

7. Limits
=========

Conflicts inside the block, such as two requesters on one stave memory read
port, cannot be seen at the ports. They are covered by the assertion in the
read network and by the bit-exact comparison. The bench checks the order of
status words among themselves but not the position of a status packet among
beam words, which the interface specification, section 5.2, bounds.

The ports show neither the cycle in which a correction becomes ready nor the
one in which the time-out expires. The loads of ``ref_timeout`` rest on the
correlator's latency and the lane slots of this RTL, which the case states
(Beamformer Test Cases, section 3). The time-out tie (111) and the load after
it (119) hold the ready cycle between 111 and 118, and the first load of the
wait sweep (112) uses the correction, so together they hold it at exactly
111. A change of the latency or of the slots that moves it fails the run.
A sequencer that loads zero at the lane slot once the time-out has expired,
however early the correction became ready, was run from a scratch copy and
fails at that first load of the sweep:

.. code-block:: text

   BENCH FAIL word 58124: expected 200cffe9ce000466 received 200c000e36ffed62 (test ref_timeout, core cycle 351428)

This is beam 12 of range sample 64 of ping 0x0F75, the first beam word that
``E`` of +768 changes.

Some faults change nothing that the ports show, so no run can catch them.
The following table gives the ones that the mutant checks of sign-off leave
in the RTL that both revisions share, with the reason.

=====================================  =====================================================
Fault                                  Why the ports do not show it
=====================================  =====================================================
First stage of the core's copy of      The stage keeps the high ``rst_sample_n`` through a
the sample reset not reset             core reset, so the core's flush ends one cycle early
                                       and the core takes the ingress pointers and ping
                                       toggle one cycle early. The ingress has cleared
                                       them by then, and the cleared values have passed
                                       the synchronizers.
Second stage of the core's copy of     A sample reset holds the first stage cleared for at
the discarded sample word count not    least two ``clk_core`` edges, so the second stage
reset                                  loads zero inside the reset, while the count
                                       register is still held in its own reset.
Reference bank 0 always enabled        Bank 0 reads in idle cycles too. Its data enters
                                       the lag sums only under the tag of a read that the
                                       correlator issued three cycles earlier. In test
                                       mode the wrapper disables the bank anyway.
Correction taken at a block without    The fault acts at the first dispatch of block
reference or after a time-out          ``k + 1``. A correction pending then belongs to
                                       block ``k`` or an earlier one, because block
                                       ``k + 1`` is not yet written. Clearing it early
                                       changes nothing, because its block number never
                                       matches a later block boundary of the ping.
Pointer valid for one more cycle at    In that cycle the flush has cleared the ping, the
the start of a flush                   correlator's run and the ping answer, so nothing
                                       starts.
Clock gate of delay generator 1        The gate opens in nearly every cycle outside a
open outside a flush, not in it        flush, which costs power only, because the data
                                       registers that load then are read only under a
                                       valid flag. Each flag holds the gate open itself,
                                       so the flush still clears every flag that is set.
Correlator datapath clock gate         The products and sums load in every cycle, but each
always enabled                         result is taken only under a valid tag, and the tags
                                       run on the ungated clock. The gate is open whenever
                                       a tag is valid. Sign-off sets this fault aside when
                                       its analysis of idle RAM pins finishes in time.
End of the correlator's reads          The last of the 12 reads of a range sample falls in
stuck at 0 (``requests_done``,         column slot 5. The fetch ends 4 cycles later, when
drawn in the clamp revision)           its word is captured, and the slot of column 0 comes
                                       round only 7 cycles after the read, so no further
                                       read is issued.
A BIST input of the coefficient        A tie cell holds every BIST input of the wrapper low,
memory stuck at 0                      so the fault gives the pin the value it has. No port
                                       reaches the BIST inputs.
Bit 4 of the block two ahead of the    That comparison is used only while the two banks hold
correlator stuck at 0 in the header    the correlator's block and the next one. No bank is
comparison                             free then, so the header is held whatever the
                                       comparison gives.
=====================================  =====================================================

Each reason was checked in a scratch copy of the RTL, outside the
repository, with the fault applied by hand, except that of the BIST input,
which keeps its tied value. Every run passes with the fault. Where it acts
only in rare cycles, the copy also printed the state in those cycles. The
early pointer valid after a core reset met cleared synchronized pointers and
toggles in ``reset_core``, ``nav_errors`` and ``lag_minus7``. The
extra cycle of pointer valid in both ``reset_sample`` runs met an idle ping
and correlator. The second stage of the count copy differed from the
fault-free one in a single cycle, inside the sample reset of
``lag_minus7``. With the end of the reads stuck at 0, no read was issued
after the twelfth in any run. The early correction taken cleared a pending
correction once, in the tie of the time-out and the correction in
``ref_timeout``.

Two faults that the same draws had left are caught by ``lag_minus7`` in test
mode, and were seen to fail it in such copies. A stave read enable that is
not reset reads stave address 0 at the reset, and the run fails at word
33,408, the first beam after the reset. A reference bank whose wrapper
ignores ``test_mode`` takes the bright windows, and the run fails at word 57,984 (bank 0, range
sample 64 of the second ping in test mode) or 66,176 (bank 1, range sample
128).
