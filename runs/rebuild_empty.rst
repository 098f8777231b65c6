Rebuild from an empty build folder
==================================

``make signoff`` in a clean clone of commit 029023b, outside the project's
checkout, with ``build/`` linked to an empty folder, started at the
beginning of a session and run beside other work (CI runs, the ECO stage
and sign-off of :doc:`eco_reference`). During its detailed routing the
clone was brought forward to 1ac9d7c, so that its later
stages (ECO, fill, GDS, sign-off) run that commit's files. The stages
through detailed routing have equal content keys at both commits: no file
that they read changed between them.

Each stage's database was compared with the signed-off build folder's
(``cmp``), and where the files differed, with DEF written from both and the
stage's log and reports, times and memory aside.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - against the signed-off build
   * - synthesis (``1_synth.v``)
     - 18:43
     - equal byte for byte
   * - floorplan, grid
     - 18:46
     - equal byte for byte
   * - global placement, detailed placement, scan stitching
     - 19:14
     - equal byte for byte
   * - clock tree (``5_1_cts_tree.odb``)
     - 19:23
     - the files differ; their DEFs are equal byte for byte
   * - clock tree stage (``5_cts.odb``)
     - 19:48
     - the files differ; their DEFs differ in two lines, the nets
       ``_000056_`` and ``net8674`` listing the same pins in another
       order; log (7,684 lines), timing and clock reports equal
   * - global routing (``6_1_global_route.odb``)
     - 20:30
     - the files differ; log (812 lines) and the stage report equal,
       slack to 0.1 ps: setup at SS -2.4 ps, hold at FF +5.0 ps after
       repair
   * - detailed routing
     - 23:51
     - diverged in the first pass (below); converged to 0 violations, as
       the signed-off run did, with other wires

Detailed routing diverged in its first pass, on 14 threads as in the
signed-off run::

    rebuild                                   signed-off run
    Completing 30% with 6912 violations.      Completing 30% with 6831 violations.
    Completing 100% with 23073 violations.    Completing 100% with 22990 violations.
    Number of violations = 31076.             Number of violations = 31070.

It converged in as many passes, in 3 h 12 min on 14 threads (beside the
sign-off of :doc:`eco_reference` for its first hour), peak 28.4 GB::

    pass          0       1       2     3    4   5   6   7
    rebuild  31,076   6,408   5,501   334   24   6   6   0
    signed   31,070   6,445   5,544   334   40  12  12   0

    rebuild: Total wire length = 532617 um.  Total number of vias = 821793.
    signed:  Total wire length = 532787 um.  Total number of vias = 821454.
    detailed route: 0 violations after at most 40 iterations

A dump of both global routing databases in their own order (every
instance with its master, orientation and place; every net with its pins;
every route guide) holds the same lines once sorted, apart from the order
of the pins on four nets (``VDD``, ``VSS``, ``_000056_`` and ``net8674``).
In the databases' own order, 20 instance lines and 400 guide lines stand
elsewhere: the same cells, with the same names, fill other slots of the
database (odb reuses the slots of deleted instances), so the timing repair
of the clock tree stage deleted and added its buffers in another sequence
and ended with the same netlist. The DEFs of ``5_1_cts_tree.odb``, before
that repair, are equal, and so are all earlier stages' files. The router
reads the database in its own order, and the first difference in its log
comes a third into its first pass. Whether that order alone makes the
router diverge, or the router also orders its work by thread timing, was
not tested: one more detailed routing takes about three hours.

The ECO stage then ran with 1ac9d7c's files (the same as 7d9bd96's) on
the rebuild's routing, from its ``build/flow/reports/6_3_eco.rpt``::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              4.7          0.0          6.7          0.0
    fast            223.6          0.0         -1.9         -2.5
    pins over the slew limit 2, over the capacitance limit 0
    port-register skew: 2 clock buffers swapped; worst of 1749 port registers 40.6 ps from the mean, 0 over the 44.9 ps target
    slew: 1 drivers swapped, 0 pins over the limit left
    hold: 11 cells swapped, 0 endpoints under the 2 ps margin left
    Saved database, timed afresh
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              4.7          0.0          6.4          0.0
    fast            223.8          0.0          2.0          0.0

These are the flow's own figures, not the sign-off's. The run went on to
fill, GDS and the sign-off. The machine was then replaced, and its build
folders went with it before the sign-off's report was read: this
rebuild's sign-off result is not known, and its layout no longer exists.
A second rebuild from an empty build folder is recorded in
:doc:`rebuild_second`.

So a rebuild from the committed files gives the signed-off databases
through scan stitching, and the same netlist, placement and timing through
global routing, but not the same wires: the routed, ECO and final
databases of a rebuild are another layout, whose sign-off is its own
result; this rebuild's was not read (above).

No layout picture goes with this record: the run had streamed no GDS when
it was written, and its placement through global routing is the signed-off
one, pictured in :doc:`eco_reference`.
