Routing on the frozen RTL, second run
=====================================

``make signoff`` from a clean clone of commit 0484eef (8 threads), the
frozen RTL with the back-end stages of commits f39ab51, efb7a28 and ecd5093.
Synthesis, floorplan, grid, placement, stitching and the clock trees took
34 minutes; global routing with its repair took 53.

Clock trees
-----------

The tree stage gave the figures of :doc:`cts_second` again to the tenth of a
picosecond (``clk`` 385.5 ps mean and 61.0 ps skew at the slow corner, 244.6
and 57.7 ps at the fast one; ``axi_clk`` 4.4 ps from ``clk`` after 12 root
buffers), and after repair::

    After repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -0.9         -2.4         11.2          0.0
    fast            209.3          0.0          3.7          0.0
    5_cts: 63641 cells, 10805 buffers (1800 clock, 4139 hold), cell area 10276 um2, 54.3% of the rows

Global route
------------

No overflow. The repair on global-route parasitics and the hold mending of
commit ecd5093 (ten pins) brought both corners inside the convergence gate
(-50 ps setup, -10 ps hold)::

    Global route
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -65.7     -10345.5        -23.3        -53.5
    fast            204.0          0.0        -36.0      -8513.4
    hold mended at 10 pins
    Global route after repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -21.9        -38.3         15.9          0.0
    fast            205.3          0.0          0.9          0.0
    Clock trees at global route
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     401.3     400.3     402.3      2.0
    slow     clk         10716     415.5     391.1     475.6     84.5
    fast     axi_clk       100     235.9     234.9     237.0      2.0
    fast     clk         10716     265.9     247.1     315.0     67.9
    6_1_global_route: 65568 cells, 12730 buffers (1800 clock, 5826 hold), cell area 10426 um2, 55.1% of the rows

Detailed route
--------------

The router's first iteration took 53 minutes on 8 threads and left 31,141
violations, as many as in :doc:`route_first`, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 31141.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    373      0    361      0     58      0     13      0
    EOL                  0   1650      0    471      0    294      0     26      0      5      0      0
    Metal Spacing     1011    755      0   1789      0    471      0    220      0     12      0      1
    Recheck             11   4124      0   2699      0    722      0    147      0     14      0      1
    Short                0   2856    114    865     19    454     27    176      2     37      0      7
    eolKeepOut           0   8559      0   1531      0   1134      0    126      0      6      0      0

The second iteration had done a tenth of the die after 12.7 minutes. At that
pace the router would not have finished inside the session, so the run was
stopped there, and its globally routed database went on to the trial below.

Where the hold buffers stand
----------------------------

A count of cell area and hold buffers in 10 um bins of the globally routed
database (a script run by hand, not committed) shows the 5,826 hold buffers
crowded along two edges: about 1,350 in the 10 um column against the notch's
west-facing edge, where the return port's 300-odd inputs enter, and 280 to
500 a bin beside the descriptor macro's pins and the macro row's west
pins::

    hold buffers per 10 um bin, x from 0 (left) to 170 um, y from 140 (top)
    140    0   0  21  64  44  54  55  45  23  73 376
    130   29   9   1   6   9   7   3   7   4   6 261
    120   22   4   1   2  15   6   5   2  25  20 195
    110   17  10   4  15   5   0   3  13  11  17 186
    100   53   6  27  28  21  30  39  32  17  20 214
     90   41   1  20  29  48  58  63  52  27  22 123
     80    5   4  19  52   .  43  82   0   2  26  11   .  29  58   .  10  14   .
     70    5   5  16 114   .  60  88   7  27  17   8   .  59  83   .  98 146   .
     60    4   0  23 281   .  99  63  25  45  38  14   . 132  82   . 183  78   .

The cause is the hold budget at the ports rather than the tree. A second
script run by hand on the same database (placement parasitics, fast
corner) found the ``clk`` registers' mean arrival at 293.2 ps, and the 532
registers that the return inputs reach at 277.4 ps on average (241.1 to
334.5), so they are not late. Each input bit arrives 0 ps after the mean
arrival at the earliest, the specification's hold budget, and the 5%
derates (early on the reference, late on the capture), 8 ps of hold
uncertainty and the flop's hold time then leave about 25 to 30 ps for the
input's own path to cover: two or three ``BUFx2`` cells a bit. The router's
first iteration left most of its violations on M2 and M3, where these
buffers' pins sit.

Next
----

The flow bars every ``*xp*`` cell, the kit's hold delay cells among them.
Freeing a delay cell for hold repair would cover the same 25 to 30 ps with
one cell a bit instead of two or three, and thin the pins along the notch's
edge, where the router's iterations slow down.
