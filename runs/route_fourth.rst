Fourth route: the trials' changes, through global routing
=========================================================

``make global-route`` from a clean clone, niced beside the third route's
detailed routing, with the flow's own thread counts. Synthesis came from the
clone's first start (the same content key); floorplan, grid, placement and
stitching ran at commit b1efa96, the clock trees and global routing at
30692d8 (:doc:`trials_fourth` has the trials behind each change). Detailed
routing had started when this record was written (below); the ECO and the
sign-off have not run on this route yet.

Times: floorplan and grid 4 minutes, placement 29, stitching 3, clock trees
with repair 34, global routing with repair 39, each niced beside a router
on 14 threads.

Placement
---------

The placement stage ended at +2.5 ps of setup at the slow corner (+13.3 ps
on the third route); the grid's denser M8 and M9 are the only change ahead
of it (:doc:`trials_fourth`, "A start at two threads").

Clock trees
-----------

::

    small gated branches without a tree: 128 gates, 384 buffers and dummy loads removed
    leaf buffers moved beside their registers: 67
    gated branches: 347 delay buffers (BUFx4_ASAP7_75t_L)
    Clock trees balanced
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     419.8     419.2     420.3      1.2
    slow     clk         10716     423.9     386.5     469.8     83.3
    fast     axi_clk       100     246.3     245.6     246.8      1.2
    fast     clk         10716     270.3     241.6     316.0     74.4
    Before repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow           -173.6     -21978.2        -89.7     -28640.6
    fast            193.6          0.0        -84.7     -48324.6
    After repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -0.9         -2.7          5.7          0.0
    fast            212.7          0.0         -1.2         -2.0
    5_cts: 63101 cells, 10279 buffers (1430 clock, 2784 hold, 2776 of them delay cells), cell area 10194 um2, 53.9% of the rows

Against the third route: ``clk``'s skew at the slow corner is 83.3 ps
(61.0), and the misses before repair are four times the setup TNS and twice
the hold TNS; after repair the stage has 1,148 fewer cells, 370 fewer clock
buffers and 1,007 fewer hold buffers, nearly all of them now delay cells,
and 127 um2 less cell area. Hold repair left a miss of 1.2 ps at the fast
corner (TNS -2.0 ps), which the global-route stage's repair cleared.

Global route
------------

No overflow (the stage stops on any). With the 30 ps setup margin::

    Global route
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -64.2      -9619.0        -10.8        -30.9
    fast            200.3          0.0        -26.2       -427.0
    hold mended at 0 pins
    Global route after repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -2.4         -2.4          8.1          0.0
    fast            209.4          0.0          5.0          0.0
    Clock trees at global route
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     427.2     426.2     428.4      2.2
    slow     clk         10716     432.5     399.7     484.0     84.3
    fast     axi_clk       100     250.8     249.6     251.9      2.3
    fast     clk         10716     283.5     249.3     329.2     79.9
    6_1_global_route: 63838 cells, 11014 buffers (1430 clock, 3018 hold, 3009 of them delay cells), cell area 10273 um2, 54.3% of the rows

The repair did not reach its 30 ps margin: setup ended at -2.4 ps, against
-8.0 on the third route. 2,677 cells fewer than the third route at this
stage, 2,735 fewer hold buffers, 226 um2 less cell area and 54.3% of the
rows against 55.5%.

Detailed routing, first iteration so far
----------------------------------------

``make route`` (the flow's defaults, 14 threads, niced) started at commit
af02a07 on this global route. Its first iteration's running count, against
the third route's at the same points of its first iteration::

    done    fourth route    third route
    30%            6,831          7,012
    60%           12,782         13,397
    80%           18,370         19,161

About 4% fewer, so the thinner corner did not change the first iteration
much. The count at its end, and the later iterations, were not in when this
record was written.

Clock pin slew at TT on the global route's estimates
----------------------------------------------------

A scratch OpenSTA query (the kit's TT Liberty, the ``func`` SDC after the
tree, propagated clocks) read the slew at every register and macro clock
pin, with the global route's parasitic estimates on this route's and the
third route's global-route databases, and with the ECO stage's extracted
SPEF on the third route's converged ECO database::

    database                                   pins     over 60 ps   worst (ps)
    third route, global route, estimates       10,834   128          119.6
    third route, ECO stage, extracted          10,834   120          124.6  u_ingress.g_bank[2].g_entry[0].data[12]
    fourth route, global route, estimates      10,834     0           50.3  u_staging.u_bank0_lo.u_macro/wclk

On the extracted third route the query gives the sign-off's own figure and
pin (124.6 ps, 120 pins over); its 10,834 pins are the sign-off's 10,816
and the nine macros' two clock pins each. On this route's estimates no pin is over;
the sign-off's figure on its extracted wires is still to come.

What is not known yet
---------------------

The clock pin slews at TT on extracted wires, the static drop and the
router's behaviour in the formerly densest corner come only with detailed
routing, extraction and the sign-off. The patches that the ECO stage used to drop are kept from commit
af02a07 on, which this route's later stages will use.
