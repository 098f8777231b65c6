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
* detailed routing, ECO, fill and sign-off: commit a16ad6d.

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
