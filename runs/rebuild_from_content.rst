.. ===========================================================================
.. rebuild_from_content.rst : stage reruns decided by source content
.. ===========================================================================

=============================================
Run Record: Rebuild from Content
=============================================

1. Fault
========

In the check loop of run F1 an RTL file was edited while the run was going,
and the next rebuild kept the old netlist, so run F2 was resynthesized by
removing the synthesis stamp by hand.

2. Cause
========

Two causes were found in ``flow/flow.mk``.

* The synthesis rule called the ORFS ``synth`` target, which decides by file
  dates alone. Its canonical RTLIL had been written after the edit, so ORFS
  took its netlist as current, although the project's content stamp had
  changed, and the stale ``1_2_yosys.v`` was copied again. ORFS also does not
  see a change of ``design.json`` or of the file list.
* The stamps were rules on a ``FORCE`` target, so ``make -n`` could not run
  the comparison and printed every stage as out of date. A dry run therefore
  said nothing about what a real run would do.

3. Fix
======

The synthesis rule removes ORFS's own ``1_*`` results before it calls ORFS,
so only the content stamp decides. The stamps are now brought up to date
while the makefile is read (a ``$(shell ...)`` per stage that rewrites a
stamp only when an md5 sum changes), and they are plain prerequisites. A
missing source file stops make while it reads the makefile.

4. Result
=========

The following commands ran in a clean clone of commit ``ae72bf4`` at
``/tmp/stamp_demo``, with empty stage outputs touched in stage order to
stand for a finished build::

    $ make -n final
    make: Nothing to be done for 'final'.
    $ touch rtl/*.sv flow/scripts/*.tcl flow/config.mk design.json && make -n final
    make: Nothing to be done for 'final'.
    $ echo "// scratch" >> rtl/sequencer.sv && make -n final | grep -o "RUN_SCRIPT=[^ ]*\| synth$\|rm -f .*"
    rm -f build/flow/orfs/results/ihp-sg13g2/sas_beamformer/base/1_*
     synth
    RUN_SCRIPT=flow/scripts/floorplan.tcl
    RUN_SCRIPT=flow/scripts/pins.tcl
    RUN_SCRIPT=flow/scripts/scan_replace.tcl
    RUN_SCRIPT=flow/scripts/pdn.tcl
    RUN_SCRIPT=flow/scripts/place.tcl
    RUN_SCRIPT=flow/scripts/cts.tcl
    RUN_SCRIPT=flow/scripts/cts_shift.tcl
    RUN_SCRIPT=flow/scripts/route.tcl
    RUN_SCRIPT=flow/scripts/detail_route.tcl
    RUN_SCRIPT=flow/scripts/finish.tcl
    $ echo "# scratch" >> flow/scripts/route.tcl && make -n final | grep -o "RUN_SCRIPT=[^ ]*\| synth$"
    RUN_SCRIPT=flow/scripts/route.tcl
    RUN_SCRIPT=flow/scripts/detail_route.tcl
    RUN_SCRIPT=flow/scripts/finish.tcl
    $ mv flow/scripts/pins.tcl /tmp && make -n final
    md5sum: flow/scripts/pins.tcl: No such file or directory
    flow/flow.mk:42: *** content stamp pins: a source file is missing.  Stop.

A date-only change reruns nothing. A content change of an RTL file reruns
synthesis and every stage after it, and a content change of ``route.tcl``
reruns global routing and the stages after it. Note that a dry run also
rewrites a changed stamp, so an edit that is reverted after a ``make -n``
still reruns its stage once. That errs on the side of a rebuild.
