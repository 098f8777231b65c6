Fourth route, ECO stage with threshold-voltage swaps
===================================================

The fourth route's converged detailed route (:doc:`route_fourth`), taken
again from its routed database through the ECO stage at commit 145e326,
which adds threshold-voltage swaps after the timing rounds and turns those
rounds off by default, with fill and GDS at the same commit; then the whole
sign-off and the own checks by ``make signoff`` at commit f300f66, in the
project's checkout with ``build/`` linked to the fourth route's build
folder. That ``make`` found every stage from synthesis through the GDS up to
date by its content key, so the committed files at f300f66 give these
databases; synthesis to detailed routing are the fourth route's own. No
wire was routed again.

Why swaps
---------

The fourth route's sign-off left three items open: hold by 1.9 ps at FF on
4 endpoints, 2 pins 4 ps over the 0.32 ns slew limit at SS, and the
port-register skew at SS, 49.3 ps against 46.85 ps. The ECO stage's
incremental round had taken the router over 100 minutes for 137 nets
without converging (:doc:`route_fourth`). The kit's L, R and SL flavours of
each cell share one abstract (the three LEFs' 212 cells compare equal once
the flavour's suffix and the implant layer are set aside), so a swap keeps
every pin and wire where it was, and the last extraction stays valid.

A scratch query on the fourth route's ECO database, with the sign-off's own
SS parasitics, read every port register that is over the limit (66 of them,
offsets 45.7 to 49.3 ps) under one upper-level buffer,
``clkbuf_4_13__f_clk_regs``, whose port registers all arrive 33 to 49 ps
late; the earliest port register in the whole tree sits 26.2 ps early. Both
slew pins are loads of one net, driven by the register
``u_staging.u_bank2_lo.write_data_pin[3]`` (``SDFHx1_ASAP7_75t_L``), which
the earlier scratch trial of the swaps had barred as a clock-net cell.

The stage's rules (``flow/vt_swap.tcl``):

* port-register skew: a branch of the register tree whose port registers
  (those that a data port reaches or that reach one, scan ports aside) all
  lie on one side of the mean, and some beyond a target 2 ps inside 5% of
  the period, gets its highest such buffer one flavour faster (late) or
  slower (early); a swap is kept only while the worst setup and hold slack
  stay where they were or met;
* slew: the driver of each pin over the limit, a register too, one flavour
  faster, kept only while hold through it stays met;
* hold: each endpoint under 2 ps at either corner gets slower flavours on
  its data path, nearest the endpoint first and the launching register last,
  the port buffers included, each kept only while setup through the cell
  stays at or above 10 ps.

The database is then timed again in a process of its own: in the scratch
trial, the session's own figures after the hold swaps read -512.5 ps of
setup at the slow corner, where a fresh session on the same database and
parasitics read +3.7 ps.

The ECO stage
-------------

Log excerpt (``build/flow/reports/6_3_eco.rpt``)::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              3.7          0.0          5.1          0.0
    fast            218.3          0.0         -1.9         -4.0
    pins over the slew limit 2, over the capacitance limit 0
    port-register skew: 1 clock buffers swapped; worst of 1749 port registers 44.7 ps from the mean, 0 over the 44.9 ps target
    slew: 1 drivers swapped, 0 pins over the limit left
    hold: 10 cells swapped, 1 endpoints under the 2 ps margin left
    cells by flavour: SL 8524 (13.4%), L 22057, R 33255
    6_3_eco: 63838 cells, 11014 buffers (1430 clock, 3018 hold, 3009 of them delay cells), cell area 10273 um2, 54.3% of the rows
    Saved database, timed afresh
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              3.7          0.0          5.1          0.0
    fast            218.3          0.0          1.2          0.0
    Clock trees after the ECO
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     clk         10716     408.5     375.8     457.3     81.5
    fast     clk         10716     268.8     232.9     314.4     81.5

The swapped clock buffer is ``clkbuf_3_6_0_clk_regs``, the parent of
``clkbuf_4_12`` and ``clkbuf_4_13__f_clk_regs``, whose port registers all
arrive late; the stage picks the highest such buffer. The one endpoint left
under the 2 ps margin is met (1.2 ps; ``u_axi_regs.write_data[8]``, whose
path cells were already R, so its port buffer took the swap). The stage took
about 20 minutes, half of it the extraction. Its port-register set (1,749
registers) is wider than the sign-off's (1,165 on ``clk`` and 80 on
``axi_clk``), since it takes every register that a data port reaches, so
its "same side" test is the stricter.

Earlier runs of the stage are not the record. At df57e26 it stopped on
``all_fanout``, which is no OpenROAD command. A scratch session then showed
that the database's names (brackets escaped) did not match the timer's, so
no port register matched and the hold rule skipped every cell with a
bracket in its name, and that the clock latencies read empty until timing
was updated (72950ca). At 72950ca the stage ran through, but it converted
the period to ps twice, so its target came out 1e12 times too large and no
clock buffer was swapped (fixed in 145e326).

One start of ``make eco`` came from a shell that had ``FLOW_BUILD`` exported
as an absolute path for a scratch session. The content keys name their
files, so every key read as changed: synthesis, floorplan and grid ran again
and global placement had started when the run was stopped. The three
stages' outputs compare byte for byte (``cmp``) with the copies in a second
clone's build folder taken from the same run, and their keys were put back
from there with their times, so the placed, routed and later databases are
the fourth route's own.

Sign-off
--------

``make signoff`` at f300f66, about 80 minutes for the sign-off command on 8 jobs
(the port-register audit at SS is the longest part)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 1496 s
    PASS  slack        54 of 54 items passed, 1503 s
    PASS  routing      6 of 6 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  ir           2 of 2 items passed, 1842 s
    SIGNOFF PASS bismite_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS vt_share: SLVT 13.4% of 63838 cells (limit 25%); L 34.6%, R 52.1%, SL 13.4%
    PASS ir_scaled: VDD 1.339% at the workload's power, 1.674% at 1.25 times (limit 3.0%)
    PASS ir_scaled: VSS 1.335% at the workload's power, 1.669% at 1.25 times (limit 3.0%)
    X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads
    make signoff exit 0

The scan flush passed on all 16 chains and the floorplan check on the
floorplan and placed databases (``make signoff`` fails on either).

Timing, from the report (ns; ``func`` and ``scan_capture`` read alike)::

    mode          corner   setup      hold
    func          SS       +0.0037    +0.0071
    func          TT       +0.1572    +0.0067
    func          FF       +0.2227    +0.000054
    scan_shift    SS       +0.1011    +0.0071
    scan_shift    TT       +0.2826    +0.0067
    scan_shift    FF       +0.3743    +0.000054

    clocks port_skew/func/SS/clk pass 0.044663 ns (at most 0.04685), u_ingress.beat_data[239]$_DFF_P_/CLK at 0.425, mean 0.3803; 0 of 1165 port registers over
    clocks port_skew/func/TT/clk pass 0.041826 ns (at most 0.04685)
    clocks port_skew/func/FF/clk pass 0.040724 ns (at most 0.04685)
    clocks slew/func/TT pass 46.139 ps (at most 60), u_output.g_two_passes.first_pass[134]$_DFF_P_/CLK; 0 of 10816 pins over
    electrical slew/func/SS pass 0 pins over; worst _101837_/B 0.3165 ns (at most 0.32)
    ir drop/VDD pass 1.3391 % (at most 2.4), 9.37 mV at hold8988 (106.515, 134.73)
    ir drop/VSS pass 1.335 % (at most 2.4), 9.34 mV at clkbuf_leaf_131_clk_regs (105.894, 96.12)
    power total pass 60.06 mW on the run test=workload, mode func, corner TT

Against the fourth route's sign-off: hold at FF from -1.9 ps to +0.054 ps,
the slew pins from 2 to 0 (worst now 0.3165 ns), the port-register skew at
SS from 49.3 to 44.7 ps (66 registers over to none); setup, the clock pin
slew, the routing, DRC and LVS figures are unchanged, and the power rose by
0.006 mW (60.0615 mW). The sign-off's clock skew reads 73.6 ps, and the
wires are the fourth route's: 532,788 um on M2 to M7 and 821,454 vias.

Thin margins, written down plainly: the hold at FF is met by 0.054 ps, on
``scan_in[12]`` to ``u_tracker.g_slot[3].slot_mask[0]`` SI, the next ones
on ``clk`` by 1.3 to 2.2 ps, and ``u_axi_regs.write_data[8]`` by 1.9 ps; the ECO stage's own timing had this endpoint
over its 2 ps margin, since its session loads both corners and the port
budgets then count from another reference register than the sign-off's one
corner a session. (That reason was wrong: the stage read the SDC before the
extraction, and the reference register was chosen on clock arrivals without
wires; see :doc:`eco_reference`, which mends it.) Setup at SS is met by 3.7 ps and the port-register skew
by 2.2 ps.

.. image:: img/fourth_route_vt.png
   :width: 480

The layout picture is the streamed GDS, M2 to M9; the swaps change only
implant layers, so it matches the fourth route's.
