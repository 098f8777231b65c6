Third route: port buffers, grid straps at the macros, and the first ECO
=======================================================================

``make signoff`` from a clean clone, with the trial's settings for a
session's time (``DROUTE_END_ITER=0 ROUTE_KEEP_VIOLATIONS=1 ECO_ROUNDS=1
ECO_ROUTE_KEPT=0 ECO_ANTENNA_ROUNDS=0``): the router stops after its first
iteration and keeps its violations, and the ECO stage makes one timing round
without routing those violations again. The frozen RTL; the back end changed
for the trial's misses (:doc:`signoff_trial`).

Which commit ran which stage
----------------------------

The clone was pulled forward while it ran, each time before the changed stage
started, and every stage ran once on the content named here (the content keys
of ``flow/flow.mk`` rerun a stage only when its inputs change):

* synthesis, floorplan, grid and placement: commit aa5c322;
* stitching, clock trees and global routing: commit d0eb964, after three
  stops on the way, each fixed at its cause (below);
* detailed routing: commit a16ad6d;
* the ECO stage without changes (``ECO_ROUNDS=0``), fill and GDS: commit
  c3b2852;
* the sign-off command: commit 41da298.

Commit a16ad6d also connects the port buffers' supply pins in the stitch
stage, so a clean run of it reruns from stitching; this run connected them
in its ECO stage instead.

Changes, each for a miss of the trial
-------------------------------------

**Port buffers.** The trial's ``electrical`` check found 21 ports wired
straight to logic. The stitch stage now runs ``buffer_ports`` on inputs and
outputs (clock ports aside): 390 input and 577 output ``BUFx2`` cells. They
are marked dont_touch, so that setup repair can't remove them. Three stops
followed, each fixed at its cause:

* the clock tree stage's scan reorder stopped on ``[ERROR ODB-0370] Attempt
  to disconnect term A of dont_touch instance output7747``: the chain's last
  link goes into the ``scan_out`` port's buffer. The reorder lifts the mark
  for that reconnection (commit dd2090c);
* the stop had left the chain list that the stage rewrites with its header
  only, and the rerun reordered no chain (``scan reorder: 0 chains``). The
  reorder now reads the stitching's own copy, ``scan_chains_stitched.txt``,
  and stops on an empty list (commit b481b11);
* hold repair stopped on ``[ERROR RSZ-3009] insert_buffer failed on
  drvr_pin 'desc_data[4]'`` after ``insertBufferBeforeLoads: no loads
  specified``: the port's only load was a dont_touch buffer. Hold repair
  now runs with the marks lifted (``flow/port_buffers.tcl``, commit
  d0eb964).

The global routing stage then warned ``[WARNING ODB-0383] output7852 is
marked do not touch and will be skipped in global connections`` 967 times: a
database query found all 967 buffers with both supply pins unconnected.
The stitch, ECO and finish stages now connect them with the marks lifted
(commit a16ad6d).

**Grid at the macros.** The trial's worst drop on VSS was on the rail just
under the macro row (y = 54.0 um, from x = 140 to 150 um), and on VDD at a
row's end beside a macro's pins (the BUFx8 that clocks the macro, at
x = 135.9 um, y = 87.2 um). A query of the trial's grid found the M5 straps
stopping 0.3 to 0.5 um short of that rail at the macro halo, and the row
ending 5.3 um past its last VDD strap. The macro grid's halo, where the core
straps stop, is now 0.3 um instead of 1.08, and each macro side that rows
end against gets an M5 strap of each rail 0.4 and 0.66 um inside the rows'
end, joined to every rail of its net and to the M6 straps by the grid's own
vias (commit aa5c322). The grid stage printed::

    pdn: 16 straps at 9 row ends beside macros, 2 left out
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

and the same query then found 7 vias from the straps into the VSS rail at
y = 54.0 um east of x = 137 um, where it had found 3.

**Slew margins.** 51 scan enable pins of the write queue missed the 0.32 ns
slew limit at SS after extraction. The routing stage's repair now keeps 20%
slew and 10% capacitance margins.

**Delay cells for hold.** Hold repair alone may use the kit's HB delay
cells. It used none: the clock tree stage's count below has 0 delay cells
among its 3,791 hold buffers, all ``BUFx2_ASAP7_75t_R``. Why the resizer
passes them over was not found in this session; two test repairs on the
clock tree database, one with the cells freed before any timing, were
stopped unfinished to leave the cores to the router.

**Threads.** Detailed routing and the ECO run alone (two routers exceed the
machine's memory), so they take 14 threads; every other stage keeps 8.

Clock trees
-----------

The trees came out as in :doc:`route_second` to the tenth of a picosecond
(``clk`` 385.5 ps mean and 61.0 ps skew at SS, 244.6 and 57.7 at FF;
``axi_clk`` 4.4 ps from ``clk`` after 12 root buffers). The port buffers
halved the fast corner's hold TNS before repair and cut the hold buffers by
348::

    Before repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow           -165.5      -5245.8        -58.9     -11058.1
    fast            197.1          0.0        -57.7     -21651.2
    After repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -2.6         -4.7         10.7          0.0
    fast            202.4          0.0          3.7          0.0
    5_cts: 64249 cells, 11412 buffers (1800 clock, 3791 hold, 0 of them delay cells), cell area 10321 um2, 54.6% of the rows

Global route
------------

No overflow, and inside the convergence gate::

    Global route
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -72.6     -15656.3        -26.0       -100.0
    fast            195.1          0.0        -38.9      -9243.3
    hold mended at 7 pins
    Global route after repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -8.0         -8.0         12.2          0.0
    fast            202.6          0.0          0.0          0.0
    Clock trees at global route
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     401.4     400.3     402.3      2.0
    slow     clk         10716     401.7     373.1     451.9     78.8
    fast     axi_clk       100     236.0     234.9     236.9      2.0
    fast     clk         10716     256.9     237.0     300.8     63.8
    6_1_global_route: 66515 cells, 13674 buffers (1800 clock, 5753 hold, 0 of them delay cells), cell area 10499 um2, 55.5% of the rows

Setup at global route is 14 ps better than in :doc:`route_second` (-8.0
against -21.9 ps) and the hold buffers 73 fewer. ``tools/hold_census.tcl``
counts them per 10 um bin: 1,168 stand in the column against the notch's
west-facing edge (x = 100 to 110 um, y = 90 to 150 um), against about 1,350
before, so the crowd there thinned by an eighth only::

     140    2    0   23   49   33   37   38   32   22   45  278    0    0    0    0    0    0    0
     130   26    9    2    6   10    6    4    5    4    7  255    0    0    0    0    0    0    0
     120   20    4    1    2   17   11    5    2   11   22  181    0    0    0    0    0    0    0
     110   11   10    5   19    6    2    3   12   17   32  168    0    0    0    0    0    0    0
     100   47    9   30   29   30   33   48   48   25   34  180    0    0    0    0    0    0    0
      90   29    2   20   40   54   65   72   67   41   25  106    0    0    0    0    0    0    0
      80    2    4   24   62    .    .  112    .    .   37    .    .   26   60    .   11   14    .
      70    9    7   15  118    .    .  103    .    .   17    .    .   60   84    .   99  146    .
      60    4    0   21  270    .    .   73    .    .   41    .    .  131   86    .  187   78    .

Detailed route
--------------

The router's first iteration took 26 minutes on 14 threads (53 on 8 in
:doc:`route_second`), at a peak of 25.1 GB, and left about as many
violations as before, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 31809.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    398      0    310      0     44      0     11      0
    EOL                  0   1743      0    434      0    282      0     27      0      2      0      0
    Metal Spacing     1015    833      0   2019      0    457      0    201      0      5      0      0
    Recheck             13   3913      0   2613      0    746      0    193      0     33      0      6
    Short                0   2948    113    878     27    508     41    190      6     50      2      8
    eolKeepOut           0   8937      0   1442      0   1214      0    141      0      6      0      0
    [INFO DRT-0267] cpu time = 05:46:22, elapsed time = 00:26:01, memory = 22356.61 (MB), peak = 25104.37 (MB)

The port buffers, the thinner crowd at the notch and the extra straps left
the count where it was: the first iteration is not what holds the route
back. What the later iterations make of it is still unmeasured, since no run
has let them go on.

ECO
---

The ECO stage ran for the first time. On the routed and extracted database
it found, before any change::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -51.2      -4047.2          8.5          0.0
    fast            213.8          0.0         -6.7        -52.6

Its first try stopped in round 1 on ``[ERROR STA-0574] -droute_end_iter
'$::end_iteration' is not a positive integer``: OpenROAD's ``tee`` takes
the router's command as a list and substitutes nothing in it (fixed in
commit ea67c5e). Rerun from the routed database (``make signoff -o
build/flow/6_2_route.odb``, since commit a16ad6d's stitch stage would
otherwise have rerun every stage after it), round 1 repaired setup at 373
endpoints (139 cells resized, 8 buffers, one clone) to a worst slack of
+0.06 ps on the extracted wires, where new nets carry wire-load estimates
(``[WARNING EST-0027]``), and hold with 146 buffers to +5 ps; 285 cells
were new, changed or moved and 734 nets lost their wires. The router then
stopped on ``[ERROR DRT-1231]`` at six flop D pins that the round had not
touched, among them ``u_staging.u_bank3_lo.read_data[12]`` and
``g_lane[0].u_lane.a_alpha_base[6]``, the same pins as in a test ECO on the
trial route. The stage removed the wires of the 30 nets on those six cells
and ran the router again, as it should::

    round 1: DRT-1231 on 6 pins, wires of 30 nets removed, routed again

That second pass had covered 10% of the die after 4.6 minutes. At that pace
the ECO, fill and the whole sign-off would not have finished inside the
session, so the ECO was stopped there, unfinished, and the stage ran again
with ``ECO_ROUNDS=0``: it extracts and reports, and changes nothing. The
sign-off below is therefore of the routed database without the ECO's
repair. Whether the rerouted pass clears DRT-1231 at those six pins is not
known yet.

Fill, GDS and the stops on the way
----------------------------------

The finish stage ran as it stands. Streaming stopped once on ``ERROR:
RuntimeError: Cannot determine format from filename in Layout.write``: the
recipe wrote to ``6_final.gds.partial``, and KLayout takes the format from
the name's ending; it now writes ``6_final.partial.gds`` (commit c3b2852).
The first sign-off run then found no ``build/views/fakeregfile_128x64.lib``:
the ``signoff`` rule of ``flow/backend.mk`` names the macro's run-time view
as a prerequisite, and the Makefile defined its name only after including
that file, so make read it empty (commit 41da298 defines it first; the
earlier trial had found the view left by another target). While streaming,
KLayout warned 61 times ``Joining path (or parts of it) because of
short-edged begin or end segments`` on M2; see LVS below.

Sign-off
--------

``signoff run signoff/bismite_tdr.toml --out build/signoff/full -j 14
--record``, from ``make signoff``, in 42 minutes::

    SIGNOFF FAIL bismite_tdr (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, corners, parasitics, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check in the "failed" list failed on one item only, ``nothing fails
under the pending row ...: remove the row``: each passed on this database,
and its row has gone from ``signoff/pending``. ``lock`` is not applicable in
a clone outside the project's working folder, where the locked limits are
not beside it. The open checks, with their lines:

* **slack**: ``setup/func/SS: -0.051172 ns, u_tracker.lane_pass$_SDFFE_PP0P_/QN
  to g_lane[0].u_lane.a_color_index[0]$_DFF_P_/D; 256 of 22525 endpoints
  miss, by 4.047 ns in all`` (``scan_capture`` the same); ``hold/func/FF:
  -0.009639 ns, desc_data[1] to u_desc_intake.alloc_descriptor[1]$_DFF_P_/D;
  32 of 22521 endpoints miss, by 0.09217 ns in all`` (each mode the same).
  These are the ECO stage's round-0 figures, which the stopped round had
  repaired on the extracted wires.
* **electrical**: ``slew/func/SS: 25 pins over; worst _101837_/A 0.3607 ns
  (at most 0.32)``, 18 pins at FF (worst 0.330 ns) and 2 at TT (0.3203
  ns), in every mode. The port buffer item passes: every port has its
  buffer.
* **ir**: ``drop/VDD: 2.5964 % (at most 2.4), 18.2 mV at
  clkbuf_4_15__f_clk_regs (105.894, 92.61)``; ``drop/VSS: 2.1469 %, 15 mV
  at clkbuf_3_7_0_clk_regs (105.894, 92.34)`` passes. The trial read 2.80%
  and 2.85%. The worst cells are now clock tree buffers beside the notch's
  inner corner, where the nearest bumps stand over the notch and feed
  nothing.
* **clocks**: ``slew/func/TT: 114.75 ps (at most 60),
  u_ingress.g_bank[2].g_entry[0].data[12]$_DFF_P_/CLK; 132 of 10816 pins
  over``, in each mode; insertion, skew and the port-path registers pass.
* **lvs**: ``1724 shorts: net8019 to tex_data[326], VDD to VSS to _000025_
  to _000028_, ...``, from the router's first iteration, and ``31 wires, vias
  or pins of the database are missing from the GDS: on M2 at 39.894 3.123
  um, ...``, which goes with the 61 joined paths above.
* **drc**: 19 of 21 items fail, with the router's violations
  (``V1.M2.EN.2`` 16,655, ``M3.S.6`` 2,059, ``M2.S.6`` 392, ``M4.AUX.3``
  140 and more) and the 31 missing wires.
* **routing**: 42 of 46 items fail with the router's violations
  (``Corner_Spacing`` 8,058 on M3, 2,479 on M4, 1,549 on M2 and more).

Worst slack per mode and corner from the ``slack`` check's items (ns)::

    mode          corner   setup      hold
    func          SS      -0.0512    +0.0085
    func          TT      +0.1494    +0.0048
    func          FF      +0.2153    -0.0096
    scan_shift    SS      +0.0223    +0.0085
    scan_shift    TT      +0.2319    +0.0048
    scan_shift    FF      +0.3360    -0.0096
    scan_capture  SS      -0.0512    +0.0085
    scan_capture  TT      +0.1494    +0.0048
    scan_capture  FF      +0.2153    -0.0096

Power at the sustained workload (``func``, TT) is 59.75 mW: 21.21 mW
internal, 15.89 switching, 0.16 leakage in the cells (10.49 of it in the
clock network), and 22.83 mW in the macros.

``sdc``, ``constrained``, ``exceptions``, ``bench``, ``coverage``,
``mutants``, ``design``, ``size`` and ``goals`` passed. The recorded figures
went to ``runs/signoff.csv``: among them 58,607 cells at synthesis, 10,499
um2 of cells, 546,580 um of wire, 59.753 mW at the sustained workload, 69,302
timed endpoints.

The own checks
--------------

``make signoff`` then started the project's own checks, whose scan flush
depends on the chain list of the clock tree stage. That list had been
written over by a stitch stage that a content key started (the pulled
commit a16ad6d changed the stitch stage), so the own checks' make began to
rebuild the clock trees; it was stopped, and the own checks ran on the final
database with the stages marked as made (``make -k scan-flush
floorplan-check own-checks -o build/flow/5_cts.odb ...``). The chain list
they read has each chain's flops in the stitching's order, not the clock
tree stage's; the scan flush reads only each chain's index, domain, length
and inversion from it, which the reorder keeps.

Their lines::

    scan flush: PASS                       (16 chains, 72 bits each, 0 wrong)
    ok   utilization: 52.94% of the L's 21927.2 um2 core at the floorplan
    floorplan check: 0 failures
    PASS vt_share: SLVT 12.2% of 66515 cells (limit 25%); L 28.7%, R 59.1%, SL 12.2%
    FAIL ir_scaled: VDD 2.596% at the workload's power, 3.245% at 1.25 times (limit 3.0%)
    PASS ir_scaled: VSS 2.147% at the workload's power, 2.684% at 1.25 times (limit 3.0%)
    X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

Next
----

* Let the router iterate: its first iteration now takes 26 minutes on 14
  threads, and no run has measured the later ones on this design. Start it
  early in a session, from a clean ``make signoff`` of the current commit.
* Finish the ECO round: the rerouted pass after DRT-1231 was stopped at 10%.
* Hold delay cells: set ``set_opt_config -disable_buffer_pruning`` around
  hold repair. A public OpenROAD issue, "Unable to repair hold after #7915"
  (The-OpenROAD-Project/OpenROAD), reports that the resizer's buffer pruning
  drops delay buffers from hold repair and names that option as the way
  round it. ``report_buffers -filtered`` on this run's globally routed
  database, with the delay cells freed (a script run by hand), agrees: by
  default it keeps HB2xp67 and HB3xp67 among ten buffers and reports
  ``BUFx2_ASAP7_75t_R is the buffer chosen for hold fixing``; with the
  option set, ``All 40 buffers are available because buffer pruning has been
  disabled`` and its hold buffer list begins with HB4xp67, HB3xp67, HB2xp67
  and HB1xp67. No hold repair has run with the option yet.
* VDD drop at the notch's inner corner, where the clock tree's upper
  buffers stand: more M8 and M9 there, or the tree's root away from it.
* Clock pin slew at TT behind the write queue's clock gates.
* The 31 M2 wires lost between the DEF and the GDS: read the joined paths
  at the reported points.
* The chain list: a clean run rewrites it in the clock tree stage's order.

Later iterations: the route converges
-------------------------------------

The router ran again on the same global-route database, this time with its
later iterations (``make route -o build/flow/6_1_global_route.odb
DROUTE_END_ITER=30 ROUTE_KEEP_VIOLATIONS=1`` in the clone, at commit
68d2c37). It converged after eight iterations::

    iteration              violations   minutes
    0                          31,809      45.1
    1                           7,346      58.9
    2                           6,390      48.3
    3                             271      27.3
    4                              24      11.5
    5 (guide tiles)                 3       1.4
    6 (guide tiles)                 3       0.1
    7 (stubborn tiles)                0       6.3
    [INFO DRT-0267] cpu time = 39:09:42, elapsed time = 03:19:01, memory = 24778.51 (MB), peak = 29651.84 (MB)
    detailed route: 0 violations after at most 30 iterations
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

544,756 um of wire, most of it on M3 (188,435 um), M4 (131,357) and M2
(111,162); 12,429 um on M7. The iterations took longer than the router
alone would: on 14 threads beside it ran the fourth route's stages (at 2,
then 8 niced threads), the scratch trials of :doc:`trials_fourth`, and for
about half an hour a stray start of the sign-off command with 8 jobs, which
a dry run of ``make signoff`` (``make -n``) set off, since that recipe's
``$(MAKE)`` line runs even under ``-n``. That start also emptied this run's
sign-off folder; its figures stand in ``runs/signoff.csv`` and above. The
first iteration took 45 minutes against 26 alone.

So the first-iteration violations of the earlier routes were never a wall:
iterations 1 and 2 are the long ones, and from iteration 3 on the count
falls by a factor of ten each time.

ECO stage, fill, GDS and sign-off on the converged route
--------------------------------------------------------

In the clone at commit b1efa96, with ``ECO_ROUNDS=0 ECO_ANTENNA_ROUNDS=0
ECO_ROUTE_KEPT=0`` (for the session's time): the ECO stage extracted the
wires and reported, and changed nothing::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -71.1      -4832.6         11.5          0.0
    fast            210.3          0.0         -4.8        -32.3
    Clock trees after the ECO
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     386.6     385.8     387.4      1.6
    slow     clk         10716     375.2     344.6     435.9     91.2
    fast     axi_clk       100     227.7     226.9     228.7      1.8
    fast     clk         10716     239.6     219.5     288.6     69.0

The converged wires read 20 ps worse for setup than the first iteration's
(-51.2 ps), and hold 2 ps better.

``make gds`` then said nothing to do: the finish stage had written a new
final DEF, but make had read the DEF's time before that stage ran, since the
DEF was a target without a recipe, and took the old GDS as up to date. A
sign-off started on that GDS was stopped, the GDS was streamed again by its
own target, and commit 9f4efbc makes the DEF, the netlist and the chain list
grouped targets of their stages (a two-rule test makefile shows the old form
skipping the dependant and the new one remaking it). KLayout now warned 6
times about joined paths, against 61.

``signoff run signoff/bismite_tdr.toml --out build/signoff/full -j 12
--record`` took 51 minutes::

    SIGNOFF OPEN bismite_tdr (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* **slack**: ``setup/func/SS: -0.07105 ns, u_tracker.lane_pass$_SDFFE_PP0P_/QN
  to g_lane[0].u_lane.a_color_index[0]$_DFF_P_/D; 286 of 22525 endpoints
  miss, by 4.833 ns in all`` (``scan_capture`` the same, ``scan_shift``
  +0.019 ns); ``hold/func/FF: -0.007064 ns, desc_data[1] to
  u_desc_intake.alloc_descriptor[1]$_DFF_P_/D; 22 of 22521 endpoints miss``
  (every mode). TT passes (+0.144 ns setup, +0.004 ns hold).
* **electrical**: ``slew/func/SS: 48 pins over; worst _101837_/A 0.3681 ns``,
  29 at TT (0.3391 ns), 74 at FF (0.3561 ns).
* **clocks**: ``slew/func/TT: 124.63 ps (at most 60),
  u_ingress.g_bank[2].g_entry[0].data[12]$_DFF_P_/CLK; 120 of 10816 pins
  over``; skew 85.4 ps and port-register skew 45.4 ps (limit 46.85) pass.
* **ir**: ``drop/VDD: 2.5961 % (at most 2.4), 18.2 mV at
  clkbuf_4_15__f_clk_regs (105.894, 92.61)``; VSS 2.1457% passes. The grid
  is the one of the first pass; :doc:`trials_fourth` has the change.
* **power**: 59.72 mW at TT on the workload, 22.83 mW of it the macros.
* **lvs**: no short and no open; ``gds/wires: 5 wires, vias or pins of the
  database are missing from the GDS: on M2 at 50.736 10.305 um, ...``. Each
  of the five sits at the end of a DEF path that ends in a 3 nm segment
  with no extension, e.g. ``VIA23 ( 50730 * ) ( 50733 * 0 )``, one for each
  of KLayout's joined-path warnings but one.
* **drc**: 7 of 9 judged items fail: ``V1.M2.EN.2`` 16,040, ``M3.S.6``
  1,797, ``M2.S.6`` 360, ``V1.S.3`` 31, ``M2.S.2`` 2, ``M4.S.2`` 2, and the
  five wires above; 43,535 markers in 20 rules that stock blocks break too
  are not judged.
* **routing**: 17 of 22 items fail, nearly all of them corner spacings
  (1,088 on M2, 6,630 on M3, 2,387 on M4, 210 on M5, 3 on M6), with the
  check's note ``no wire has a patch: extract_parasitics drops them, so write
  the database and the DEF before it``.

The own checks: scan flush passes on all 16 chains, the floorplan check
passes (52.94%), SLVT is 12.2% of 66,515 cells, the four-state reset
simulation passes, and ``ir_scaled`` fails on VDD (3.245% at 1.25 times)
and passes on VSS (2.682%).

The patches
-----------

The routed database's DEF holds 131,337 ``RECT`` records, the final one's
1,014: the ECO stage ran ``extract_parasitics`` on its own database and
saved it afterwards. Commit af02a07 extracts from a copy in an OpenROAD
process of its own. That stage, then the finish stage, ran on the converged
database in a scratch folder (``ECO_ROUNDS=0``): the final DEF kept all
131,337, slack came out the same (-71.1 ps setup at SS, -4.8 ps hold at FF),
and KLayout, streaming it with the GDS recipe's own commands, gave no
joined-path warning. ``signoff run --only routing,drc,lvs`` on that
database, in a clone of commit af02a07 with its own output folder:

::

    FAIL  lvs          7 of 8 items passed, 328 s
            fail pending/*: nothing fails under the pending row bismite_tdr:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 1108 s
            fail pending/*: nothing fails under the pending row bismite_tdr:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1741 s
            fail pending/*: nothing fails under the pending row bismite_tdr:drc: remove the row
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 44392 markers lie in 18 rules that stock blocks break too, and are not judged

Every item of the three checks passes but the pending row's own: with the
patches, the routing check finds no violation, the deck none of its judged
rules on the 54 windows that it drew (``V1.M2.EN.2`` and the corner spacings
were the missing patches' end caps and fills), and LVS no short, no open and
no wire of the database missing from the GDS. Their rows have gone from
``signoff/pending``. This was a scratch composition (the committed ECO and
finish stages on the converged database, the GDS recipe's commands by hand,
three checks of the sign-off), not a ``make signoff`` run; the next whole run
will show it again.
