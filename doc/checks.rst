.. ===========================================================================
.. checks.rst : scan shift, reset, correction wait and antenna checks, sas_beamformer
.. ===========================================================================

===================================================================
Sonar Line Beamformer Front End: Scan, Reset and Antenna Checks
===================================================================

The sign-off command neither traces scan chains nor simulates in four
states, and its antenna check sees each SRAM only as its LEF abstract. The
block therefore has checks of its own, run by ``make signoff`` beside the
command: a shift simulation through every scan chain of the placed or
routed layout, a four-state simulation of the RTL in which no control
output may be unknown after reset, a run of the correction wait sweep on
the RTL of each revision (section 3), and the antenna rules on the GDS of
each revision, SRAMs included (section 4). Each check prints one verdict
line and exits non-zero when it fails or cannot run (a missing tool, file or
database, a compile error, a crash or a time-out).

1. Scan Shift Simulation
========================

1.1 Method
----------

The database is written as a flat netlist with OpenROAD (``read_db``,
``write_verilog``). Each chain is then traced from ``scan_in[N]``: the net is
followed to the scan data pin (``SCD``) of the next scan flip-flop, through
buffers, delay cells and inverters only, and the flip-flop's ``Q`` net is
followed in turn until a scan output is reached. The clock pin of every
flip-flop is traced back to a clock port through buffers, inverters and clock
gates. The chain lengths found this way are handed to the simulation, so no
length is written into the check.

The netlist is simulated in Icarus Verilog. Standard cells are modelled from
the kit's typical Liberty file by Yosys (``read_liberty``), whose flip-flops
update ``Q`` by a nonblocking assignment, so no bit is lost behind a clock
tree. The two clock gates, which Liberty describes by a state table, have
models of the project's own, and the SRAMs use the kit's functional models.
Some tie cells carry the name of the net they drive, which Verilog forbids in
one scope, so those instances are renamed in the copy that is simulated.

The following table gives the shift conditions.

=====================================  ====================================
Signal                                 Value
=====================================  ====================================
``test_mode``, ``scan_enable``         1
``rst_core_n``, ``rst_sample_n``       1 (inactive)
``clk_core``, ``clk_sample``           40 ns period, in phase
``scan_in[N]``                         32-bit LFSR, a separate seed per chain,
                                       changed on the falling edge
Every other input                      0
Shift cycles                           twice the longest chain, plus 16
=====================================  ====================================

1.2 Pass rules
--------------

Every rule in the following table must hold for the check to pass.

=======================  ===================================================
Rule                     Requirement
=======================  ===================================================
Trace                    each of the 8 chains runs from ``scan_in[N]`` to
                         ``scan_out[N]`` without a branch, a loop or any
                         cell other than a buffer, delay cell or inverter,
                         and holds at least one flip-flop
Clock                    every flip-flop of a chain is clocked from one
                         clock port, with an even number of inversions
Coverage                 every scan flip-flop in the netlist is on a chain
Shift                    from shift cycle L on (L the chain length), every
                         bit at ``scan_out[N]`` equals the bit shifted into
                         ``scan_in[N]`` L cycles earlier, without X or Z
=======================  ===================================================

Inverters on a chain are allowed by the trace and counted, but the shift rule
expects the pattern uninverted, so a chain with an odd number of them fails.

1.3 Command
-----------

``make check-scan`` runs the check on ``build/flow/3_place.odb``, and ``make
check-scan SCAN_ODB=build/flow/6_final.odb`` on the routed database. The
script itself is ``scripts/scan_shift.sh DESIGN [WORK_DIR]``, where
``DESIGN`` is a database (``.odb``) or a netlist (``.v``) and ``WORK_DIR``
defaults to ``build/checks/scan``. It needs OpenROAD (for a database),
Yosys, Icarus Verilog, Python 3 and ``PDK_ROOT``.

1.4 Results
-----------

The following table gives the run of ``make check-scan`` on the placed
database ``build/flow/3_place.odb`` (6,240 scan flip-flops). The run took
2 min 7 s, almost all of it in the simulation.

=====  ==========  =====  ==========  =========  ==========  ======
Chain  Clock       Flops  Inversions  Compared   Mismatches  Result
=====  ==========  =====  ==========  =========  ==========  ======
0      clk_core    850    0           868        0           pass
1      clk_core    850    0           868        0           pass
2      clk_core    850    0           868        0           pass
3      clk_core    850    0           868        0           pass
4      clk_core    850    0           868        0           pass
5      clk_core    850    0           868        0           pass
6      clk_core    851    0           867        0           pass
7      clk_sample  289    0           1,429      0           pass
=====  ==========  =====  ==========  =========  ==========  ======

The lengths equal the flow's own chain report (``scan_chains.rpt``). The
routed database has not been checked yet, because it has not been built.

1.5 Bad inputs
--------------

Two copies of the placed netlist were altered by hand to show that the check
fails. The first swaps the ``SCD`` and ``D`` connections of one flip-flop of
chain 3 (instance ``_152378_``):

.. code-block:: sh

   sed -e '/^ sg13g2_sdfrbpq_1 _152378_ /,/;/ { s/\.SCD(\\correlator_unit\.stave_counter\[3\] )/.SCD(_074909_)/; t; s/\.D(_074909_)/.D(\\correlator_unit.stave_counter[3] )/ }' \
       build/checks/scan/netlist.v > build/checks/bad/scan_swapped.v
   scripts/scan_shift.sh build/checks/bad/scan_swapped.v build/checks/scan_swapped

The trace stops and the script exits with status 1 before simulating:

.. code-block:: text

   3      clk_core       845           0  FAIL after _152377_ the chain reaches nothing
   FAIL 5 scan flops on no chain, first \network.g_return[2].select[7]$_DFF_PN0_
   SCAN SHIFT FAIL: chains could not be traced

The second inserts an inverter in front of the same ``SCD`` pin:

.. code-block:: sh

   sed -e '/^ sg13g2_sdfrbpq_1 _152378_ /,/;/ s/\.SCD(\\correlator_unit\.stave_counter\[3\] )/.SCD(bad_inverted)/' \
       -e '/^endmodule/i\ sg13g2_inv_1 bad_inverter (.A(\\correlator_unit.stave_counter[3] ), .Y(bad_inverted));' \
       build/checks/scan/netlist.v > build/checks/bad/scan_inverter.v
   scripts/scan_shift.sh build/checks/bad/scan_inverter.v build/checks/scan_bad

The trace passes with one inversion on chain 3, and the simulation fails it
(status 1, 1 min 52 s):

.. code-block:: text

   3         850       868         868  FAIL from shift cycle 850
   SCAN SHIFT FAIL: 1 of 8 chains

1.6 Limits
----------

The simulation has no delays, so hold on the shift paths is left to the
timing sign-off. It covers shift only: capture, the SRAMs' disable by
``test_mode`` and the reset bypass are not observed. Both clocks run in
phase, so a chain that crossed between the domains would pass the shift
rule, and the clock rule of the trace is what catches it.

2. Four-State Reset Check
=========================

2.1 Method
----------

The RTL of the design's file list is simulated in Icarus Verilog
(``-g2012``) with the kit's functional SRAM models (``-DFUNCTIONAL``) and the
kit's standard cell models for the clock gates, tie cells and delay cells
that the RTL instantiates. Icarus reads the SystemVerilog as written, so no
conversion is needed. Its notes on constant selects in ``always_comb``
processes only widen their sensitivity. Every register starts at X.

The following table gives the stimulus.

=======================================  ====================================
Signal                                   Value
=======================================  ====================================
``clk_core``                             8.333 ns period
``clk_sample``                           25.0 ns period, 3.1 ns offset
``rst_core_n``, ``rst_sample_n``         asserted together at 0.5 ns, held
                                         for 8 ``clk_sample`` cycles, then
                                         released together between edges
``sample_valid``, ``nav_valid``,         0
``ref_valid``
``beam_ready``                           1
``test_mode``, ``scan_enable``           0
Payload, ``*_first``, ``nav_last``,      X
``scan_in``
Run after release                        300 ``clk_sample`` cycles
                                         (about 900 ``clk_core`` cycles)
=======================================  ====================================

The payload inputs are held at X while their valid is low, so that a control
output that reads them without its valid also turns X. Each output is
sampled on the falling edge of its own clock, from the fourth
``clk_sample`` cycle of reset to the end of the run.

2.2 Pass rule
-------------

None of ``sample_ready``, ``nav_ready``, ``ref_ready``, ``beam_valid`` and
``scan_out[7:0]`` may be X or Z at any sample, and every output must have
been sampled at least once.

2.3 Command
-----------

``make check-reset`` runs the check. The script is
``scripts/reset_xcheck.sh [RTL_FILE=COPY ...]``, where each argument puts a
copy in place of one file of the design's file list. The work directory is
``build/checks/reset``, or ``RESET_XCHECK_DIR`` when set. The script needs
Icarus Verilog 13 or later, Python 3 and ``PDK_ROOT``. Icarus 12 compiles the
design, but its simulation had not ended when the 600 s time-out stopped it.

2.4 Results
-----------

The following table gives the run of ``make check-reset`` on the RTL, which
took 1.4 s.

=================  ==========  =======  =======  ======
Output             Clock       Samples  Unknown  Result
=================  ==========  =======  =======  ======
``sample_ready``   clk_sample  304      0        pass
``scan_out[7]``    clk_sample  304      0        pass
``nav_ready``      clk_core    912      0        pass
``ref_ready``      clk_core    912      0        pass
``beam_valid``     clk_core    912      0        pass
``scan_out[6:0]``  clk_core    912      0        pass
=================  ==========  =======  =======  ======

2.5 Bad input
-------------

A copy of the beam egress without the reset of ``beam_valid`` was checked:

.. code-block:: sh

   sed "/beam_valid        <= 1'b0;/d" rtl/beam_egress.sv > build/checks/bad/beam_egress.sv
   RESET_XCHECK_DIR=build/checks/reset_bad scripts/reset_xcheck.sh \
       rtl/beam_egress.sv=build/checks/bad/beam_egress.sv

It fails with status 1:

.. code-block:: text

   beam_valid     clk_core        912       15  FAIL first at 91.674 ns
   RESET XCHECK FAIL: 1 of 6 outputs

``beam_valid`` stays X while reset is held, and becomes known again once the
egress loads after release because ``beam_ready`` is high.

2.6 Limits
----------

RTL simulation is optimistic about X: an ``if`` or ``case`` on an unknown
condition takes one branch, so an output that a gate netlist would show as X
can be known here. Only idle ports and a reset of both domains at once are
covered. A reset of one domain alone, and resets in mid-traffic, are left to
the testbench. The scan outputs are tied low in the RTL and are checked for
completeness only.

3. Correction Wait Check
========================

3.1 Method
----------

The block specification, section 2.5, uses a correction that becomes ready
in any of the ``T - 1`` cycles after the wait begins. Beam 0 of a block is
dispatched only in a lane slot, so the sequencer must keep the time-out from
expiring once the correction is ready, or a correction that is ready shortly
before the expiry with no slot between is dropped (review case C10). The
case ``timeout_wait`` holds the wait sweep of ``ref_timeout`` alone, with no
feature of the clamp revision. Thirteen loads make the correction ready in
cycle 111 of the wait, with time-outs of 112 to 118 and 120 to 123 (ready 1
to 7 and 9 to 12 cycles before the expiry) and of 0 and 1. The time-out of
119 is a load of the tie pair of ``ref_timeout`` only. The check builds this
tree's testbench with Verilator against the RTL of either revision and runs
``timeout_wait``, which is not a bench run of sign-off.

3.2 Pass rule
-------------

The run passes when its last line is ``BENCH PASS``. A missing tool, file or
case, a compile error, a crash and a time-out of 600 s fail the check.

3.3 Command
-----------

``make check-timeout-wait-base`` and ``make check-timeout-wait-eco`` run
``scripts/timeout_wait.sh DESIGN_JSON`` with ``design.json`` and with
``build/eco/src/design.json``, whose RTL paths are read from the file's own
folder. The clamp revision's check needs the patched copy
(``make eco-src``). The work directory is ``build/checks/timeout_wait``, or
``TIMEOUT_WAIT_DIR`` when set. The script needs Verilator 5.046 or another
version that accepts the kit's primitive tables (5.032 does not compile
them), Python 3 and ``PDK_ROOT``.

3.4 Results
-----------

Both revisions pass in runs R8, R9 and R11 (123,960 words, 56 status words,
747,499 core cycles, about 13 s with the compile). A sequencer that judges the time-out only at
the lane slot of beam 0 was run from a scratch copy as the check's bad
input. It fails at the first load (time-out 112), where the correction of
+768 is dropped:

.. code-block:: text

   BENCH FAIL word 24716: expected 200cffe9ce000466 received 200c000e36ffed62 (test timeout_wait, core cycle 149648)
   TIMEOUT WAIT FAIL: last line of build/checks/timeout_wait/simulation.log is not BENCH PASS

A missing argument, a missing file and a ``design.json`` whose paths count
from the project root each fail the check as well.

4. GDS Antenna Check
====================

4.1 Method
----------

Sign-off's antenna check, like the flow's ``check_antennas``, reads an SRAM
as its LEF abstract. It counts the gate area that the LEF gives for each
input, but not the wires inside the macro, and a net whose driver the
router joins only on a high metal can break the rule in the layout while
both pass. The kit's KLayout antenna deck reads the GDS with the macros'
own layout, but it takes a gate as protected once any diode or driver lies
on its net, however high the metal that joins them.

The check runs a copy of the kit's deck, made at run time from the PDK's
file, with these changes:

* the metal of a layer counts for a gate until a diode or driver (active
  area over 0.16 um2) joins the gate's net on that layer or a lower one;
* every gate is judged against the limits for a gate without a diode
  (rule Ant.b, 200 for metal, and Ant.d, 20 for vias);
* gates at 90% of the Ant.b limit or more are listed as ``Near.b``, to
  show the margin.

Each marker of the metal rules carries the gate's ratios, so the check
reports each gate shape once, with its highest cumulative ratio and the
layer at which it is reached.

4.2 Pass rule
-------------

The check fails on a gate shape whose cumulative metal ratio is 220 or
more, and on any marker of the other rules. The limit is 200, and the check is
specified to let a ratio of up to 220 on this deck stand. Every gate shape
from 200 to 220 is listed with its ratio and position, and the README
gives their count. KLayout must end normally and its report must hold every
rule of the deck (Ant.a to Ant.i and the ``Near.b`` lists). A missing GDS,
a deck that lacks one of the lines that the copy changes, a KLayout error, a
time-out of 2 hours, a marker without its shape or ratio, and a report
without one of the rules fail the check.

4.3 Command
-----------

``make check-antenna`` runs ``scripts/antenna_gds.py`` on
``build/flow/6_final.gds`` into ``build/flow/antenna/``, and ``make
check-antenna FLOW_DIR=build/eco/flow`` on the clamp revision. The deck
runs on 4 threads and takes about 12 minutes. A report is kept while the
MD5 sums of the GDS and of the deck's copy are unchanged.
``make signoff`` and ``make release`` start it for both revisions beside
the two sign-off runs and judge it among the project checks.

4.4 Results
-----------

The following table gives the runs of the check. A gate shape is one
polysilicon finger over active area, so a gate of two fingers is counted
twice. Runs A1 and A1e are the GDS of commit ``7959578``, laid out without
diodes at the SRAM pins, and R14 a trial with the diodes alone (Run
Record: SRAM Antennas on the GDS). T1 added the tie cells of the SRAM pins,
and its base equals the flow of this commit. Run R17 is the delivered
layout of both revisions (Run Record: Release 1.5, Runs R15 to R17).

=====  ===============================  ===========  ===========  ===========  ======
Run    GDS                              220 or more  200 to 220   180 to 200   Result
=====  ===============================  ===========  ===========  ===========  ======
A1     base, commit ``7959578``         4            8            63           fail
A1e    clamp, commit ``7959578``        4            14           65           fail
R14    base, diodes at every SRAM pin   2            0            41           fail
T1     base, R14 and a tie cell for     0            0            49           pass
       each tied SRAM pin
R17    base, commit ``df86a73``         0            0            49           pass
R17    clamp, commit ``df86a73``        0            0            47           pass
=====  ===============================  ===========  ===========  ===========  ======

In run A1 the four shapes over 220 are gates inside stave memory 6 behind
the input ``A_BIST_ADDR[5]`` (by the labels of the SRAM's GDS), at 241.7
and 239.4 up to Metal4. Their net, ``g_stave[6].memory.a_bist_address[3]``,
ties eight SRAM pins low, ``A_BIST_ADDR[4]`` among them, and no diode or
driver joins the gates on Metal4 or below. With a diode at every SRAM pin
(run R14) the router still joined three adjacent pins of one tie net by
Metal2 at the pin edge, so that one gate carried the SRAM's own Metal2 of
all three up to 230.8. With a tie cell of its own for each tied pin no
gate reaches 200. The check took 12 to 17 minutes on 4 threads.

4.5 Limits
----------

The check reads the deck's ratios on drawn gates. It does not name the net
or pin of a marker, so a marker is traced by hand from its position. A gate
inside an SRAM is judged with the SRAM's own wires of every pin that the
route joins to it below the layer at which a diode or driver joins, which
the LEF abstract cannot describe.
