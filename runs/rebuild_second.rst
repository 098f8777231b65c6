Second rebuild from an empty build folder
=========================================

The machine that held the signed-off build folder of :doc:`eco_reference`
and the first rebuild's (:doc:`rebuild_empty`) was replaced, and both
folders went with it. ``make signoff`` was started again in the project's
checkout at commit 81b272c, with ``build/`` linked to an empty folder, at
00:20 UTC on 2026-12-22, on an otherwise idle machine. The commits after
7d9bd96 changed records and the README only, so every stage reads the files
that the signed-off run read.

With no earlier database left to compare, the stages are compared with the
figures that the records keep: the cell count at synthesis, the global
routing report and the detailed router's pass counts and wire totals of
both earlier routes.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - against the records
   * - synthesis
     - 00:22
     - (the records keep the sign-off's count of cells, not the stage's)
   * - floorplan, grid
     - 00:23
     -
   * - global placement, detailed placement, scan stitching
     - 00:32
     -
   * - clock tree stage (``5_cts.odb``)
     - 00:43
     - the report's tables, from "small gated branches" to the cell count
       (63,101 cells, 1,430 clock and 2,784 hold buffers), equal line for
       line to those in :doc:`route_fourth`
   * - global routing (``6_1_global_route.odb``)
     - 00:57
     - the stage report's timing before and after repair (setup at SS
       -2.4 ps, hold at FF +5.0 ps) and its cell count (63,838) equal to
       :doc:`route_fourth`'s
   * - detailed routing
     - running
     - diverged in its first pass from both earlier routes (below)

Stages through global routing took 37 minutes on the idle machine, against
113 minutes for the first rebuild beside other work.

The first pass of detailed routing, on 14 threads, differs from both
earlier routes, from its first count on::

    this run                                  first rebuild                             signed-off run
    Completing 30% with 6770 violations.      Completing 30% with 6912 violations.      Completing 30% with 6831 violations.
    Completing 100% with 23084 violations.    Completing 100% with 23073 violations.    Completing 100% with 22990 violations.
    Number of violations = 31300.             Number of violations = 31076.             Number of violations = 31070.

So three runs of the router on global routing stages that report the same
timing and cell counts gave three first passes. Whether the databases
differ in their internal order, as the first rebuild's did
(:doc:`rebuild_empty`), cannot be told: neither earlier database exists.

This record is written as the run goes on.
