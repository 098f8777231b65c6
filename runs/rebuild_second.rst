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
     - 01:52
     - converged to 0 violations in eight passes, with other wires than
       both earlier routes (below)
   * - ECO stage, fill, final views, GDS
     - 01:55, 01:57, 02:00
     - the ECO stage's figures below
   * - ``signoff run`` and the own checks
     - 02:38
     - SIGNOFF FAIL: setup at SS short by 2.3 ps on one endpoint; every
       other check passed

So ``make signoff`` from an empty build folder took 2 h 18 min on the idle
machine. Detailed routing took 55 minutes on 14 threads (CPU time 10 h 54
min, peak 28.6 GB), where the signed-off route took 2 h 51 min and the
first rebuild 3 h 12 min, both on 14 threads beside other work; the
stages through global routing took 37 minutes, against 113 for the first
rebuild.

Detailed routing
----------------

The first pass differs from both earlier routes, from its first count
on::

    this run                                  first rebuild                             signed-off run
    Completing 30% with 6770 violations.      Completing 30% with 6912 violations.      Completing 30% with 6831 violations.
    Completing 100% with 23084 violations.    Completing 100% with 23073 violations.    Completing 100% with 22990 violations.
    Number of violations = 31300.             Number of violations = 31076.             Number of violations = 31070.

    pass          0       1       2     3    4   5   6   7
    this run 31,300   6,434   5,570   237   18   8   8   0
    rebuild  31,076   6,408   5,501   334   24   6   6   0
    signed   31,070   6,445   5,544   334   40  12  12   0

    this run: Total wire length = 532785 um.  Total number of vias = 821792.

Is the router itself unrepeatable, or did it read another database? The
first pass was run once more, on 14 threads, on a copy of this run's
global routing database (``DROUTE_END_ITER=0``, stopped after the pass,
beside the sign-off's last two timing jobs), and it gave the same counts
at every tenth and the same total::

    Completing 30% with 6770 violations.
    Completing 60% with 12960 violations.
    Completing 80% with 18411 violations.
    Completing 100% with 23084 violations.
    Number of violations = 31300.

So on one database the router repeats itself, as far as this pass goes,
and the three routes differ because their global routing databases
differ. For the first rebuild that difference was traced to the order in
which the clock tree stage's timing repair deleted and added cells
(:doc:`rebuild_empty`); the two earlier databases no longer exist, so this
run's could not be compared with them. One pass on one database is the
whole of this test: the later passes were not repeated.

Where the databases part
------------------------

A third build from an empty folder, in a clean clone of c206083 (below),
gave synthesis, floorplan, grid, placement and stitching databases equal
byte for byte to this run's, a clock tree report equal line for line, and
a ``5_cts.odb`` that holds the same cells and nets in another order: a dump
of every instance (name, master, orientation, place) and every net with its
pins, in the database's own order, differs in 5 instance lines and 8 net
lines, and once sorted only in the order of the pins on three nets
(``VDD``, ``VSS`` and ``net8674``). The cells out of place are buffers that the clock tree stage's timing repair
added (``rebuffer8656`` to ``rebuffer8672``), which fill other slots of the
database.

To see whether threads cause it, the clock tree stage was run twice more
on a copy of this run's ``4_2_stitch.odb``, each on one thread, side by
side: the two databases differ too (3 instance and 6 net lines, the same
buffers),
and their clock tree report equals the eight-thread one. So the stage's
repair leaves the database in an order that changes from run to run
whatever the thread count, with the same netlist, places and timing; the
router reads that order, and repeats itself only on one database. A step
that writes the database in a fixed order after the clock tree stage
(sorted instances, nets and pins, read back into a fresh database) might
make rebuilds repeat; it has not been written or tried.

ECO stage and the first sign-off
--------------------------------

The ECO stage as it stood at 81b272c, from the run's log::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -2.3         -2.3          5.3          0.0
    fast            223.0          0.0         -0.9         -1.4
    pins over the slew limit 2, over the capacitance limit 0
    port-register skew: 2 clock buffers swapped; worst of 1749 port registers 40.9 ps from the mean, 0 over the 44.9 ps target
    slew: 1 drivers swapped, 0 pins over the limit left
    hold: 11 cells swapped, 0 endpoints under the 2 ps margin left
    Saved database, timed afresh
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -2.3         -2.3          5.0          0.0
    fast            223.1          0.0          2.2          0.0

The stage had no setup swap: the earlier routes had left setup met. The
sign-off agreed with it to the picosecond::

    FAIL  slack        52 of 54 items passed, 507 s
            fail setup/func/SS: -0.002339 ns (at least 0), u_tracker.g_slot[81].slot_mask[3]$_DFF_P_/QN to u_tracker.received[2][62]$_DFF_P_/D; 1 of 22525 endpoints miss, by 0.002339 ns in all
            fail setup/scan_capture/SS: -0.002339 ns (at least 0), u_tracker.g_slot[81].slot_mask[3]$_DFF_P_/QN to u_tracker.received[2][62]$_DFF_P_/D; 1 of 22523 endpoints miss, by 0.002339 ns in all
    SIGNOFF FAIL bismite_tdr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: hold +2.18 ps at FF (``s_axi_wdata[8]``), +3.55 ps at
SS; port registers 40.9 ps from the mean at SS (limit 46.85); clock pin
slew at TT 47.4 ps; power 60.07 mW; IR drop 1.339%; no judged DRC
marker (56,599 stock markers not judged); LVS and routing clean.

The failing path runs from a slot mask register through twelve gates and
two placement buffers into ``received``, and six of its cells are R, the
slowest flavour (``signoff/full/timing/func/SS/setup.rpt``)::

    u_tracker.g_slot[81].slot_mask[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.1275
    _088823_/Y (OA22x2_ASAP7_75t_R)                                     0.0743
    _088831_/Y (AND5x1_ASAP7_75t_R)                                     0.0901
    _088832_/Y (AND4x1_ASAP7_75t_SL)                                    0.0358
    _088833_/Y (AND5x1_ASAP7_75t_R)                                     0.0872
    _088834_/Y (OR3x1_ASAP7_75t_R)                                      0.0426
    _088835_/Y (OA21x2_ASAP7_75t_R)                                     0.0506
    _088842_/Y (AOI21x1_ASAP7_75t_R)                                    0.0221
    ...
    -0.0023   slack (VIOLATED)

The fix belongs in the ECO stage, which already mends hold, slew and
port skew by swaps that keep every wire: at ce2c0cd it also mends setup.
An endpoint under 2 ps gets, one at a time, the swap on its worst path
that gains it most, R to L before L to SL, each kept only while hold
through the cell stays at or above 2 ps. On this route::

    setup: 1 cells swapped, 0 endpoints under the 2 ps margin left
    setup swap: _088833_ R to L, +20.2 ps at its endpoint
    hold: 11 cells swapped, 0 endpoints under the 2 ps margin left
    cells by flavour: SL 8525 (13.4%), L 22056, R 33255
    Saved database, timed afresh
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              8.3          0.0          5.0          0.0
    fast            223.1          0.0          2.2          0.0

The own checks of that first ``make signoff`` ran after the change had
been saved: its own ``make`` call for them found the ECO stage's inputs
changed and ran the ECO, fill and final views again, so its scan flush,
floorplan, SLVT share and four-state checks read the mended layout and
its IR check the first sign-off's report. All of them passed.

Second sign-off
---------------

``make signoff`` at ce2c0cd found every stage up to date by its content
keys (the ECO, fill, final views and GDS had been made from ce2c0cd's
files by the first run's own checks, above) and ran the sign-off command
and the own checks, in 29 minutes::

    PASS  slack        54 of 54 items passed, 467 s
    SIGNOFF PASS bismite_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan flush: PASS
    ok   utilization: 52.94% of the L's 21927.2 um2 core at the floorplan
    floorplan check: 0 failures
    PASS vt_share: SLVT 13.4% of 63838 cells (limit 25%); L 34.6%, R 52.1%, SL 13.4%
    PASS ir_scaled: VDD 1.339% at the workload's power, 1.673% at 1.25 times (limit 3.0%)
    PASS ir_scaled: VSS 1.333% at the workload's power, 1.666% at 1.25 times (limit 3.0%)
    X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

Its figures, from ``signoff/full/report.json`` and the check lines, in ns
where not stated:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func`` and ``scan_capture``
     - +0.0083 (``u_tracker.lane_pass`` to ``g_lane[6].u_lane.a_color_word[49]``)
     - +0.1547
     - +0.2231
   * - setup, ``scan_shift``
     - +0.0966
     - +0.2785
     - +0.3708
   * - hold, every mode
     - +0.0036 (``ret_slot[4]``)
     - +0.0073
     - +0.0022 (``s_axi_wdata[8]``)
   * - port registers from the mean, ``clk`` (limit 0.04685)
     - 0.0409
     - 0.0400
     - 0.0400
   * - worst slew (limit 0.32)
     - 0.3168
     - 0.2943
     - 0.3058

Clock pin slew at TT 47.4 ps (limit 60), clock skew 72.0 ps; power 60.07
mW at TT on the workload, 22.83 mW of it the macros'; IR drop 1.339% on
VDD and 1.333% on VSS (limit 2.4%); no short, no open, no routing
violation; no judged DRC marker on the 54 windows drawn (56,599 markers in
the 17 stock rules, not judged); 58,607 cells at synthesis, 63,838 placed;
532,786 um of wire and 821,792 vias. ``signoff run --record`` wrote these
figures to ``runs/signoff.csv``.

Against the signed-off layout of 7d9bd96 (:doc:`eco_reference`): setup at
SS +8.3 ps (+3.7), hold at FF +2.2 ps (+1.9), port registers 40.9 ps from
the mean (44.7), worst slew 0.3168 ns (0.3165), clock pin slew 47.4 ps
(46.1), IR drop 1.339% (1.339%).

.. image:: img/rebuild_second.png
   :width: 480

The picture is this layout, M2 to M9 from the streamed GDS
(``make layout-image``).

This layout is the project's signed-off layout from ce2c0cd on. Like the
one before it, it stands only in the build folder that made it.

Third build from an empty folder
--------------------------------

``make signoff`` in a clean clone of c206083 (the files of ce2c0cd; the
commit after it changed records only), under ``/work``, with ``build/``
linked to an empty folder, from 03:12 to 05:35 UTC: 2 h 23 min, beside the
two one-thread clock tree runs above for its first hour. Through scan
stitching its databases equal this run's byte for byte; from the clock
tree stage on they hold another order (above), and its routing is a fourth
set of wires::

    Number of violations = 31389.   (first pass; this run 31,300)
    pass          0       1       2     3    4   5   6   7
    third    31,389   6,480   5,530   256   59   8   8   0
    Total wire length = 532717 um.  Total number of vias = 821249.
    detailed route: 1 h 4 min on 14 threads, peak 28.9 GB

Its ECO stage needed no setup swap (setup +7.0 ps at SS before the swaps)
and swapped ten cells for hold; the sign-off passed::

    SIGNOFF PASS bismite_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan flush: PASS
    floorplan check: 0 failures
    PASS vt_share: SLVT 13.4% of 63838 cells (limit 25%); L 34.5%, R 52.1%, SL 13.4%
    PASS ir_scaled: VDD 1.337% at the workload's power, 1.671% at 1.25 times (limit 3.0%)
    PASS ir_scaled: VSS 1.334% at the workload's power, 1.668% at 1.25 times (limit 3.0%)
    X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

Setup +7.0 ps at SS (TT +157.8, FF +223.4; ``scan_shift`` +90.0 at SS),
hold +2.0 ps at FF (SS +5.4, TT +7.5), port registers 40.3 ps from the mean,
worst slew 0.3182 ns at SS, clock pin slew at TT 47.7 ps, clock skew 71.6
ps, power 60.07 mW, IR drop 1.337%. So a build from an empty folder at one
commit, with nothing carried over, has now reached SIGNOFF PASS; its
layout is another than the one above, and its figures are its own. Its
build folder is a second signed-off layout on the same machine; the
README's figures stay those of the run above.

