Fixed addresses
===============

The clock tree stage's database came out in an order of its own on every
run, on one thread as on eight, with the same cells, places and report
(:doc:`rebuild_second`, "Where the databases part"). The router reads that
order, and three builds from the same files gave three sets of wires.
OpenROAD keeps some of its sets in the order of memory addresses, and the
kernel places memory at random addresses on each run (address-space layout
randomization). This record tests whether fixing the addresses fixes the
order.

Clock tree stage on one database
--------------------------------

Run at commit 615a590, on 2026-12-22 from 05:50 UTC: two copies of the
stitched database ``4_2_stitch.odb`` of the build signed off at ce2c0cd,
each in a folder of its own with the stage's other inputs (the macro view
and the scan chain files), and ``flow/cts.tcl`` run on each side by side
on eight threads, as the flow runs it, but under ``setarch -R``, which
turns the randomization off for the process::

    FLOW_BUILD=<folder> setarch -R openroad -no_init -no_splash -threads 8 -exit flow/cts.tcl

Both took 14 minutes and printed::

    5_cts: 63101 cells, 10279 buffers (1430 clock, 2784 hold, 2776 of them delay cells), cell area 10194 um2, 53.9% of the rows
    5_cts: setup WNS -0.9 ps, TNS -2.7 ps

.. list-table::
   :header-rows: 1

   * - compared
     - result
   * - the two runs' ``5_1_cts_tree.odb`` and ``5_cts.odb``
     - equal byte for byte (``cmp``)
   * - a run's ``5_cts.odb`` against the signed-off build's, made with
       randomized addresses
     - differ; a dump of every instance and every net with its pins, in
       the database's order (130,075 lines), differs in 114 lines, and
       once sorted in 12: the order of pins on ``VDD``, ``VSS`` and a few
       nets of the repair's ``rebuffer`` cells
   * - the clock tree report and the stage's timing report against the
       signed-off build's
     - equal line for line

So the order follows the addresses, and with them fixed the stage repeats
itself byte for byte on one database. Every OpenROAD stage of the flow now
runs under ``setarch -R`` (``flow/flow.mk``, ``FLOW_FIXED_ADDRESSES``);
where the kernel refuses it, make prints a warning and the stages run as
before. The make rule was seen to take the warning path once, with a
``setarch`` on the path that fails as a refusing kernel does.

This changes the layout that a build makes, since the order is another
one, so the layout signed off at ce2c0cd is not the one that the flow now
builds. Whether whole builds repeat, and whether the new layout signs off,
is the next part of this record.
