First clock tree
================

The first clock trees on the placed 8-lane design, with the committed back-end
stages of commit 2770469 (scan stitching, then ``flow/cts.tcl``), run from a
clean clone through ``make signoff``. The run was stopped during the setup
repair after the tree, because the timing it found asked for an RTL change
first.

Clock trees
-----------

From the stage's own measurement (``reports/5_cts.clocks.rpt``), after the
gated branches were balanced to the free registers (67 delay buffers ahead of
early clock gates) and the ``axi_clk`` root was delayed to the ``clk`` tree's
mean insertion (13 buffers)::

    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     419.0     417.9     419.8      1.9
    slow     clk         10716     402.0     362.0     428.8     66.8
    fast     axi_clk       100     246.2     244.9     247.1      2.2
    fast     clk         10716     254.5     229.5     277.6     48.2

Before any repair, with placement parasitics::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow           -258.1    -146864.0        -74.1     -33741.5
    fast            209.1          0.0        -95.8     -74554.2

Diagnosis
---------

A timing run of our own on the tree's database (``5_1_cts_tree.odb``, flow
SDC with ``clock_tree_built``, propagated clocks) listed 5,016 failing
endpoints at the slow corner. By group, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - write queue entry clock gates, ``ENA``
     - 32
     - -269.0
   * - write queue valid bits
     - 30
     - -166.3
   * - write queue entry data and slot
     - 4,104
     - -92.0
   * - tracker received bits
     - 501
     - -51.8
   * - macro write data registers
     - 180
     - -46.5
   * - lane stage A index registers
     - 8
     - -34.9
   * - tracker ``head_onehot`` (the reset's scan bypass)
     - 41
     - -26.8

The worst path runs from a slot's mask bit in the tracker through the tag
check into a queue entry's clock gate::

    Startpoint: u_tracker.g_slot[76].slot_mask[3]$_DFF_P_
    Endpoint: u_ingress.g_bank[2].g_entry[0].u_gate.u_icg
            467.7  467.7   clock network delay (propagated)
            216.3 1153.3   clock network delay (propagated)
                  1085.6   data required time
                 -1354.6   data arrival time
                  -269.0   slack (VIOLATED)

The gate's clock pin sits about 250 ps ahead of the registers, at the root of
its own branch, so an enable that arrives late in the cycle misses it. At
placement, with ideal clocks, the same paths had met (+5.2 ps), which is why
this showed only now. The entry data paths fail for the same reason without
the gate's lead: the tag check's result selected which entry loads the 128
bits.

Fix
---

The RTL change of commit 219173b: a block that does not win its bank fills a
queue entry before its tag check is known, and only the entry's valid bit
waits for the check. The gate enables and the 128-bit loads then depend only
on the queue's own state and the ingress register, and the check drives a few
gates before each valid bit. The bench, coverage and mutants were run again
on it. The other groups are within the reach of repair after the tree and
are left to it. The next run starts from that commit.
