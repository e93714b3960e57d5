.. ===========================================================================
.. handoff_views.rst : hand-off views of the base revision, run F2
.. ===========================================================================

=================================================
Run Record: Hand-off Views of the Base Revision
=================================================

1. Run
======

The hand-off rules of ``flow/handoff.mk`` were run on a copy of run F2's
final database (``6_final.odb`` with its GDS, DEF and netlist, copied to
``build/flow_ho/``). The database and the GDS were held, so that no flow
stage could run:

.. code-block:: sh

   make -o build/flow_ho/6_final.odb -o build/flow_ho/6_final.gds \
        FLOW_DIR=build/flow_ho HANDOFF_DIR=build/handoff_ho handoff-base

Every view was written in an openroad session of its own on 4 threads, one
after another, in 4 min 36 s. The LEF, the netlist and the three Liberty
files are identical to those that F2's final stage wrote, and the SPEF files
differ from them only in their date line. The clamp revision's rule
(``handoff-eco``) was run on links to the same database
(``ECO_FLOW_DIR=build/flow_ho_eco``, ``ECO_HANDOFF_DIR=build/handoff_ho_eco``)
and wrote the same files, so it stands ready for the ECO database.

2. Views and Their Readers
==========================

Each view was read back by the tool that a chip flow would load it with. The
following table gives the results on F2's views.

============================  =================================  ================================================
View                          Read by                            Result
============================  =================================  ================================================
``sas_beamformer.gds``        KLayout (Python module),           one top cell ``sas_beamformer``, 404 cells,
                              ``Layout.read``                    3,009.60 x 2,014.74 um, all three SRAM masters
``sas_beamformer.lef``        OpenROAD ``read_lef`` after the    ``BLOCK`` of 3,009.60 x 2,014.74 um, 226 signal
                              kit's technology LEF               pins, 2 supply pins, obstructions on Metal1
                                                                 to TopMetal1
``sas_beamformer_pins.txt``   compared with the LEF              226 pins (W 39, N 103, E 66, S 18)
``sas_beamformer.v``          Yosys ``read_verilog`` with the    52,850 cells, 15 SRAMs, no missing module;
                              kit's Liberty files as ``-lib``,   linked again in every SDC check
                              ``hierarchy -check``; OpenSTA
                              ``link_design``
``*_CORNER.spef``             OpenSTA ``read_spef`` at slow,     1,067 drivers without parasitics at each
                              typ and fast,                      corner, all of them unconnected outputs (478
                              ``report_parasitic_annotation``    SRAM ``A_DOUT`` bits, 589 dummy clock loads)
``*_CORNER.lib``              Yosys ``read_liberty -lib`` with   one cell, 226 port bits matched at every
                              a top of the block's own ports     corner; OpenSTA, section 4
                              (``hierarchy -check``); OpenSTA
                              ``read_liberty``, slow and fast
``*_MODE.sdc``                OpenSTA ``read_sdc`` alone, in     passes, section 3
                              a fresh ``sta`` session
============================  =================================  ================================================

The commands are these, with ``H`` the hand-off folder and ``F`` the flow
folder. For the clamp revision they run unchanged with
``H=build/eco/handoff`` and ``F=build/eco/flow``.

.. code-block:: sh

   H=build/handoff_ho F=build/flow_ho
   P=$FLOW_HOME/platforms/ihp-sg13g2
   SRAM_LIBS=$(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_{2P_512x32,1P_512x64,1P_256x64}_c2_bm_bist_typ_1p20V_25C.lib)

   # GDS
   $PYTHON_EXE -c 'import sys, klayout.db as db; l = db.Layout(); l.read(sys.argv[1]); t = l.top_cell();
   print(t.name, len(l.top_cells()), l.cells(), t.dbbox())' $H/sas_beamformer.gds

   # LEF
   echo "read_lef $P/lef/sg13g2_tech.lef; read_lef $H/sas_beamformer.lef;
   set m [[ord::get_db] findMaster sas_beamformer];
   puts \"[\$m getType] [\$m getWidth] [\$m getHeight] [llength [\$m getMTerms]] [llength [\$m getObstructions]]\"" |
       openroad -no_init -no_splash -exit

   # netlist
   yosys -p "read_liberty -lib $P/lib/sg13g2_stdcell_typ_1p20V_25C.lib; $(for l in $SRAM_LIBS; do echo -n "read_liberty -lib $l; "; done)
   read_verilog $H/sas_beamformer.v; hierarchy -check -top sas_beamformer; stat"

   # Liberty (the top is written by make handoff-check-views-base)
   for corner in slow typ fast slow_early typ_early fast_early; do
       yosys -p "read_liberty -lib $H/sas_beamformer_$corner.lib; read_verilog $F/reports/handoff_views_top.v;
       hierarchy -check -top sas_beamformer_chip; stat"
   done

   # SPEF: read_verilog, link_design, then for each corner
   #   read_spef -corner CORNER $H/sas_beamformer_CORNER.spef; report_parasitic_annotation -report_unannotated

   # SDC and timing views
   make -o $F/6_final.odb -o $F/6_final.gds FLOW_DIR=$F HANDOFF_DIR=$H handoff-base handoff-check-views-base

The clamp revision's own targets are ``make handoff-eco`` and ``make
handoff-check-views-eco``.

3. Delivered Constraints
========================

3.1 Method
----------

The flow SDC counts every port budget from the mean clock arrival at the
registers. It sources the sign-off procedures, whose ``at_mean_arrival`` names
the register nearest that mean as a ``-reference_pin``, and it defines a
procedure and a condition of its own. ``handoff_sdc.tcl`` reads the flow SDC
in a session with the final database and both corners' SPEF, writes the
worst setup slack (slow) and hold slack (fast) of every port, and writes the
constraints back with OpenSTA's ``write_sdc``, which resolves the procedures
and conditions into plain commands. Each ``-reference_pin`` is then replaced
by the clock arrival at that register: the late arrival at the slow corner
is added to every ``-max`` input delay and subtracted from every ``-max``
output delay, and the early arrival at the fast corner is used for ``-min``.
``set_driving_cell`` is left out. The SPEF is read before the SDC, as
sign-off does, so that the register nearest the mean is chosen on extracted
arrivals. With both corners loaded, ``at_mean_arrival`` takes the register
nearest the mean at both. Sign-off reads the SDC with one corner per session
and so takes the mean of that corner, and the chosen registers lie within
5 ps of it (clk_core 2.4293 against 2.4303 ns at slow, 1.1470 against
1.1420 ns at fast). The following table gives the arrivals for run F2.

======================================================  ==========  ===========
Reference register clock pin                            Slow, late  Fast, early
======================================================  ==========  ===========
``sequencer_unit.count_without_reference$_DFF_PN0_``    2.5507 ns   1.0896 ns
(clk_core)
``ingress.ready$_DFF_PN0_`` (clk_sample)                1.8502 ns   0.8022 ns
======================================================  ==========  ===========

3.2 Check
---------

``handoff_sdc_check.tcl`` first reads the file as text. Every command and
every bracketed command must be an SDC command or object query, no variable
may be read, and ``-reference_pin`` and ``set_driving_cell`` may not appear.
A fresh ``sta`` session then reads the kit's Liberty files at slow and fast,
the delivered netlist and SPEF, and the delivered SDC alone. A warning while
reading fails the check. The flow's ``sg13g2_buf_4`` driver is put back, and
each port's slack must equal the flow SDC's within 5 ps. The following table
gives the results.

=====  =====================  ===================  ======
Mode   Port slacks compared   Largest difference   Result
=====  =====================  ===================  ======
func   410                    0.0001 ns            pass
shift  442                    0.0001 ns            pass
=====  =====================  ===================  ======

Only setup at the slow corner and hold at the fast corner are compared, the
two that the numbers are taken from.

3.3 Bad inputs
--------------

Four edited copies of the func file were checked with ``make
handoff-check-sdc CHECK_SDC=FILE HANDOFF_MODE=func``, and each failed (make
exit 2). The following table gives the edits and the check's lines.

========================================  ===================================================================
Edit                                      Check output
========================================  ===================================================================
``source /opt/signoff/sdc.tcl`` added     ``FAIL   line 649: source is not an SDC command``
``nav_data[0]`` ``-max`` 5.8507 to        ``FAIL   nav_data[0]      setup flow 3.0353 ns, delivered 3.0653 ns``
5.8207 ns
one synchronizer pin renamed              ``FAIL   read_sdc: Warning 363: ... pin 'ingress.answer_sync.first_stage$_DFF_PN1_/D' not found.``
                                          (3 failed)
``write_sdc`` output before the           ``FAIL   line 98: delay on a -reference_pin`` (440 lines) and
conversion                                ``FAIL   line 795: set_driving_cell is left to the chip`` (150 lines)
========================================  ===================================================================

4. Timing Views Against Flat Timing
===================================

``handoff_model_check.tcl`` puts the slow and fast Liberty views under a top
of the block's own ports, reads the delivered func SDC with the
``sg13g2_buf_4`` driver, and compares each port's slack with the flat
timing of section 3. It fails, and stays in as a listed miss
(``make handoff-check-views-base``):

.. code-block:: text

   FAIL   sample_ready     hold  flow 0.3739 ns, views 0.6913 ns
   408 port slacks compared, largest difference 0.3174 ns (tolerance 0.005)
   handoff_model_check: 408 failed

Two causes were found. OpenSTA's ``write_timing_model`` leaves the 5%
derates out: a slow view written from a copy of the SDC without
``set_timing_derate`` is identical to the delivered one. The chip's own
derates then act on the views' delay arcs but not on their setup and hold
arcs. A Liberty arc also holds one clock-to-output delay, the latest, so an
output whose earliest path is shorter (``sample_ready``, launched from the
ingress ``ready`` register at the earliest and through the reset request
logic at the latest) is judged for hold on its slowest path. The following
table gives the views' slack minus the flat slack, with the chip's 5%
derates applied to the views. A positive value is optimism of the views.

==========================  =====  =====================  ==================
Ports                       Check  Views minus flat (ns)  Worst port
==========================  =====  =====================  ==================
inputs (136)                setup  +0.056 to +0.243       ``nav_valid``
inputs (136)                hold   +0.046 to +0.086       ``sample_data[23]``
outputs (68)                setup  +0.062 to +0.068       ``beam_data[0]``
outputs (68)                hold   -0.008 to +0.317       ``sample_ready``
==========================  =====  =====================  ==================

The reset ports carry a ``set_max_delay`` bound, which no view can hold, and
are left out. No fix was made then. Section 7 gives the fix that followed.

5. Not Run
==========

* The GDS copy was not run through DRC or LVS here. It is identical to F2's
  GDS, whose LVS passed and whose DRC has not been run.
* The delivered SDC is exact for setup at slow and hold at fast. At typical,
  and for setup at fast and hold at slow, it uses the other corner's
  arrival, and no comparison was made there.
* The Liberty views are of the func mode only. Shift mode has no view.
* The LEF was read as a library only. No chip placement or routing was tried
  against it.
* The clamp revision's views had not been built then, because its database
  did not exist yet; section 6 gives them.

6. Views of Runs C3 and E5
==========================

``make handoff-base`` and ``make handoff-eco`` were run on the databases of
run C3 (base, ``build/flow``) and run E5 (clamp, ``build/eco/flow``) at
commit ``66c46c7``, and the readers of section 2 were run on the clamp
revision's views:

======================  ===================================================
View, clamp revision    Result
======================  ===================================================
GDS, KLayout            one top cell ``sas_beamformer``, 404 cells,
                        3,009.60 x 2,014.74 um
LEF, OpenROAD           ``BLOCK`` of 3,009,600 x 2,014,740 database units,
                        228 terminals (226 signal, 2 supply), 6 obstructions
Pin order               226 pins
Netlist, Yosys          51,396 cells with 15 SRAMs, ``hierarchy -check``
                        passes
Liberty, Yosys          slow, typ and fast link under a top of the block's
                        ports
SDC, fresh ``sta``      func 410 and shift 442 port slacks, largest
                        difference 0.1 ps (tolerance 5 ps), both passed
======================  ===================================================

The base revision's SDC check gave the same: 410 and 442 port slacks within
0.1 ps. ``make handoff-check-views-base`` and ``-eco`` still fail, as in
section 4: the views read port slack up to 0.209 ns (base; clamp 0.208 ns)
too high for input setup, 0.048 ns (0.049 ns) for input hold, 0.034 ns
(0.034 ns) for output setup and 0.324 ns (0.323 ns) for output hold. The
release run (Run Record: Release 1.0) builds the same views from an empty
``build/``; the base database there is identical to C3's.

7. Views Moved onto Flat Timing
===============================

7.1 Method
----------

The models that ``write_timing_model`` writes are no longer delivered. For
each corner, ``handoff_liberty.tcl`` writes the model in an openroad session
of its own, as before, into the flow folder's reports. Two ``sta`` sessions
of ``handoff_port_slack.tcl`` then time the same corner under the delivered
func SDC with an ``sg13g2_buf_4`` driver on every input: one on the
delivered netlist and that corner's SPEF (flat), one on the written model
under a top of the block's ports. Each gives the worst slack of every port,
clock and data edge, setup and hold. The slack is kept apart by clock
because the reset ports reach registers of both clocks and have an arc to
each clock pin, and by edge because an arc has a table for each.

``handoff_liberty_shift.tcl`` adds to every table of an arc the slack that
the model reads above the flat block for that port, clock, check and edge.
A setup or hold table moves by the difference itself, because the chip's
derates do not act on check arcs. A clock-to-output table moves by the
difference over the derate that acts on it (1.05 late, 0.95 early), which
is read from the delivered SDC. The shift is a constant per table, so the
load dependence of the output tables is kept. Two files are written per
corner. ``sas_beamformer_CORNER.lib`` (late) has the clock-to-output tables
moved onto flat setup slack, and ``sas_beamformer_CORNER_early.lib`` the
same tables moved onto flat hold slack. Their check arcs are the same. The
chip reads the late file with ``read_liberty -max`` and the early file with
``read_liberty -min``.

A second ``rising_edge`` group to the same output pin in one file was tried
first, on a netlist of two flip-flops and 12 gates. OpenSTA took the first
group for min analysis as well as for max, so hold at that output stayed on
the latest path. Two files per corner avoid it.

7.2 Check
---------

``make handoff-check-views-base`` (and ``-eco``) times the delivered views
of every corner with ``handoff_port_slack.tcl``, the late file for max and
the early file for min, and ``handoff_model_check.tcl`` compares each port,
clock and edge with the flat report of that corner. A view may read at most
5 ps more slack than flat timing and at most 0.15 ns less. A port that only
one side times, a missing or unread report line, or no comparison at all
fails. ``CHECK_VIEWS`` (and ``CHECK_EARLY_VIEWS``) name other files, with
``CORNER`` for the corner, so the written models can be checked the same
way. The view check and each mode's SDC check (``make
handoff-check-sdc-base`` and ``-eco``) are now run by ``make signoff`` and
``make release`` after the project's other checks, and a failure is listed
as ``REVISION:handoff-check-views`` or ``REVISION:handoff-check-sdc``.

7.3 Results
-----------

The rules were run on a copy of the base database that was built from the
sources of commit ``63f9766`` (``build/flow/6_final.odb`` and its netlist,
copied to ``build/h1/base/flow/``), on 4 threads, one session after
another:

.. code-block:: sh

   V="FLOW_DIR=build/h1/base/flow HANDOFF_DIR=build/h1/base/handoff"
   make $V -o build/h1/base/flow/6_final.odb handoff-check-sdc-base handoff-check-views-base
   make $V -o build/h1/base/flow/6_final.odb handoff-check-views-base \
        CHECK_VIEWS=build/h1/base/flow/reports/handoff_model_CORNER.lib

The first make wrote the SPEF, both SDC files, the flat reports and the
views of three corners, and ran both checks, in 12 min 44 s while the flow
of another folder shared the machine. Both SDC checks passed (410 and 442
port slacks within 0.1 ps), and the view check passed:

.. code-block:: text

   2466 port slacks compared, optimism limit 0.005 ns, pessimism limit 0.150 ns
   handoff_model_check: passed

The second make checks the models as written, late and early alike, and
failed (make exit 2) with 2,070 of 2,466 port slacks outside the limits.
The following table gives the views' slack minus the flat slack before and
after, as the largest and the smallest value over every port of the group.
A positive value is optimism of the views. The reset ports are listed apart,
because their setup arcs are judged against the 8.0 ns bound.

======  =======  =====  ===================================  ====================
Corner  Ports    Check  Written model (ns)                   Delivered views (ns)
======  =======  =====  ===================================  ====================
slow    inputs   setup  +0.064 to +0.242 (``nav_valid``)     0.0000 to 0.0000
slow    inputs   hold   +0.088 to +0.169 (``nav_data[28]``)  -0.0001 to +0.0001
slow    resets   setup  +1.233 to +1.866 (``rst_core_n``)    0.0000 to 0.0000
slow    outputs  setup  +0.034 to +0.034                     -0.0001 to 0.0000
slow    outputs  hold   -0.031 to +1.057 (``sample_ready``)  0.0000 to +0.0001
typ     inputs   setup  +0.042 to +0.148 (``nav_valid``)     0.0000 to 0.0000
typ     inputs   hold   +0.055 to +0.106 (``nav_data[28]``)  0.0000 to 0.0000
typ     resets   setup  +0.804 to +1.211 (``rst_core_n``)    0.0000 to 0.0000
typ     outputs  setup  +0.018 to +0.018                     0.0000 to 0.0000
typ     outputs  hold   -0.016 to +0.618 (``sample_ready``)  -0.0001 to +0.0001
fast    inputs   setup  +0.031 to +0.099 (``nav_valid``)     0.0000 to 0.0000
fast    inputs   hold   +0.036 to +0.075 (``nav_valid``)     0.0000 to 0.0000
fast    resets   setup  +0.563 to +0.839 (``rst_sample_n``)  0.0000 to 0.0000
fast    outputs  setup  +0.009 to +0.009                     -0.0001 to 0.0000
fast    outputs  hold   -0.008 to +0.362 (``sample_ready``)  0.0000 to 0.0000
======  =======  =====  ===================================  ====================

The worst optimism is thus 0.1 ps and the worst pessimism 0.1 ps at every
corner, against 1.057 ns and 0.031 ns before. Read alone for both analyses
(``CHECK_VIEWS`` set to the late files), the late views fail the check at
12 port edges, all of them output hold at ``sample_ready``, by up to
1.088 ns at slow, so the early views are needed.

A copy of ``handoff_port_slack.tcl`` with twice the delivered loads on
every output, flat and through the views alike, gave every port within
0.4 ps of flat timing on the same database, so the output tables follow the
load.

The same rules of the clamp revision (``handoff-check-sdc-eco`` and
``handoff-check-views-eco``, with ``ECO_FLOW_DIR=build/h1/eco/flow``) were
run on a copy of the base's detailed-route database ``5_route.odb``, as the
clamp database did not exist yet. They passed in the same way (2,466 port
slacks within 0.1 ps), which shows the rules only, not the clamp revision's
figures.

7.4 Not Checked
---------------

* The clamp revision's views, on its own database.
* The input arcs hold one value each, so they are exact for the
  ``sg13g2_buf_4`` driver only. With ``sg13g2_buf_1`` on every data input
  the views read up to 0.118 ns more setup slack than flat timing at slow
  (``rst_core_n``), and the other inputs up to 0.069 ns (``nav_first``), in
  a copy of ``handoff_port_slack.tcl`` with that driver on the same
  database. No table over input slew was written.
* The clock pins keep the model's clock tree arcs as written, without the
  derates. They give the chip the block's register arrivals for reports and
  are not compared here.
* The delivered SDC files of this run carry no ``set_max_transition``,
  because the constraints had none yet. OpenSTA's ``write_sdc`` writes one
  as ``set_max_transition 1.100000 [current_design]`` for a design-wide
  limit, and the SDC check fails on that line today
  (``[current_design]] is not an object query``), so its list of object
  queries must take ``current_design`` when the limit is added.
* Shift mode still has no view.
