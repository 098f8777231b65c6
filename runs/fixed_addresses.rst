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
itself byte for byte on one database. Commit 1c1525f ran every OpenROAD
stage under ``setarch -R``.

The environment and the build folder's name
-------------------------------------------

Two builds of 1c1525f from empty build folders, in clean clones at
``/work/rel3`` and ``/work/rel4`` (paths of one length), both started by
make from one shell, gave equal databases byte for byte from synthesis
through the clock tree stage and global routing (``6_1_global_route.odb``,
whose stage repairs timing too). But their ``5_cts.odb`` differed from the
two runs above, which had the same stitched database (equal byte for byte
to theirs) and were started by hand with another build folder and a
larger environment. More runs of the clock tree stage on that stitched
database, each in a folder of its own, on eight threads:

.. list-table::
   :header-rows: 1

   * - run
     - checkout
     - environment
     - ``FLOW_BUILD``
     - ``5_cts.odb``
   * - T1
     - ``/work/rel4``
     - ``PATH`` and ``FLOW_HOME`` only (``env -i``)
     - ``/var/cache/t1``
     - differs from T2, from the make builds and from the first two runs
   * - T2
     - a clone at a 42-character path
     - ``env -i`` with ``HOME`` and ``LANG`` too
     - a longer name
     - differs from T1
   * - T4
     - the 42-character clone
     - ``PATH`` and ``FLOW_HOME`` only
     - ``build/flow``, relative
     - equal to T5 byte for byte, as is ``5_1_cts_tree.odb``
   * - T5
     - a clone at ``/work/r5``
     - ``PATH`` and ``FLOW_HOME`` only
     - ``build/flow``, relative
     - equal to T4

Every one of these databases holds the same content: a dump of every
instance and every net, with each net's pins sorted and the lines sorted,
is equal for T1, T2, the make builds, the first two runs and the signed-off
build of ce2c0cd. Only the order differs. With the addresses fixed, the
order still follows what the heap holds before the stage's work begins,
and the environment and the build folder's name are part of that; the
checkout's own path was not, in T4 and T5.

So from commit c18e774 every OpenROAD run of the flow goes through
``flow/openroad_fixed.sh``: addresses fixed, and an environment that holds
only ``PATH`` (openroad's folder, ``/usr/bin``, ``/bin``) and the variables
that the project's Tcl scripts read as ``env(NAME)``, which the script
finds in the scripts themselves. The stages get the build folder as
``build/flow``, relative to the checkout. Where the kernel refuses
``setarch -R``, the script warns that a rebuild may not repeat and runs
OpenROAD without it; it was seen to take that path once, with a
``setarch`` on the path that fails as a refusing kernel does (the
personality then read 0 instead of 0x0040000).

This changes the layout that a build makes, since the order is another
one, so the layout signed off at ce2c0cd is not the one that the flow now
builds.

Two whole builds with the wrapper
---------------------------------

Two builds of c18e774 from empty build folders, each by ``make signoff``
in a clean clone: ``ra`` at ``/work/ra`` (8 characters, build folder a
link to ``/var/cache/ra_build``) and ``rb`` at a 32-character path (build
folder a link to a folder with a longer name), started from a shell with
another ``HOME`` and container name. Their databases compared byte for
byte (``cmp``):

.. list-table::
   :header-rows: 1

   * - database
     - ra against rb
   * - ``1_synth.v`` through ``4_2_stitch.odb``
     - equal
   * - ``5_1_cts_tree.odb``, ``5_cts.odb``, ``6_1_global_route.odb``
     - differ

A dump of every instance and net, with each net's pins sorted, is equal
for ra's and rb's ``5_cts.odb``; the raw dumps differ in 110 lines, all in
the order of a net's pins. A third run, ``rx``, ran only the clock tree
stage by hand through the wrapper, in a clone at ``/work/rx`` (8
characters, as ra) with another build folder, on ra's stitched database,
while other runs loaded the machine: its ``5_1_cts_tree.odb`` and
``5_cts.odb`` are equal to ra's byte for byte. The load, the thread
timing and the launching shell did not move the order; what differed
between ra and rb and not between ra and rx was the checkout's path. Yet
T4 and T5 above, at paths of 42 and 8 characters, were equal, so a path
of another length does not always move the order.

So with the wrapper of c18e774 a rebuild was seen to repeat byte for byte
in a checkout at a path of the same length, and not at another path. ra's
build reached detailed routing with 0 violations; the machine it ran on
was replaced before its sign-off finished, so it has no verdict.

A canonical order (tried, not adopted)
--------------------------------------

Since the content is equal and only the order differs, a stage could
write its database in an order of its own making. Tried by hand on ra's
and rb's ``5_cts.odb``: ``write_def`` of each, the ``COMPONENTS`` and
``NETS`` sections sorted by name and each net's pins sorted, then read
back into a fresh database (the technology and cell LEFs, the macro LEF,
``read_def``, ``write_db``). The two sorted DEFs were equal, and the two
databases read back from them were equal byte for byte, with the same
content dump as the originals. The round trip loses what DEF does not
carry or what ``read_def`` sets otherwise: 3,342 ``LOCKED`` placements
came back ``FIRM``, 969 instances lost their ``dont_touch`` mark, and the
two global-connect rules were gone; the non-default rules (174), core and
die, the blockage, the 30 obstructions, the 1,071 rows and the pins' fixed
status came back. A flow step built on it would have to restore those
marks and then be rebuilt and signed off, and it has not been written.

The checkout's path
-------------------

On a new machine, a build of 4b00efb (whose flow is that of c18e774) at
``/work/rel`` gave a stitched database for two more clock tree runs, each
in a clean clone of its own, on four threads, started by hand through the
wrapper as make starts them: P1 at ``/work/p1`` (8 characters) and P2 at a
path of 32 characters, with build folders linked to folders of different
names.

.. list-table::
   :header-rows: 1

   * - what P1 and P2 ran
     - ``5_1_cts_tree.odb``, ``5_cts.odb``
   * - the project's scripts with ``project_root`` and the SDCs'
       folder left relative (no ``file normalize``)
     - differ; the content differs too: 216 lines of a dump of every
       instance and net, the repair after the tree having made buffers of
       other names, sizes and places
   * - the same, with each net's pins then put in name order by
       disconnecting and reconnecting them (a script run on the written
       databases)
     - differ, as the content does
   * - the scripts as committed, with the wrapper running OpenROAD in a
       mount namespace of its own (``unshare -m``), in which the checkout
       is mounted at ``/tmp/bismite_tdr_fixed/checkout`` and the build
       folder at ``/tmp/bismite_tdr_fixed/build``, and ``FLOW_BUILD``
       names the latter
     - equal byte for byte, and the logs equal line for line apart from
       times and memory

The likely reason, not traced further: Tcl keeps the paths of the files
that a script opens or sources in absolute form, whether the script gives
them so or not, and resolves the build folder's link on the way, so that
relative names in the scripts did not take the paths out of the heap, and
fixed paths did. From 46df5da the wrapper runs every OpenROAD stage
so (``flow/openroad_fixed.sh``). Where ``unshare -m`` or the mounts are
refused, or OpenROAD is started outside the checkout, it warns that a
rebuild elsewhere may not repeat and runs in place; with an ``unshare`` on
the path that fails as a refusing kernel does, it was seen to take that
path and print the warning once.

Two builds of 46df5da at two paths
----------------------------------

Two builds of 46df5da from empty build folders, each by make in a clean
clone: ``rel2`` at ``/work/rel2`` (10 characters, build folder a link to
``/var/cache/rel2_build``) and ``r3`` at a path of 38 characters (build
folder a link to ``/var/cache/r3``), started 45 minutes apart beside other
runs. Compared with ``cmp``:

.. list-table::
   :header-rows: 1

   * - output
     - rel2 against r3
   * - ``1_synth.v``, and every database from ``2_floorplan.odb`` through
       ``5_1_cts_tree.odb``, ``5_cts.odb`` and ``6_1_global_route.odb``
     - equal byte for byte
   * - the stage logs, leaving out lines with times, memory or paths
     - equal, apart from synthesis (ORFS, not run through the wrapper),
       whose output is equal
   * - ``reports/6_route.rpt`` (slack at global route before and after
       repair, the clock trees, the cell count)
     - equal line for line

So with fixed paths the whole build repeated, from synthesis through
global routing with its repair, in checkouts at different paths with build
folders of different names. Detailed routing, run again on one global
routing database, had repeated its first pass before
(:doc:`rebuild_second`); the two builds' detailed routing was not both
run, r3 having stopped at global routing.

rel2's global routing, after repair, read -2.4 ps of setup at SS and +5.0
ps of hold at FF, with 63,838 cells and 3,018 hold buffers (3,009 delay
cells), the figures of the signed-off build of ce2c0cd; the build of
4b00efb (``rel``, the flow of c18e774) read +2.6 ps and +4.9 ps with 63,806
cells. rel2's first detailed routing was killed by the kernel for want of
memory (``Out of memory: Killed process ... (openroad.bin) ...
anon-rss:27631668kB``, make's ``Error 137``) while rel's sign-off and r3
ran beside it; make then went on from the saved global routing database
with the machine to itself.

Sign-off of 4b00efb (rel)
-------------------------

The build ``rel`` of 4b00efb (whose flow is that of c18e774: addresses and
environment fixed, paths not yet) ran ``make signoff`` from an empty build
folder in a clean clone at ``/work/rel``, from 13:18 to 15:35, beside the
runs above for most of it (detailed routing 59 minutes on 14 threads). Its
detailed routing ended with 0 violations, and 0 antenna violations. The ECO
stage, on the extracted route, swapped 2 clock buffers for port-register
skew, 1 driver for slew and 14 cells for hold, and no cell for setup:

.. code-block:: text

   Routed and extracted, round 0
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             11.8          0.0          3.5          0.0
   fast            223.1          0.0         -1.4         -1.6
   ...
   Saved database, timed afresh
   slow             11.8          0.0          3.4          0.0
   fast            223.3          0.0          2.0          0.0

The sign-off passed, and so did every own check:

.. code-block:: text

   SIGNOFF PASS bismite_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan flush: PASS
   floorplan check: 0 failures   (2_floorplan.odb and 4_place.odb)
   PASS vt_share: SLVT 13.5% of 63806 cells (limit 25%); L 34.5%, R 52.1%, SL 13.5%
   PASS ir_scaled: VDD 1.335% at the workload's power, 1.669% at 1.25 times (limit 3.0%)
   PASS ir_scaled: VSS 1.332% at the workload's power, 1.665% at 1.25 times (limit 3.0%)
   X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

From the sign-off's report: setup +0.0118 ns at SS in ``func`` and
``scan_capture`` (``scan_shift`` +0.1028), +0.1584 at TT, +0.2239 at FF;
hold +0.0020 ns at FF in every mode, +0.0025 at SS, +0.0068 at TT; port
registers of ``clk`` at most 43.95 ps from the mean arrival at SS (limit
46.85, none of 1,165 over); clock pin slew 49.0 ps at TT (limit 60); worst
data slew 0.3127 ns at SS (limit 0.32); power 60.09 mW in the workload at
TT, 22.83 mW of it the macros'; IR drop 1.335% on VDD and 1.332% on VSS
(limit 2.4%); LVS and the routing checks clean; 0 judged DRC markers on
the 54 windows drawn, and 56,376 markers in the 17 rules that stock
blocks break too, not judged.

.. image:: img/release_4b00efb.png
   :width: 360

The layout of 4b00efb, M2 to M9 from its streamed GDS. This is the flow
of c18e774 signed off; the flow of 46df5da, with fixed paths, makes
another layout, signed off below.

Sign-off of 46df5da (rel2)
--------------------------

``make signoff`` of rel2 went on, after the kill above, from its saved
global routing database from 15:36, with the machine to itself but for a
CI run (``.ci/run`` from a clean clone of 6fee87e with an empty HOME,
which passed in 389 s with no warning from the wrapper). Detailed routing
took 59 minutes on 14 threads and ended with 0 violations; the sign-off
ended at 17:08. The ECO stage swapped 2 clock buffers for port-register
skew, 1 driver for slew and 15 cells for hold, and no cell for setup:

.. code-block:: text

   Routed and extracted, round 0
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow              3.0          0.0          5.3          0.0
   fast            223.8          0.0         -0.7         -1.2
   ...
   Saved database, timed afresh
   slow              3.0          0.0          5.2          0.0
   fast            224.0          0.0          2.4          0.0

.. code-block:: text

   SIGNOFF PASS bismite_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan flush: PASS
   floorplan check: 0 failures   (2_floorplan.odb and 4_place.odb)
   PASS vt_share: SLVT 13.3% of 63838 cells (limit 25%); L 34.6%, R 52.1%, SL 13.3%
   PASS ir_scaled: VDD 1.339% at the workload's power, 1.674% at 1.25 times (limit 3.0%)
   PASS ir_scaled: VSS 1.335% at the workload's power, 1.669% at 1.25 times (limit 3.0%)
   X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

From the sign-off's report: setup +0.0030 ns at SS in ``func`` and
``scan_capture`` (``u_tracker.g_slot[81].slot_mask[3]`` to
``u_tracker.received[2][62]``; ``scan_shift`` +0.0962), +0.1569 at TT,
+0.2240 at FF; hold +0.0024 ns at FF in every mode (``s_axi_wdata[8]``),
+0.0064 at SS, +0.0073 at TT; port registers of ``clk`` at most 40.8 ps
from the mean arrival at SS (limit 46.85, none of 1,165 over); clock pin
slew 48.1 ps at TT (limit 60), clock skew 71.9 ps; worst data slew 0.3182
ns at SS (limit 0.32); power 60.07 mW in the workload at TT, 22.83 mW of it
the macros'; IR drop 1.339% on VDD and 1.335% on VSS (limit 2.4%); LVS and
the routing checks clean; 0 judged DRC markers on the 54 windows drawn,
and 56,631 markers in the 17 rules that stock blocks break too, not
judged. ``signoff run --record`` wrote ``runs/signoff.csv`` from this run.

The setup margin is the thinnest that a signed-off build has had: 3.0 ps,
above the ECO stage's 2 ps margin, so that its setup swaps had nothing to
do. The global routing of rel2 read the same figures as that of ce2c0cd's
signed-off build (-2.4 ps setup before the ECO, 63,838 cells), but its
wires are its own (532,645 um against 532,786).

.. image:: img/release_46df5da.png
   :width: 360

The layout of 46df5da, M2 to M9 from its streamed GDS.

Routing again at a third path
-----------------------------

The rest of a rebuild, from global routing to GDS, ran once more at a
third path: a clean clone of 46df5da at a path of 31 characters, build
folder a link to ``/var/cache/route_check_build``, given copies of rel2's
databases through ``6_1_global_route.odb`` (equal byte for byte to r3's,
built at a path of 38 characters) and their stage keys, then ``make gds``
(detailed routing, the ECO stage, fill, GDS), with the machine to itself,
17:15 to 18:17. Detailed routing went through the same violation counts
(30,855, 6,718, 5,693, 319, 48, 5, 5, 0) and, compared with rel2:

.. list-table::
   :header-rows: 1

   * - output
     - route check against rel2
   * - ``6_2_route.odb``, ``6_3_eco.odb``, ``6_final.odb``,
       ``6_final.def``, ``6_final.v``
     - equal byte for byte
   * - ``6_3_eco.spef``, ``6_final.spef``
     - equal but for the ``*DATE`` line
   * - ``6_final.gds``
     - 1,266 bytes differ, all in the library's and structures' time
       stamps; KLayout's ``LayoutDiff`` finds the two layouts equal
   * - ``reports/6_3_eco.rpt``, ``reports/6_final.rpt``
     - equal line for line

Together with the builds above: synthesis through global routing repeated
at paths of 10 and 38 characters, and global routing through GDS at paths
of 10 and 31 characters, on one machine at a fixed thread count. So the
signed-off layout of 46df5da was rebuilt from committed files at other
paths, equal but for time stamps, in two parts; one unbroken second build
from an empty folder to GDS at another path was not run, nor a rebuild on
another machine.

An unbroken second build at another path
----------------------------------------

``make signoff`` in a clean clone of 18ac813 (whose flow files are those of
46df5da; the commits between change records, the README, and the
sign-off configuration's planted faults from d44e0bf were not yet in) at
``/work/release_run_c``, a path of 24 characters, with ``build/`` a link to
the empty folder ``/var/cache/rel3_build`` (run ``rel3``), from 18:36 to
20:21 for synthesis to GDS. The machine was shared with the ECO trials of
:doc:`eco_margins`, a CI run and bench runs; the thread counts were the
flow's own (8, and 14 for detailed routing and the ECO stage). Detailed
routing went through the same violation counts as rel2's. Compared with
rel2 (``/work/rel2``, 10 characters):

.. list-table::
   :header-rows: 1

   * - output
     - rel3 against rel2
   * - ``1_synth.v``, ``2_scan.v``, every stage database from
       ``2_floorplan.odb`` to ``6_final.odb``, ``6_final.def``,
       ``6_final.v``, ``scan_chains.txt``, ``bumps.txt``
     - equal byte for byte
   * - ``6_3_eco.spef``, ``6_final.spef``
     - equal but for the ``*DATE`` line
   * - ``6_final.gds``
     - 1,266 bytes differ, all of them in 211 library and structure
       header records (BGNLIB, BGNSTR), which carry the time stamps; every
       other record is equal, and KLayout's ``LayoutDiff`` finds the
       layouts equal (211 cells each)
   * - ``reports/6_3_eco.rpt``, ``reports/6_final.rpt``
     - equal

So one unbroken build from an empty folder at another path gave the
signed-off layout of 46df5da again, equal but for time stamps. The sign-off
command had started on rel3's GDS and was stopped after its first checks,
so that its run would not meet the next build's detailed routing in memory;
rel3 has no sign-off run and no own checks of its own, and its layout's
figures are rel2's by equality. A rebuild on another machine was not run.

A new setting moved the clock tree again
----------------------------------------

Commit 0e553c5 adds two settings of the ECO stage, ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` (:doc:`eco_margins`), which ``flow/backend.mk`` exports
and ``flow/eco.tcl`` reads as ``env(NAME)``. ``flow/openroad_fixed.sh``
passes every variable that a project script names so to every OpenROAD
stage, so from 0e553c5 on each stage's environment holds two more
variables. The release build of 0e553c5 (rel4, below) was equal to rel2's
byte for byte through ``4_place.odb``, and its ``5_1_cts_tree.odb``,
``5_cts.odb`` and ``6_1_global_route.odb`` differed: 63,806 cells at
global routing against 63,838, setup at SS +2.6 ps after the global
routing repair against -2.4 ps. The clock tree stage's scripts and inputs
had not changed.

To find the cause, the clock tree stage ran once more at 0e553c5 in the
scratch clone ``/var/cache/eco_try`` on a copy of rel2's build folder, with
the two ``export`` lines taken out of its ``flow/backend.mk`` (so the two
variables were unset): its ``5_1_cts_tree.odb`` and ``5_cts.odb`` were equal
to rel2's byte for byte. So the clock tree stage still follows the
environment's contents, beyond the paths and addresses that the wrapper
fixes: any new variable that a project script reads changes the layout
from the clock tree on. A fixed-size environment (padding the block that
the wrapper passes) might remove this; it was not tried, since it would
move the layout again and need another whole build and sign-off. Until
then, a build repeats another only at the same commit's settings.

Sign-off of 0e553c5 (rel4)
--------------------------

``make signoff`` in a clean clone of 0e553c5 (the ECO margins of
:doc:`eco_margins`) at ``/work/release_d``, with ``build/`` a link to the
empty folder ``/var/cache/rel4_build``: synthesis 20:12, detailed routing
20:49 to 21:52 (its first passes beside a scratch clock tree run, the rest
alone; violations 31,019 at the first pass, then down to 0), the ECO stage
to 22:02, GDS at 22:06, the sign-off command to 22:29 on an otherwise idle
machine, and the own checks after it. Its layout is not rel2's: the clock
tree stage followed the two new variables in its environment (above, "A
new setting moved the clock tree again").

The ECO stage's report::

   Routed and extracted, round 0
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow              4.4          0.0          1.8          0.0
   fast            223.2          0.0         -0.8         -1.3
   pins over the slew limit 4, over the capacitance limit 0
   port-register skew: 2 clock buffers swapped; worst of 1749 port registers 44.8 ps from the mean, 0 over the 44.9 ps target
   slew: 1 drivers swapped, 0 pins over the limit left
   setup: 16 cells swapped, 0 endpoints under the 20.0 ps margin left
   hold: 98 cells swapped, 3 endpoints under the 6.0 ps margin left
   cells by flavour: SL 8579 (13.4%), L 21930, R 33295
   6_3_eco: 63806 cells, 10983 buffers (1430 clock, 3019 hold, 3008 of them delay cells), cell area 10269 um2, 54.3% of the rows
   Saved database, timed afresh
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             21.6          0.0          6.2          0.0
   fast            223.2          0.0          2.3          0.0

All 16 setup swaps were R to L. The sign-off and the own checks::

   SIGNOFF PASS bismite_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   scan flush: PASS   (16 chains, 72 bits each, 0 wrong)
   floorplan check: 0 failures   (2_floorplan.odb and 4_place.odb)
   PASS vt_share: SLVT 13.4% of 63806 cells (limit 25%); L 34.4%, R 52.2%, SL 13.4%
   PASS ir_scaled: VDD 1.337% at the workload's power, 1.671% at 1.25 times (limit 3.0%)
   PASS ir_scaled: VSS 1.324% at the workload's power, 1.655% at 1.25 times (limit 3.0%)
   X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

The planted faults count now (``faults``: 7 of 7 caught). From the
sign-off's report: setup +0.0216 ns at SS in ``func`` and ``scan_capture``
(``u_tracker.lane_pass`` to ``g_lane[0].u_lane.a_color_word[44]``;
``scan_shift`` +0.1048), +0.1571 at TT, +0.2236 at FF; hold +0.0023 ns at
FF in every mode (``s_axi_wdata[8]``, as in rel2), +0.0049 at SS
(``ret_slot[7]``), +0.0072 at TT; port registers of ``clk`` at most 44.84
ps from the mean arrival at SS (limit 46.85, none of 1,165 over:
``u_ingress.beat_data[239]``); clock pin slew 50.2 ps at TT (limit 60),
clock skew 73.8 ps; worst data slew 0.3171 ns at SS (limit 0.32); power
60.10 mW in the workload at TT, 22.83 mW of it the macros'; IR drop 1.337%
on VDD and 1.324% on VSS (limit 2.4%); LVS, the GDS checks and the routing
checks clean; 0 judged DRC markers, and 56,371 markers in the rules that
stock blocks break too, not judged; 63,806 cells, wire 532,494 um.
``signoff run --record`` wrote ``runs/signoff.csv`` from this run.

Against rel2, setup at SS gained 18.6 ps (+3.0 to +21.6), and the ECO
stage's setup figure equalled the sign-off's to 0.1 ps. Hold at FF is the
same port path, 2.3 ps against 2.4, which no swap can mend
(:doc:`eco_margins`). Hold at SS fell from 6.4 to 4.9 ps: the ECO stage read
6.2 ps at SS, so on ``ret_slot[7]``, a port path, the stage and the
sign-off differ by 1.3 ps; why was not examined. The port-register skew
rose from 40.8 to 44.8 ps on this layout's own tree, inside the stage's
44.9 ps target. All four are written down as thin.

.. image:: img/release_0e553c5.png
   :width: 360

The layout of 0e553c5, M2 to M9 from its streamed GDS.

A second build of 0e553c5
-------------------------

``make gds`` in a clean clone of 0e553c5 at ``/work/rep5`` (10 characters,
against rel4's 17), with ``build/`` a link to the empty folder
``/var/cache/rep5_build`` (run ``rep5``), from 22:37, alone on the machine.
Its ``1_synth.v``, ``2_scan.v`` and every stage database from
``2_floorplan.odb`` through ``6_1_global_route.odb`` (23:10) are equal to
rel4's byte for byte, and so is the global routing stage's report. So with
the same settings the clock tree stage gave the same tree at another path;
it is only a change of the environment's contents that moves it.
The rest of rep5 ran on to GDS at 00:24 (detailed routing 23:10 to 00:11,
through the same violation counts as rel4's). Against rel4:
``6_2_route.odb``, ``6_3_eco.odb``, ``6_final.odb``, ``6_final.def``,
``6_final.v``, ``scan_chains.txt`` and the ECO and final reports are equal
byte for byte, both SPEF files equal but for the ``*DATE`` line, and the
GDS differs in 1,752 bytes, all in its 219 library and structure header
records (the time stamps); KLayout's ``LayoutDiff`` finds the layouts
equal. So the signed-off layout of 0e553c5 was rebuilt, unbroken and from
an empty folder at another path, equal but for time stamps. rep5 ran no
sign-off of its own; a rebuild on another machine was not run.
