Fourth route: the trials' changes, through the whole sign-off
=============================================================

One clean clone, with the flow's own thread counts: synthesis from the
clone's first start (the same content key); floorplan, grid, placement and
stitching at commit b1efa96; the clock trees and global routing at 30692d8,
niced beside the third route's detailed routing; detailed routing at
2c1a244 (the same content key as at af02a07); the ECO stage, fill, GDS and
the whole ``make signoff`` at dcebaad with ``ECO_ROUNDS=0``.
:doc:`trials_fourth` has the trials behind each change. The ECO stage's
timing round was tried first and stopped (below).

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

Detailed routing
----------------

``make route`` (the flow's defaults: up to 40 iterations, 14 threads) on
this global route. A first start at commit af02a07 was stopped with the
session in its first iteration; the run recorded here started again from the
same global-route database at commit 2c1a244 (the same content key), alone on
the machine but for scratch timing queries. Violations after each iteration,
against the third route's::

    iteration        0       1       2     3    4    5    6    7
    fourth route  31,070   6,445   5,544   334   40   12   12    0
    third route   31,809   7,346   6,390   271   24    3    3    0

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 532787 um.
    [INFO DRT-0267] cpu time = 34:39:21, elapsed time = 02:51:15, memory = 23573.66 (MB), peak = 28824.88 (MB)
    [INFO ANT-0002] Found 0 net violations.

Wire per layer: M2 110,460 um, M3 186,147, M4 129,423, M5 52,367, M6 43,584,
M7 10,804; 821,454 vias. The first iteration's running count was about 4%
under the third route's at 30, 60 and 80% of the die (6,831, 12,782 and
18,370 against 7,012, 13,397 and 19,161).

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

ECO stage: the timing round that was stopped
--------------------------------------------

``make signoff`` with the flow's defaults (two timing rounds) ran the ECO
stage on the converged route. Its first extraction::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              3.7          0.0          5.1          0.0
    fast            218.3          0.0         -1.9         -4.0
    pins over the slew limit 2, over the capacitance limit 0
    round 1: 69 cells new, changed or moved, 137 nets rerouted
    round 1: DRT-1231 on 2 pins, wires of 10 nets removed, routed again

The router then took the whole die again: 2,146 violations after its first
iteration (28 min 49 s), 1,653 after the second (30 min), with 1,211 M1
spacing violations in both; in the third it stopped with DRT-1231 on
``u_axi_regs.counter[5][26]`` (SE) and ``u_tracker.g_slot[28].slot_mask[2]``
(SI), and the stage's retry began again from the first iteration (peak 32.6
GB). It was stopped there, 1 h 40 min into the round, since the session
could not have held a sign-off after it. The constant M1 count suggests
violations that routing cannot clear, such as cells that the stage's
legalisation put beside others; this has not been traced.

A Vt swap that needs no routing was tried in a scratch session on this
route's ECO database and SPEF: the kit's L, R and SL flavours of each cell
have one abstract (the three LEFs' 212 cells compare equal once the flavour's
suffix and implant layer are set aside). Slower flavours on the four hold
paths' cells, each kept only while setup through the cell stayed 10 ps or
more, made 49 swaps in 913 s and took the fast corner's hold from -1.9 to
-0.7 ps, with 27 endpoints still under the 5 ps margin; the two slew pins'
drivers could not be swapped. The incremental worst setup slack read
-512 ps after the swaps, where ``report_checks`` read the real worst path:
on the third route's database the same sequence read -571 ps and a fresh
session on the saved database -62.3 ps, so that figure is stale. The swap is
not in the flow.

Sign-off
--------

The ECO stage without timing rounds (extraction and the antenna check only,
0 antenna violations), fill, GDS and ``signoff run --record``::

    PASS  lvs          7 of 7 items passed, 481 s
    OPEN  electrical   16 of 19 items passed, 687 s
            fail slew/func/SS: 2 pins over; worst _101837_/A 0.3241 ns (at most 0.32), _075235_/A 0.324 ns (at most 0.32)
    OPEN  slack        51 of 54 items passed, 692 s
            fail hold/func/FF: -0.001929 ns (at least 0), u_ingress.g_bank[0].valid[6]$_SDFF_PP0_/QN to u_ingress.g_bank[0].g_entry[2].slot[4]$_DFF_P_/SI; 4 of 22521 endpoints miss, by 0.003327 ns in all
    PASS  power        4 of 4 items passed, 1352 s
    PASS  routing      6 of 6 items passed, 1817 s
    PASS  drc          3 of 3 items passed, 1911 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 56417 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  ir           2 of 3 items passed, 2011 s
            fail pending/*: nothing fails under the pending row bismite_tdr:ir: remove the row
    OPEN  clocks       22 of 24 items passed, 2960 s
            fail port_skew/func/SS/clk: 0.049255 ns (at most 0.04685), u_ingress.beat_data[239]$_DFF_P_/CLK at 0.4297, mean 0.3805; 66 of 1165 port registers over
    SIGNOFF FAIL bismite_tdr (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical

(the same slew and hold lines stand for ``scan_shift`` and ``scan_capture``,
and the port skew line for ``scan_capture``). The only failure is the stale
IR pending row, since removed. Figures from the run's report:

=========================  ======================  ======================
figure                     fourth route            third route carried on
=========================  ======================  ======================
setup, SS                  +3.7 ps                 -71.1 ps
hold, FF                   -1.9 ps (4 endpoints)   -7.1 ps (22)
slew pins over, SS/TT/FF   2 / 0 / 0               48 / 29 / 74
clock pin slew, TT         46.1 ps                 124.6 ps
clock skew                 78.4 ps                 85.4 ps
port-register skew, SS     49.3 ps (limit 46.85)   45.4 ps
static drop VDD / VSS      1.339% / 1.335%         2.60% / 2.15%
power                      60.06 mW                59.72 mW
cells placed               63,838                  66,515
wire length                532,788 um              n/a
=========================  ======================  ======================

The own checks after it pass: scan flush (16 chains, 0 wrong bits),
floorplan (52.94%), SLVT 13.4% of 63,838 cells (L 34.6%, R 52.1%), IR at
1.25 times the workload's power (VDD 1.674%, VSS 1.669%) and the four-state
reset simulation. The picture is ``runs/img/fourth_route.png``.

The new miss is the port-register skew: the registers on port paths must lie
within 5% of the period of the mean clock arrival, and the write queue's
``beat_data`` registers arrive 49.3 ps after it. A query of the ECO stage's
database traced the worst one, ``u_ingress.beat_data[239]``: its leaf
``clkbuf_leaf_123_clk_regs`` sits among its 20 registers (within 3 by 6 um,
at the top edge), but takes 99.5 ps at SS against 24 to 36 ps for every
other stage of the path, because its parent ``clkbuf_4_13__f_clk_regs``
stands at (102.5, 49.7) um, under the macro row, and drives 12 leaves at
y = 111 to 145 um, up to 97.7 um away. Of the tree's 1,213 ``clkbuf``
buffers, 39 have a sink more than 40 um away (Manhattan), among them
``clkbuf_4_12`` to ``clkbuf_4_15__f_clk_regs`` (79.5 to 97.7 um, all at y = 49
to 54 um) and upper levels of the write queue's gated trees. The flow's
move beside the registers covers only leaf buffers; the same move for every
level of the tree is the change that this asks for, and it needs the clock
trees and routing again.

What is open
------------

Hold by 1.9 ps at FF on 4 endpoints, the worst a scan path between two write
queue registers; two slew pins 4 ps over at SS, both loads of
``u_staging.u_bank2_lo.write_data_pin[3]``, a register that the swap trial
did not change; and the port-register skew, which asks for the tree's upper
levels beside their sinks. The ECO stage's timing round is too slow on a
route of this size as it stands.

Afterwards
----------

The three open items (hold at FF, the two slew pins and the port-register
skew) were mended on this route's own routed database by the ECO stage's
threshold-voltage swaps at commit 145e326, and ``make signoff`` at f300f66
ended with SIGNOFF PASS: :doc:`eco_vt_swaps`.
