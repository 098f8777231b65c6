Clock tree on the frozen RTL
============================

The full flow from a clean clone of commit 219173b (``make signoff``, 8
threads), the first run on the frozen RTL and the first with the frozen
outline's figures (W 179.820 um, H 149.850 um, 52.94% at the floorplan).
Placement ended at +13.3 ps in ``func`` with ideal clocks, with 57,066 cells
(LVT 27.9%, RVT 59.6%, SLVT 12.5%).

Scan chains
-----------

The stitching stage wrote 16 chains, 15 of 714 or 715 ``clk`` flops and one
of the 100 ``axi_clk`` flops, each within one clock domain, stitched by
location::

    scan stitch: 16 chains of 714 715 714 715 714 714 715 714 715 714 714 715 714 715 714 100 flops

Clock trees
-----------

From ``reports/5_cts.clocks.rpt``::

    Clock trees balanced
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     393.8     393.2     394.4      1.2
    slow     clk         10716     385.4     353.4     414.5     61.0
    fast     axi_clk       100     231.2     230.6     231.9      1.4
    fast     clk         10716     244.5     219.5     277.2     57.7

The ``axi_clk`` tree was 301.5 ps early before 12 delay buffers at its root
brought it within 4.4 ps of the ``clk`` tree's mean at the slow corner. 82
delay buffers ahead of 52 early clock gates balanced the gated branches.

Timing before repair
--------------------

::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow           -166.1      -4889.5        -78.5     -31111.9
    fast            207.1          0.0       -116.9     -73689.7

Against the first tree (:doc:`cts_first`), the RTL change took the failing
setup endpoints from 4,288 to 354 and the TNS from -146.9 ns to -4.9 ns. The
worst path still ends at a write queue's clock gate, now from the queue's own
valid bits through the choice of the oldest entry and the fill select::

    Startpoint: u_ingress.g_bank[3].valid[2]$_SDFF_PP0_
    Endpoint: u_ingress.g_bank[3].g_entry[0].u_gate.u_icg
        402.3  402.3   clock network delay (propagated)
        229.3 1166.3   clock network delay (propagated)
              1080.8   data required time
             -1261.7   data arrival time
              -180.9   slack (VIOLATED)

(this path from our own timing run on the tree's database, before the
stage's repair, with unrepaired drives such as a BUFx2 with 25 loads). The
gate's clock leads the registers by about 170 ps. The hold misses at both
corners are the macro write pins and scan shift paths, which the stage's hold
repair takes next.

After repair
------------

Setup repair took the slow corner from -166.1 ps to -0.5 ps with 73 buffers,
342 resized cells (223 of them Vt swaps) and 10 clones, and hold repair then
cleared both corners::

    After repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -0.5         -0.5          7.5          0.0
    fast            209.1          0.0          3.4          0.0
    5_cts: 70306 cells, 17469 buffers (1800 clock, 10800 hold), cell area 10762 um2, 56.9% of the rows

These figures use placement parasitics. Hold took 10,800 buffers, against the
plan's estimate of about 6,000 (three to five at each of 720 macro inputs and
2,700 on scan shift paths), and the rows are now 56.9% full. The tree was left
as it was built. The run went on to routing.
