Trials for a fifth route: upper clock levels beside their sinks
==============================================================

The fourth route's sign-off (:doc:`route_fourth`) missed the port-register
skew: the ``ret_data`` registers of the write queue arrived up to 49.3 ps
after the mean at SS, over 5% of the period. The record traced it to four
level-4 buffers of the register tree standing under the macro row, up to
97.7 um from their leaves.

The clock tree stage now moves a buffer that drives other clock buffers and
stands more than 20 um outside its sinks' bounding box to the middle of that
box, after the leaf moves and ahead of the legalisation. The whole clock
tree stage ran with that change on the fourth route's stitched database, in
a scratch build folder, on 6 threads, beside CI::

    small gated branches without a tree: 128 gates, 384 buffers and dummy loads removed
    leaf buffers moved beside their registers: 67
    upper-level clock buffers moved beside their sinks: 22
    Clock trees balanced
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     419.8     419.2     420.3      1.2
    slow     clk         10716     414.0     384.8     469.8     85.0
    fast     axi_clk       100     246.3     245.6     246.8      1.2
    fast     clk         10716     262.7     238.3     297.1     58.7
    After repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             -0.6         -1.7          9.6          0.0
    fast            209.4          0.0          4.5          0.0
    5_cts: 62606 cells, 9784 buffers (1430 clock, 2379 hold, 2372 of them delay cells), cell area 10142 um2, 53.6% of the rows

Against the fourth route's clock tree stage: ``clk`` at the slow corner has
a mean of 414.0 ps (423.9) and a skew of 85.0 ps (83.3); after repair, 495
fewer cells and 405 fewer hold buffers.

Two scratch queries compared the two stage databases. Clock buffers with a
sink more than 40 um away (Manhattan): 33 of 1,213 with the change, 39
without. The ``clk`` arrival at the slow corner of the 1,165 port registers
that the fourth route's sign-off listed, against the mean of all ``clk``
registers, with the placement's parasitic estimates::

    database                          mean (ps)   worst off the mean (ps)          over 46.85 ps
    fourth route, clock tree stage      473.4     106.1  u_ingress.beat_data[251]        285
    with the change                     457.2      58.7  u_ingress.beat_data[69]         278
    fourth route, ECO stage, SPEF       408.7      53.2  u_ingress.beat_data[239]        107

The placement estimates read the clock later than the extracted wires do
(the last row is the fourth route's routed and extracted database, by the
same query, where the sign-off read 49.3 ps and 66 registers over with its
own mean), so the counts at the clock tree stage do not predict the
sign-off's; the worst register's distance from the mean fell by 47 ps. The
change has not been through detailed routing and the sign-off.

Fifth route through global routing
----------------------------------

``make global-route`` at commit e7219d9 in a clone that carried the fourth
route's build folder: the content keys reran the clock tree stage (which
gave the trial's figures above exactly, on 8 threads) and global routing.
No overflow (the stage stops on any)::

    Global route after repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              1.9          0.0          5.5          0.0
    fast            222.5          0.0          2.8          0.0
    slow     clk         10716     425.1     394.3     483.6     89.3
    6_1_global_route: 63431 cells, 10603 buffers (1430 clock, 2668 hold, 2658 of them delay cells), cell area 10232 um2, 54.1% of the rows

Against the fourth route's global route: setup +1.9 ps (-2.4), hold at FF
+2.8 ps (+5.0), 407 fewer cells, 350 fewer hold buffers, ``clk`` skew at SS
89.3 ps (84.3). The port-register query with the global route's estimates::

    database                          mean (ps)   worst off the mean (ps)          over 46.85 ps
    fourth route, global route          432.5      49.1  u_ingress.beat_data[246]         73
    fifth route, global route           425.1      54.8  u_ingress.beat_data[45]          37

Half as many port registers are over, but the worst is 5.7 ps further out,
so at global route the change does not yet show the port-register skew
met. Detailed routing had started when this was written; it, the ECO and
the sign-off have not run on this route.

Taken out again
---------------

Detailed routing of the fifth route was started and ended with the session
before it finished, and it was not run again. At commit df57e26 the clock
tree stage is back to the fourth route's (the same file as at dcebaad), for
two reasons: at global route the move made the worst port register 5.7 ps
worse, and the fourth route's own late branch sits under one buffer,
``clkbuf_4_13__f_clk_regs``, whose port registers all arrive late, so that
one faster flavour of that buffer brings them in without any routing (the
ECO stage's threshold-voltage swaps, :doc:`eco_vt_swaps`). The fifth route's
databases are not used for any figure.
