Trials for the fourth route
===========================

Scratch runs on the third route's databases (:doc:`route_third`) and, for
the small gated branches, on the fourth route's stitched database; one
OpenROAD thread each, beside the third route's detailed routing. Each tested
one cause of a sign-off miss or of the router's violations before the flow
changed; commits b1efa96 and 30692d8 took the changes that the trials bore
out. The scripts were scratch files outside the repository; what each ran is
stated with its figures.

Static drop: the top mesh
-------------------------

The sign-off's voltage file for VDD on the third route (its ``ir`` check,
2.60% against 2.4%), read as the worst drop in each 10 um bin (mV, x to the
right, y upward, the notch to the upper right)::

     140  4.6  5.0  6.4  7.5  9.7 10.8 12.6 13.0 13.4 15.7 17.7
     130  5.2  4.7  4.4  6.6  9.0 10.5 10.8 12.0 13.9 15.4 17.2
     120  4.3  3.2  2.5  5.8  7.9  9.8 11.1 11.9 13.1 15.1 17.8
     110  4.7  4.8  5.5  6.6  8.1 10.7 10.2 11.2 12.6 14.1 16.6
     100  6.2  6.3  6.5  7.5  8.0  8.9 10.2 11.3 12.2 14.0 16.0
      90  7.4  7.8  7.6  8.3  8.6 10.2  9.4 11.7 13.4 14.7 18.2
      80  8.7  8.5  8.4 10.0  8.6 10.5 10.5 11.1 12.8 13.5 14.5    . 15.7 16.1    .  9.4  8.0
      70  8.4  7.9  8.5  9.8 10.2 10.1  8.0  7.8 11.7 12.9 14.7 14.8 15.2 14.8 14.0 12.4  8.8  6.7
      ...
      10  1.2  1.6  3.5  6.1  8.1  9.3 10.6 11.1 11.2 10.5  9.0  6.4  7.2  8.7 11.0 11.6 11.3 10.5
       0  2.5  2.8  4.1  5.9  8.3  9.3 10.5 11.2 11.2 10.7  9.0  7.3  7.3  8.4 10.5 10.9 11.0 11.0

The drop is 1.2 to 1.6 mV beside the bump at (25, 25) um, so the stack from
M9 down to the rails costs little, and it grows with the distance from the
nearest VDD bump to 18 mV in the column beside the notch (35 to 80 um from
the bumps at (75, 75) and (25, 125)). That is the top mesh's lateral
resistance: one 1.6 um strap of each net every 10.8 um on M8 and on M9.

Since M8 and M9 carry no signal, the grid now has a strap of each net every
5.4 um on both (1.6 um wide, 1.1 um apart, inside the deck's 2 um width and
1 um spacing). A scratch script put the new grid stage's M8 and M9 shapes,
their vias and pads into a copy of the third route's final database and
compared the two with ``analyze_power_grid`` (the flow's libraries, its
default activity, the slow corner, the pads as sources; 83.1 mW, not the
sign-off's workload power)::

                      third route   denser top mesh
    VDD worst drop       3.84%          3.02%
    VSS worst drop       3.92%          2.85%

Scaled to the sign-off's own figures (2.60% and 2.15%), that would be about
2.0% and 1.6%; the sign-off has not measured it yet.

Clock pin slew at TT: leaf buffers far from their registers
-----------------------------------------------------------

The 132 register clock pins over the kit's 60 ps at TT were all in the write
queue's banks 2 and 3 (worst 114.75 ps, ``u_ingress.g_bank[2].g_entry[0]``)
and two in ``u_ingress.beat_data``. A query of the final database followed
the worst pin up its tree: ``ICGx1`` at (83.7, 91.3) um, then three
``BUFx24`` levels, the last at (122.5, 88.6) um. The same query over banks 2
and 3's entries 0 and 4 found each entry's data registers spread over x = 64
to 132 um and y = 47 to 137 um (toward the staging banks that they feed), and
leaf buffers 25 to 40 um from all of their registers, e.g. one at (101.7,
68.9) um driving 12 registers at x = 117 to 132 um.

The clock tree stage's first steps (tree, legalisation) were run on the
third route's stitched database with four option sets, counting for each
leaf net the distance from its buffer to its farthest register:

=====================================================  ==========  ===============  ==============
variant                                                leaf nets   over 30 um       longest (um)
=====================================================  ==========  ===============  ==============
as the flow builds it                                  1,134       55               64.7
``-obstruction_aware``                                 1,134       55               64.7
``-sink_clustering_max_diameter 20``, size 10          1,349       51               62.4
leaf buffer moved to its registers' box when over 25   1,134       3                36.1
=====================================================  ==========  ===============  ==============

The clustering options do not reach these nets, since the far registers hang
on the top levels of a small gated tree. The flow now moves a leaf buffer
with a register more than 25 um away to the middle of its registers'
bounding box (72 buffers here). With the same trial's placement parasitics
the tree's figures stayed as they were (``clk`` at the slow corner: 378.1 ps
mean and 68.1 ps skew without the move, 378.4 and 68.1 with it). The clock
pin slews that the sign-off reads come only with a routed run.

Small gated branches: the densest corner
----------------------------------------

The router's first iteration leaves its violations where the cells are
densest. Cell area per 10 um bin of the third route's global-route database
reaches 76 to 86% of the bin in the upper left (x = 0 to 50 um, y = 110 to
140 um), and the router's first-iteration report counts 400 to 620
violations in each of those bins, against about 100 elsewhere. One such bin
holds 81 of the slot tracker's registers, 54 clock tree buffers and 25 gate
delay buffers. A walk down every clock gate's branch of the routed database
found::

    gates 171, clock buffers behind gates 1474, area 602.0 um2
    registers >=128: 43 gates, 1090 buffers
    registers <16: 128 gates, 384 buffers

The 128 small ones are the tracker's slot mask gates, 4 registers each, each
with three ``BUFx24`` (1.31 um2 a gate, 168 um2 in all). The clock tree
stage now takes the tree off any gate with at most 16 registers, so that the
gate drives them itself, and its balancing of gated branches then puts
buffers ahead of the gate's clock pin. The stage's tree part alone
(``CTS_TREE_ONLY=1``) on the fourth route's stitched database::

    small gated branches without a tree: 128 gates, 384 buffers and dummy loads removed
    leaf buffers moved beside their registers: 67
    gated branches, round 0: 143 of 171 gates early, largest gap 75.2 ps
    gated branches, round 1: 0 of 171 gates early, largest gap 6.5 ps
    gated branches: 347 delay buffers (BUFx4_ASAP7_75t_L)
    Clock trees with gated branches balanced
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     clk         10716     423.9     386.5     469.8     83.3
    fast     clk         10716     270.3     241.6     316.0     74.4

against 23 delay buffers and the same 83.3 and 74.4 ps of skew without the
change: 384 ``BUFx24`` gave way to 324 ``BUFx4``. Whether the corner then
routes better is for the fourth route's detailed routing to show.

Hold repair with the delay cells
--------------------------------

With ``set_opt_config -disable_buffer_pruning true`` around the hold repair,
on the third route's routed database with the ECO stage's extracted wires,
the resizer reported ``BUFx2_ASAP7_75t_R`` as its hold buffer before the
delay cells were freed, then inserted 128 cells, every one
``HB4xp67_ASAP7_75t_L``, and left hold at +5.0 ps (the ECO's round 1 had
used 146 ``BUFx2`` for the same endpoints). The flow's hold repair now runs
with the pruning off.

Setup margin at global route
----------------------------

Setup at the slow corner was -8.0 ps after the global-route stage's repair
and -51.2 ps once routed and extracted (:doc:`route_third`), so that repair
now keeps 30 ps of margin. No trial measured this; the fourth route will.

Tried and not taken
-------------------

**Smaller clock buffers.** Every one of the 1,598 clock tree buffers in the
trial above is a ``BUFx24`` (699 um2, about 7% of the cell area). With
``-buf_list`` of ``BUFx4``, ``BUFx8`` and ``BUFx12`` only, the tree took
1,529 ``BUFx8`` and 366 ``BUFx12`` (353 um2), and ``clk``'s skew at the slow
corner rose from 68.1 to 108.2 ps. Not taken.

**Placement padding before routing.** On the third route's global-route
database, a legalisation with one site of padding on each side of every cell
moved cells by 0.4 um on average (at most 15.7 um, wire length +5%) and left
the dense corner's bins (above) within 3 points of their density, so padding
at that stage cannot thin them. Not taken.

A start at two threads
----------------------

The fourth route was first started with ``FLOW_THREADS=2``, to leave the
cores to the third route's router. Its clock tree came out worse than the
third route's (``clk`` 415.8 ps mean and 89.6 ps skew at the slow corner as
built; 173.6 ps of setup and 90.0 ps of hold missed before repair, TNS -22.0
ns and -48.4 ns, against -5.2 and -21.7 on the third route), and its
placement stage ended at +2.5 ps of setup against +13.3 ps. That start was
stopped in the clock tree stage's repair and the route started again at the
flow's own thread counts, niced. The second start's placement stage ended
at the same +2.5 ps, so the thread count is not what moved the placement. The only change ahead of placement is
the grid's denser M8 and M9; how it moves the placer was not traced.
