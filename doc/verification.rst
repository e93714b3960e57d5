.. ===========================================================================
.. verification.rst : test plan and test case files
.. ===========================================================================

===================================
Beamformer Verification Plan
===================================

1. Method
=========

The reference model in ``model/`` is written from the block specification and
generates every test case: the stimulus of each stream and the outputs
expected at the beam port. The self-checking testbench ``tb/`` is written from
the specification and the interface specification, drives the streams with
the pacing that its run selects, and compares every word. ``make vectors``
regenerates ``tests/cases/`` from the model.

The run ``ref_timeout`` holds the correction wait of the block
specification, section 2.5. After a window that never arrives, late windows
make the correction ready in cycle 111 of the wait at two loads, with the
time-outs 111 (the tie, which the time-out wins) and 119. The case then
sweeps the time-out. The correction is ready in cycle 111 of every wait, and
the time-outs 112 to 118 and 120 to 123 place it in each of the 12 cycles
before the expiry, so every phase of the two-lane slots is met. Two more
loads have the time-outs 0 and 1 and drop the correction. The ready cycle is
a property of the RTL and was measured with a probe of the sequencer
(Beamformer Test Cases, section 3). The model's unit tests hold a correction
ready in each of the 12 cycles before the expiry as used, one ready in the
cycle of the expiry as late, and a time-out of 0 as 1.

The sweep alone is also written as the case ``timeout_wait``, which holds no
feature of the clamp revision and is not a bench run.
``scripts/timeout_wait.sh DESIGN_JSON`` runs it with this testbench on the
RTL that the given ``design.json`` lists, for either revision, and passes
only when the last line is ``BENCH PASS``.

2. Test Case Files
==================

Each case is a directory ``tests/cases/NAME/`` of plain hexadecimal files, one
value per line, read with ``$readmemh``. The following table gives them.

===================  ===========  ==========================================================
File                 Bits         Line contents
===================  ===========  ==========================================================
``case.hex``         32           parameters, in the order of the next table
``sample.hex``       52           [48:33] nav words that must have been accepted before this
                                  word is offered, [32] ``sample_first``, [31:0] data
``nav.hex``          82           [81:70] words of ``status.hex`` and [69:52] words of
                                  ``expect.hex`` that must have been received, and [49:34]
                                  ``sample_first`` words that must have been accepted,
                                  before this word is offered, [33] ``nav_first``,
                                  [32] ``nav_last``, [31:0] data
``ref.hex``          102          [101:84] words of ``expect.hex`` that must have been
                                  received and [80:65] ``sample_first`` words that must have
                                  been accepted, before this word is offered,
                                  [64] ``ref_first``, [63:0] data
``expect.hex``       64           expected beam-port words other than status words, in order
``status.hex``       64           expected status words, in order, four for each packet
``status_mask.hex``  64           one mask for each status word; set bits are compared
===================  ===========  ==========================================================

The following table gives the lines of ``case.hex``.

====  ==========================================================================
Line  Parameter
====  ==========================================================================
0     number of lines in ``sample.hex``
1     number of lines in ``nav.hex``
2     number of lines in ``ref.hex``
3     number of lines in ``expect.hex``
4     number of lines in ``status.hex``
5     expected largest range-sample interval in steady state, 0 when not checked
6     ``LANES`` assumed by the model
7     index in ``expect.hex`` where the words after a reset begin, 0 when the
      case has no reset
8     index in ``sample.hex`` where the stimulus after a reset begins
9     index in ``nav.hex`` where the stimulus after a reset begins
10    index in ``ref.hex`` where the stimulus after a reset begins
====  ==========================================================================

In a reset case the words before the reset are compared as a prefix: the
block may have sent fewer of them, and after a sample reset a cut-short mark
may end them. The words from line 7 onwards are compared exactly.
