.. ===========================================================================
.. clock_route_trial.rst : first clock tree, routing and final views
.. ===========================================================================

==============================================
Run Record: First Clock Tree, Route and Views
==============================================

1. Run
======

The layout stages from the clock tree to the hand-off views were run on a
copy of the placed database ``build/flow/3_place.odb`` (48,007 standard
cells, placed setup WNS -0.659 ns at the slow corner, ``LANES`` = 2) in
``build/flow_h/``. The RTL was being restructured at the same time, so the
figures below describe the layout flow rather than a release. Three runs
decided something, as the following table gives.

=========  ====================================================================
Run        Content
=========  ====================================================================
``a``      first tree (1,000 um between buffers), shift hold by repair_timing;
           global route only (``build/flow_h/run_a``, ``old_tree``)
``b``      tree and shift repair as now, hold repair at global route only;
           routed, extracted, GDS and views (``build/flow_h/run_b``)
``d``      as ``b``, with slew, capacitance, setup and hold repair at global
           route, antenna rounds after detailed routing and fill placed last
           (``build/flow_h``)
=========  ====================================================================

2. Causes and Fixes
===================

2.1 Clock tree fanout
---------------------

With 1,000 um between buffers, the tree builder left H-tree branch points
without a buffer, so 25 clock nets drove 16 or 32 loads against the
Liberty fanout limit of 8 (run ``a``)::

    clknet_2_3_0_clk_core_regs 16
    clknet_0_correlator_unit.capture_clock 32

At 200 um only ``clknet_0_correlator_unit.capture_clock`` remained, and
``cts.tcl`` now splits any net over 8 loads into slices with one buffer
each. The latest sink also moved earlier, from 3.30 to 3.10 ns in the
placement estimate.

2.2 Clock wire estimate
-----------------------

With the platform's clock wire resistance (2.49 ohm/um), the first tree read
4.44 ns of insertion delay and 1.29 ns of skew at the slow corner. The upper
tree is routed on Metal4 and Metal5, so the builder now estimates clock wires
with Metal4 (0.63 ohm/um). The extracted insertion delay of run ``b`` was
2.91 ns.

2.3 SRAM clock pins
-------------------

A copy of the nearest leaf buffer put ``g_stave[9]`` 0.69 ns ahead of its
own registers, because the nearest leaf belonged to another branch of the
tree. The copy now comes from the leaf that clocks most registers of the
same wrapper and is sized down to ``sg13g2_buf_4`` at most. The estimate then
gave at most 0.145 ns of lead, but after extraction ``g_stave[9]`` still led
by 0.363 ns at the slow corner (run ``b``).

2.4 Shift hold repair
---------------------

In run ``a``, ``repair_timing -hold`` under ``shift.sdc`` put its delay cells
at the drivers. Two of them (1.36 ns) landed in front of the read network's
fanout into a lane, which the shift session cannot time::

    hold21476/X (sg13g2_dlygate4sd3_1)    0.666    3.626
    hold21124/X (sg13g2_dlygate4sd3_1)    0.697    4.323
    -1.871   slack (VIOLATED)

``cts_shift.tcl`` now inserts delay cells in front of scan data pins alone,
420 of them in three rounds. 97 functional ``D`` pins still miss hold in
shift mode by up to 0.393 ns (``cts_shift_hold.rpt``), among them the
first stages of the write pointer synchronizer.

2.5 Repair on the global routes
-------------------------------

Global routing of run ``b`` read a hold WNS of -0.488 ns at the fast corner,
and a hold repair there left -0.184 ns. Once extracted, run ``b`` missed
setup by 1.156 ns on the read network's stave addresses, where a
``sg13g2_nor2_1`` drove 0.183 pF with a 2.31 ns slew, and 80 pins broke the
slew limit. Run ``d`` repairs slew, capacitance, setup and hold on the global
routes: 95 slew and 39 capacitance misses were mended, and setup went from
-0.821 to -0.170 ns (TNS -80.6 to -0.2 ns) on the global-route estimate.

3. Results
==========

The following table gives the figures of runs ``b`` and ``d``. Run ``b`` was
timed on nominal parasitics from the platform's OpenRCX rules. Run ``d`` was
timed as sign-off does, with the capacitance scaled by 1.12 at the slow
corner and by 0.88 at the fast one, and its slack equals that of the
sign-off run below to the picosecond. The clock figures come from
``scripts/clock_report.tcl`` on the same parasitics.

======================================  ==========  ==========
Figure                                  Run b       Run d
======================================  ==========  ==========
Global route overflow                   0           0
Global route usage                      18.71%      18.71%
Router violations                       0           0
Antenna nets after routing              19          0
Setup WNS, slow (ns)                    -1.156      -0.582
Setup TNS, slow (ns)                    -10.495     -5.417
Setup WNS, fast (ns)                    not kept    1.214
Hold WNS, slow (ns)                     -0.052      0.008
Hold WNS, fast (ns)                     -0.087      -0.067
Hold TNS, fast (ns)                     -0.283      -0.173
Insertion delay, slow (ns)              2.910       2.949
Skew, slow (ns)                         0.756       0.732
Insertion delay, fast (ns)              1.578       1.467
Skew, fast (ns)                         0.516       0.446
SRAM lead, slow (ns)                    0.363       0.371
SRAM lead, fast (ns)                    0.254       0.239
======================================  ==========  ==========

On nominal parasitics run ``d`` met setup by 0.034 ns at the slow corner.
The 12% of capacitance costs 0.62 ns on 17 paths from the delay generators
into the read network's stave addresses (``network.stave_read_address[70]``
is the worst).

The command ``signoff run build/flow_h/signoff_trial.toml --only
timing,placement,macros,grid,routing,antenna`` was run on run ``d`` with a
copy of the configuration that names its files. It passed placement, grid,
antenna, routing, macros, corners, sdc, constrained and exceptions, and
failed these checks::

    FAIL  parasitics   302 of 51953 loaded nets have no or partial parasitics
    FAIL  electrical   slew/func/slow: 36 pins over; worst place15358/A 4.131 ns
    FAIL  slack        setup/func/slow: -0.58162 ns, 17 of 12707 endpoints miss
                       hold/func/fast: -0.067457 ns, g_stave[6].memory.memory/B_REN
                       hold/shift/slow: -0.38784 ns, write_pointer_sync.first_stage[7]/D
    FAIL  clocks       slew/func/typ: 258.83 ps (at most 150), g_stave[7].memory.read_data[0]/CLK

The nets without parasitics are named like an instance (``_148662__part10``
beside the tie cell of that name, and ``clkbuf_sram_21``), so a SPEF reader
takes their nodes for instance pins. ``cts.tcl`` and ``cts_shift.tcl`` now
name their nets apart from their cells, which a rerun of both stages
confirmed. The 275 tie-cell nets remain.

The following table gives the stage times of run ``d``. The machine ran
other jobs at the same time (load about 12), which slowed the detailed
router by about half against run ``b`` (722 s).

=========================  ========
Stage                      Time (s)
=========================  ========
``cts.tcl``                108
``cts_shift.tcl``          61
``route.tcl``              624
``detail_route.tcl``       1,478
``finish.tcl``             92
GDS and Liberty models     96
``clock_report.tcl``       50
=========================  ========

4. Open
=======

Setup misses by 0.582 ns on the read network's stave addresses at the slow
corner with sign-off's parasitics. The repair on the global routes needs a
margin for the 12% of capacitance, or a repair after extraction.

The extracted clock of run ``d`` misses two of the project's limits. Skew at
the slow corner is 0.732 ns against 0.6 ns, and ``g_stave[9]`` leads its own
registers by 0.371 ns against 0.1 ns. The tree builder's H-tree runs from
the sink centre, and its root is joined to the ``clk_core`` pin by buffered
wire, so the plan's tree rooted at the pin without a trunk to the centre is
not built. Buffers stand every 200 um rather than every millimetre.

Hold misses by 0.067 ns at the fast corner on the read enable and addresses
of ``g_stave[6]``. Slew, capacitance and fanout limits are broken on the
read network (up to 4.13 ns of slew against 2.51 ns) and by a fanout of 16
on ``place16066``. ``route.tcl`` now sets the fanout limit on the design
before its repair, which run ``d`` did not. Two clock pins in the
``g_stave[7]`` channel have 259 ps of slew at the typical corner against
150 ps.

In shift mode 97 functional ``D`` pins miss hold by up to 0.393 ns, among
them the first stages of the write pointer synchronizer, which
``shift.sdc`` does not exempt as ``func.sdc`` does. They were not repaired.

Not run: the function, logic, power, drop and deck checks of the sign-off
command, and a KLayout DRC of the flow's own. ``scripts/check_floorplan.tcl``
stops on the routed database at its signal-wire check (``dbWire`` has no
``getShapes``), and it counts fill cells in the utilization (82.7% in run
``b``).
