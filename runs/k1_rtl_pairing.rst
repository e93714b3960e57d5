.. ===========================================================================
.. k1_rtl_pairing.rst : RTL comparison after merged counter registers
.. ===========================================================================

===============================================
Run Record: RTL Comparison and Merged Registers
===============================================

1. Run
======

The first full pass checked the routed database against the synthesized
netlist (``equiv``) and against the RTL (``rtl``). The first comparison
passed and the second failed, with ``LANES`` = 2. The failure is the same on
the synthesized netlist itself (``build/rtl_k/rtl_synth_base``)::

    FAIL  rtl          5 of 6 items passed, 279 s
            fail registers: 934 of 6416 registers' next states differ from the RTL
            note: 66 registers of the RTL have no partner: g_lane[1].generator.start_difference[16],
                  network.g_return[0].select[0], ...

The differing registers all read the stave counter: the coefficient fetch and
write grant, the sequencer slot, the read network channels and return data,
the correlator slot column and, through the load strobe, the delay generators.

2. Cause
========

Synthesis changes no function here. The stave counter is not extracted as a
state machine. The only machines recoded are the correlator phase and the
reference receiver window mode. Two bit-level merges in the fine stage of
synthesis remove registers that the RTL keeps apart:

- The next states of ``sequencer_unit.stave_counter[0]`` and
  ``correlator_unit.slot_column[0]`` are both the inverse of counter bit 0,
  for all 16 counter values, and both reset to 0. ABC maps both to one net,
  and the ``opt_merge`` that follows it keeps one flip-flop named
  ``correlator_unit.slot_column[0]``.
- The read network holds 36 channel owners and 36 return selects, which
  are 12 counter decodes. The ``opt_merge`` after ``techmap`` reduces the
  72 flip-flops to 13.

The comparison pairs registers by name first. It paired the surviving flop
with the RTL ``slot_column[0]`` and took the RTL stave counter for a recoded
state machine without its bit 0 (``points.txt`` lists
``correlator_unit.stave_counter`` as one point). Its start states then allow
``stave_counter[0]`` to differ from ``slot_column[0]``, which never happens
from reset. In such a state the netlist decodes the counter with the wrong
bit 0. For example, with the RTL counter at 0, a dispatch to lane 0, no fetch
pending for lane 0 and no coefficient write, the RTL asserts
``coefficient_enable`` and the netlist, which reads counter value 1, does
not. The merged decodes were not paired either, and 200 registers still
differed with the counter kept whole.

3. Fix
======

The RTL now holds each of these values once. The correlator registers only
bits 3 to 1 of its slot column and takes bit 0 from the counter, because
column (t + 6) mod 12 has the parity of t. The read network registers one
12-bit counter decode, and every owner and return select is a bit of it. The
decode clears on reset, where the owners used to start at counter value 0.
No requester can read in the first cycle after reset, so every other register
keeps its value in every cycle.

The following table compares the synthesized netlists. Each row was checked
with ``signoff run ... --only rtl`` on the netlist of that row, and the cell
area is summed from the typical Liberty file.

==============================================  ==========  ==========  ==========
Netlist                                         Flip-flops  Area (um2)  ``rtl``
==============================================  ==========  ==========  ==========
first pass                                      6,240       1,108,408   934 differ
``keep`` on the counter and slot column         6,241       1,112,156   200 differ
``keep`` on those and the read network decodes  6,300       1,102,105   pass
``keep`` on every register                      6,434       1,118,557   pass
RTL change                                      6,239       1,128,957   pass
==============================================  ==========  ==========  ==========

The ``keep`` rows were synthesized with a canonicalize hook and are
diagnostic runs only. The RTL change passes the testbench (15 of 15 items,
``bench_range_sample_cycles`` = 768 at 2 lanes) and the mutant check (2 of 2
items), and it lints with no new warning at 2, 3 and 4 lanes.

The area of the RTL change is 1.9% above the first pass, almost all of it in
buffers and larger drive strengths. The gate netlist before ABC is the same
size in both (49,060 against 49,062 cells, with the same count of every gate
type), so no logic was added and the difference lies in how ABC mapped it.

4. Not Checked
==============

The RTL change was checked on its synthesized netlist only. The routed
database, gate-level simulation and timing were not rebuilt. Two
compare points (``ingress.stave_write_data[15]`` and ``[31]``) rest on
20,000 random cycles rather than a proof. The ``structure`` check of that
netlist fails only on the scan ports, which are stitched after placement.
