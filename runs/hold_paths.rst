Hold swaps on the worst path as it moves
========================================

The signed-off layout of e35a473 (rel5, :doc:`hold_margin`) met hold at FF
by 3.5 ps, from ``u_ingress.check_slot[1]`` to
``u_ingress.g_bank[3].g_entry[4].slot[1]``, the one endpoint that the ECO
stage left under its 6 ps margin. A scratch session had shown that slowing
the SL buffer on that path to L gained 0.9 ps, and why the stage had not
made that swap was not examined. Commit b48d9f0 finds the cause and changes
the ECO stage only, so every stage up to detailed routing stays as it was.

Why the stage stopped at 3.5 ps
-------------------------------

The ECO stage ran again on a copy of rel5's routed database
(``6_2_route.odb``) in a scratch clone at ``/work/eco_dbg``, with lines
added to ``vt_mend_hold`` that wrote every endpoint, the cells of its worst
path and every swap tried. Its database came out equal to rel5's byte for
byte, so the added lines changed nothing. For this endpoint they read::

   ENDPOINT u_ingress.g_bank[3].g_entry[4].slot[1]$_DFF_P_/D 2.430972 cells: _087652_ OAI22x1_ASAP7_75t_R 1, place6277 BUFx10_ASAP7_75t_SL 1, {u_ingress.check_slot\[8\]$_DFF_P_} SDFHx1_ASAP7_75t_L 1
     try place6277 SL->L before 2.430972 after 3.538919 setup 35.137058
     try place6277 L->R before 3.538919 after 3.538919 setup 17.860214
     try u_ingress.check_slot\[8\]$_DFF_P_ L->R before 3.538919 after 3.530981 setup 10.365376
     LEFT u_ingress.g_bank[3].g_entry[4].slot[1]$_DFF_P_/D 3.538919

The endpoint is an ``OAI22`` of two ``check_slot`` bits, each through a
buffer of its own. The stage took the cells of the worst path when it
listed the endpoints, the path from ``check_slot[8]``, and swapped its
buffer from SL to L. That raised the path to 3.5 ps, where the path from
``check_slot[1]`` through ``place6292`` (SL) then held the endpoint: the next
swap on the first path gained nothing at the endpoint (3.538919 before and
after) and was put back, and the stage never looked at the second path.

The change
----------

``vt_mend_hold`` now finds an endpoint's worst path again after every pass
over its cells, up to eight paths an endpoint, and keeps a swap when setup
through the cell holds its floor, the endpoint loses nothing and hold
through the cell gains, since the endpoint itself cannot gain while another
path holds it. The same commit puts the port-register target 4 ps inside
sign-off's 5% of the period, where it was 2 ps: the sign-off had read the
worst port register 43.8 ps from the mean, 3.0 ps inside the limit.

Trial sessions
--------------

Both on copies of rel5's routed database, running the stage alone
(``flow/eco.tcl``):

.. list-table::
   :header-rows: 1

   * - the stage's own timing after the swaps (ps)
     - rel5 (e35a473)
     - hold change only
     - hold change, 4 ps port target and a 10 ps slew margin
   * - setup at SS
     - 19.2
     - 19.2
     - 19.2
   * - hold at SS / FF
     - 6.8 / 3.5
     - 6.8 / 4.4
     - 6.6 / 4.4
   * - hold swaps, endpoints left under 6 ps
     - 20, 1
     - 21, 1
     - 21, 1
   * - port registers: clock buffers swapped, worst from the mean
     - 2, 43.8
     - 2, 43.8
     - 7, 42.7

The slew margin (``set_max_transition 310`` before the slew swaps) left
576 pins over 310 ps after four driver swaps, so it was not taken: the slew
swaps still work to the limit itself. The endpoint left under 6 ps is the
same one, now at 4.4 ps on the path from ``check_slot[8]``: both buffers are
L, and the next flavour (R) on ``place6277`` left 17.9 ps of setup through
it in the first session above, under the 20 ps floor. Its capture clock arrives 60 ps after its
launch clock at FF, which the swaps cannot change.

Continued build and sign-off (cont7)
------------------------------------

A clean clone of b48d9f0 at ``/work/cont_g`` with ``build/`` a link to a
copy of rel5's whole build folder (``/var/cache/cont7_build``) ran ``make
signoff`` from 09:16 to 10:26 UTC on 2026-12-23: the content keys of every
stage up to detailed routing matched, so only the ECO stage, fill, GDS, the
sign-off command and the own checks ran. It ended with ``SIGNOFF PASS
bismite_tdr: 29 passed``, on the same figures as rel7 below.

Full build and sign-off (rel7)
------------------------------

``make signoff`` in a clean clone of b48d9f0 at ``/work/release_g``, with
``build/`` a link to the empty folder ``/var/cache/rel7_build``, from 09:15
to 11:38 UTC on 2026-12-23 (2 h 23 min; the continued build above ran
beside it until 10:26): the clock tree stage ended at 09:38, global routing
at 09:56, detailed routing at 11:04, the ECO stage at 11:13. The synthesized
netlist and every database up to global routing were equal to rel5's byte
for byte (compared with ``cmp``), and ``6_2_route.odb``, ``6_3_eco.odb``,
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``scan_chains.txt`` were
equal to cont7's. The ECO stage's report::

   port-register skew: 7 clock buffers swapped; worst of 1749 port registers 42.7 ps from the mean, 0 over the 42.9 ps target
   slew: 2 drivers swapped, 0 pins over the limit left
   setup: 20 cells swapped, 0 endpoints under the 20.0 ps margin left
   hold: 21 cells swapped, 1 endpoints under the 6.0 ps margin left
   cells by flavour: SL 8589 (13.4%), L 22479, R 33218
   6_3_eco: 64288 cells, 11465 buffers (1430 clock, 3501 hold, 3490 of them delay cells), cell area 10319 um2, 54.6% of the rows
   Saved database, timed afresh
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             19.2          0.0          6.6          0.0
   fast            222.9          0.0          4.4          0.0

The sign-off and the own checks::

   SIGNOFF PASS bismite_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   scan flush: PASS
   floorplan check: 0 failures
   PASS vt_share: SLVT 13.4% of 64288 cells (limit 25%); L 35.0%, R 51.7%, SL 13.4%
   PASS ir_scaled: VDD 1.467% at the workload's power, 1.834% at 1.25 times (limit 3.0%)
   PASS ir_scaled: VSS 1.332% at the workload's power, 1.665% at 1.25 times (limit 3.0%)
   X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

Against rel5, from the two ``report.json`` files:

.. list-table::
   :header-rows: 1

   * - figure
     - rel5 (e35a473)
     - rel7 (b48d9f0)
   * - setup at SS, ``func`` and ``scan_capture`` (ps)
     - +19.2
     - +19.2 (same path)
   * - setup at TT / FF (ps)
     - +157.1 / +223.2
     - +156.7 / +222.5
   * - setup at SS, ``scan_shift`` (ps)
     - +94.5
     - +96.0
   * - hold at FF, every mode (ps)
     - +3.5 (from ``check_slot[1]``)
     - +4.4 (``u_ingress.check_slot[8]`` to
       ``u_ingress.g_bank[3].g_entry[4].slot[1]``)
   * - hold at SS / TT (ps)
     - +5.9 / +10.2
     - +7.2 / +9.7 (from ``ret_slot[7]``)
   * - port-register skew, ``clk`` at SS / TT / FF (limit 46.85 ps)
     - 43.8 / 41.7 / 40.9 ps
     - 41.4 / 39.1 / 37.9 ps (``u_ingress.beat_data[124]``)
   * - worst data slew at SS (limit 0.32 ns)
     - 0.3174 ns
     - 0.3174 ns
   * - clock pin slew at TT (limit 60 ps); clock skew
     - 50.3 ps; 73.2 ps
     - 50.3 ps; 74.1 ps
   * - power in the workload at TT (clock power)
     - 60.13 mW (11.48 mW)
     - 60.23 mW (11.57 mW)
   * - IR drop, VDD / VSS (limit 2.4%)
     - 1.320% / 1.330%
     - 1.467% / 1.332%
   * - cells, cell area, wire
     - 64,288, 10,319 um2, 533,597 um
     - the same
   * - DRC markers in the 17 rules that stock blocks break, not judged
     - 56,771
     - 56,771

The cell masters of the two final databases differ in six cells and the
fillers beside them: ``place6292`` went from SL to L (the hold change), and
five leaf clock buffers, ``clkbuf_leaf_119`` to ``clkbuf_leaf_123_clk_regs``
(``BUFx24``), went from L to SL (the port-register target), all between
(98.1, 134.7) and (104.6, 145.0) um. The VDD drop's worst point moved to
``hold11349`` at (106.4, 140.1) um, beside those five buffers, and rose from
9.24 to 10.3 mV: the faster leaf buffers draw the clock's charge in
sharper edges, and the clock power rose by 0.09 mW. It stays 0.93 points
inside the limit, and 1.17 points inside the 3% limit at 1.25 times power.
Hold at TT fell by 0.5 ps on the port path from ``ret_slot[7]``. ``signoff
run --record`` wrote ``runs/signoff.csv`` from this run.

.. image:: img/release_b48d9f0.png
   :width: 360

The layout of b48d9f0, M2 to M9 from its streamed GDS (``make
layout-image``).
