ECO stage: the SDC read after the parasitics
============================================

The signed-off layout of :doc:`eco_vt_swaps` met hold at FF by 0.054 ps, on
``scan_in[12]`` into the scan input of
``u_tracker.g_slot[3].slot_mask[0]``, an endpoint that the ECO stage had
read at +2.4 ps, over its 2 ps margin, and so left alone. This record finds
why the two readings differ, changes the ECO and finish stages (commit
7d9bd96), runs the ECO stage again on the fourth route's routed database and
signs the result off with ``make signoff`` at 7d9bd96, in the project's
checkout with ``build/`` linked to the fourth route's build folder. No wire
was routed again.

Diagnosis
---------

Port budgets count from the mean clock arrival: ``at_mean_arrival`` (the
sign-off command's SDC helper, which the flow's SDC sources too) chooses, at
the moment the SDC is read, the register whose clock arrival lies nearest
the mean, and the port's delay is set against that register's clock pin.
The sign-off reads its parasitics first and the SDC after them. The ECO
stage read the SDC when it loaded the routed database, before any
extraction, and only then the SPEF, so its reference register was chosen on
clock arrivals without wires.

Scratch sessions on the signed-off ECO database and its SPEF, each loading
both corners with the flow's SDC, read at FF:

.. list-table::
   :header-rows: 1

   * - order
     - ``clk`` reference register
     - ``scan_in[12]`` hold
     - worst hold
   * - SDC, then SPEF (the ECO stage as it was)
     - ``g_lane[0].u_lane.b_base[0][0]``
     - +2.4219 ps
     - +1.2214 ps (``s_axi_wdata[8]``)
   * - SPEF, then SDC
     - ``u_ingress.g_bank[0].g_entry[5].data[65]``
     - +0.0211 ps
     - +0.0211 ps

A session with only the FF libraries, the SPEF first and the ``func`` SDC
(as the sign-off's session is) chose
``u_ingress.g_bank[1].g_entry[1].data[123]`` and read +0.05 ps on the
endpoint, with the ECO stage's SPEF and with the sign-off's alike, which is
the sign-off's figure. So the gap was the order of reading, not the
extraction and not the number of corners in a session; loading both corners
moves the choice by 0.03 ps here. The earlier record put the gap down to the
two corners in one session, which was wrong (its text now says so).

The change
----------

``flow/eco.tcl`` reads the SDC again after every extraction
(``read_constraints``), and its fresh timing session after the ECO reads
the SPEF before the SDC; ``flow/finish.tcl`` reads the SDC after its
extraction, for its report. Nothing else in the stage changed: the hold
margin stays 2 ps and the setup floor 10 ps.

ECO stage
---------

``make eco`` at the change (914 s, beside another build's clock tree
stage), from ``build/flow/reports/6_3_eco.rpt``::

    Routed and extracted, round 0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              3.7          0.0          7.3          0.0
    fast            222.7          0.0         -1.9         -3.3
    pins over the slew limit 2, over the capacitance limit 0
    port-register skew: 1 clock buffers swapped; worst of 1749 port registers 44.7 ps from the mean, 0 over the 44.9 ps target
    slew: 1 drivers swapped, 0 pins over the limit left
    hold: 12 cells swapped, 1 endpoints under the 2 ps margin left
    cells by flavour: SL 8524 (13.4%), L 22055, R 33257
    Saved database, timed afresh
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow              3.7          0.0          7.2          0.0
    fast            222.9          0.0          1.9          0.0

Twelve cells took a slower flavour for hold, against ten before. The final
netlist differs from the earlier sign-off's in two cells only, the port
buffers ``scan_in_buffer_12`` and ``scan_in_buffer_4``, now
``BUFx4_ASAP7_75t_R`` for ``BUFx4_ASAP7_75t_L`` (``diff`` of the two
``6_final.v``). The one endpoint left under the
margin is ``u_axi_regs.write_data[8]`` at +1.9 ps, whose path cells (its
port buffer, an ``AND3x1`` and an ``AO21x1``) are all R already, so no swap
can slow it.

Sign-off
--------

``make signoff`` at 7d9bd96 ran the finish stage (fill, final views,
extraction) and the GDS again, since their inputs had changed, and then the
sign-off command on 8 jobs and the own checks: 5,445 s in all, beside
another build folder's detailed routing on 14 threads (``/var/cache``
logs, not committed)::

    PASS  slack        54 of 54 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  routing      6 of 6 items passed, 2920 s
    PASS  drc          3 of 3 items passed, 3255 s
    PASS  clocks       24 of 24 items passed, 4794 s
    PASS  sdc          33 of 33 items passed, 4796 s
    SIGNOFF PASS bismite_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan flush: PASS
    PASS vt_share: SLVT 13.4% of 63838 cells (limit 25%); L 34.6%, R 52.1%, SL 13.4%
    PASS ir_scaled: VDD 1.339% at the workload's power, 1.674% at 1.25 times (limit 3.0%)
    PASS ir_scaled: VSS 1.335% at the workload's power, 1.669% at 1.25 times (limit 3.0%)
    X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

The floorplan check passed on the floorplan and placed databases, and the
scan flush on all 16 chains. Timing from the report (ns)::

    mode          corner   setup      hold
    func          SS       +0.0037    +0.0071
    func          TT       +0.1572    +0.0067
    func          FF       +0.2227    +0.0019
    scan_shift    SS       +0.1011    +0.0071
    scan_shift    TT       +0.2826    +0.0067
    scan_shift    FF       +0.3743    +0.0019

``scan_capture`` reads as ``func``. Hold at FF rose from +0.054 ps to
+1.926 ps, now on ``s_axi_wdata[8]`` into ``u_axi_regs.write_data[8]``, the
endpoint that no swap can slow. Every other figure of the report reads as
at f300f66: setup at SS +3.668 ps, port-register skew 44.66 ps at SS
(at most 46.85), worst slew 0.3165 ns at SS, clock pin slew 46.1 ps at TT,
clock skew 73.6 ps, power 60.06 mW, IR drop 1.339% on VDD and 1.335% on
VSS, no router violation, no judged DRC marker, LVS clean.

.. image:: img/eco_reference.png
   :width: 480

The layout picture is the streamed GDS at 7d9bd96, M2 to M9; the swaps
change only implant layers.

Margins still thin, written down: setup at SS by 3.7 ps, hold at FF by
1.9 ps on a path whose cells are all R (only a delay cell, that is a
routing change, would add to it), the port-register skew by 2.2 ps and the
slew limit by 3.5 ps.
