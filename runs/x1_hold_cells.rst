.. ===========================================================================
.. x1_hold_cells.rst : keeping the SRAM wrappers' hold delay cells, run X1
.. ===========================================================================

==============================================
Run Record: Hold Delay Cells Kept (Run X1)
==============================================

1. Cause
========

Each SRAM wrapper puts an ``sg13g2_dlygate4sd3_1`` in front of every SRAM
input (875 cells: 54 in each stave memory, 76 in each reference bank, 75 in
the coefficient memory). Up to release 1.0 they were all gone in
``3_1_global.odb``: timing-driven global placement keeps the resizer's
changes, and that repair removes any buffer that is not held. Hold at the
SRAM inputs then rested on the repair after routing.

2. Trials
=========

Each trial loaded ``2_floorplan.odb`` of the base flow (sources of commit
``63f9766`` with the 1.1 ns transition limit of the SDC), ran the global
placement of ``place.tcl`` with its own settings, then the electrical
repair, legalization and, in the last trial, setup repair. Slack is the
placement estimate at the slow corner before the scan chains are stitched.
The following table gives the results.

=====  ==========================================  ===========  ============  ============
Trial  How the cells were held                     After GPL    After repair  Setup (ns)
=====  ==========================================  ===========  ============  ============
X1a    ``set_dont_touch`` on the instances         0 of 875     n/a           n/a
X1b    dont_touch flag on the database instances   stopped      n/a           n/a
X1c    ``set_dont_use`` on the delay cell          0 of 875     0 of 875      +0.26
X1d    none; GPL keeps no resizer change           875 of 875   852 of 875    -1.43
X1e    FIRM at the halo edge before GPL            875 of 875   875 of 875    +0.25
=====  ==========================================  ===========  ============  ============

``set_dont_touch`` leaves the database flag unset (X1a). With the flag set
on the instances, the resizer inside global placement stopped at its first
net into a delay cell::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_stave\[0\].memory.write_delay.g_delay\[9\].delay_cell/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net g_stave\[0\].memory.write_data\[9\]

The write data of the stave memories is one bus from the ingress to all 12
memories, so those nets must be buffered, and a dont_touch load makes that
impossible. Without kept resizer changes (X1d) the placement no longer
allowed for the buffers that the nets need and came out 1.7 ns worse, and
``repair_design`` still removed 23 cells. A fixed cell is neither moved nor
removed by the resizer, while the nets in front of it can be buffered. X1e
therefore places each cell in the row at the halo edge straight in front of
its SRAM pin, in pin order along the row, and sets it FIRM before global
placement. Placement setup slack was the same as without the cells.

``place.tcl`` now does this, and ``scripts/check_floorplan.tcl`` holds the
result (875 cells, each FIRM and within 100 um of its pin). The full run of
these sources is run R2 (Run Record: Release 1.1). The check was
run on the placed database of the flow at ``63f9766``, where the cells had
been removed, and failed as it should::

    FAIL   hold_delay_cells             0 of 875, 0 not dont_touch, 0 over 100 um from their SRAM pin

(The check read dont_touch at that time. It now reads FIRM as an item of its
own, and the full run R3 showed that the resizer resets 33 of the cells to
PLACED from global route on; Run Record: Release 1.1, section 4.)
