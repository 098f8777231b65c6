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
     - running
     -

This record is written as the run goes on.
