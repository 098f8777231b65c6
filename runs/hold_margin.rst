Hold margin at global route
===========================

The signed-off layout of 0e553c5 (rel4, :doc:`fixed_addresses`) met hold
at FF by 2.3 ps, on the port path from ``s_axi_wdata[8]`` to
``u_axi_regs.write_data[8]``. Every cell on that path is already the slowest
flavour (R), so the ECO stage's threshold-voltage swaps cannot add delay to
it (:doc:`eco_margins`, "Why hold at FF stays at 2.4 ps"). The global route
stage repaired hold to a margin of 5 ps on estimated parasitics, and the
extracted wires then took 2.6 ps off that path. Commit e35a473 raises that
margin to 10 ps and changes nothing else, so the clock tree stage and every
stage ahead of it stay as they were.

Trial at global route
---------------------

The global route stage with the new margin ran in a scratch clone at
``/var/cache/gr_try``, on a copy of rel4's build folder up to the clock
tree (the content keys of every earlier stage matched, so only this stage
ran), on 8 threads in 11 minutes. Its report against rel4's:

.. list-table::
   :header-rows: 1

   * - after repair at global route
     - rel4 (margin 5 ps)
     - trial (margin 10 ps)
   * - setup at SS (ps)
     - +2.6
     - +2.6
   * - hold at SS / FF (ps)
     - +7.6 / +4.9
     - +11.9 / +9.2
   * - hold endpoints found by the repair
     - 243
     - 727
   * - cells, hold buffers (delay cells)
     - 63,806, 3,019 (3,008)
     - 64,288, 3,501 (3,490)
   * - cell area, rows used
     - 10,269 um2, 54.3%
     - 10,319 um2, 54.6%

The repair warned ``RSZ-0064 Unable to repair all hold checks within
margin`` and stopped at +9.2 ps at FF. Setup did not move, and the 482 new
delay cells add 0.5% of cell area, so the change went to a full build.

Full build and sign-off (rel5)
------------------------------

``make signoff`` in a clean clone of e35a473 at ``/work/release_e``, with
``build/`` a link to the empty folder ``/var/cache/rel5_build``, from 01:27
to 03:41 UTC on 2026-12-23, alone on the machine: the clock tree stage
ended at 01:51, global routing at 02:06, detailed routing at 03:05 (0
violations after at most 40 iterations, 0 antenna violations), then the ECO
stage, fill, GDS, the sign-off command (1,226 s) and the own checks.
Every database up to the clock tree (``2_floorplan`` to ``5_cts``) and the
synthesized netlist were equal byte for byte to rel4's, and
``6_1_global_route.odb`` was equal byte for byte to the trial's.

The ECO stage's report::

   Routed and extracted, round 0
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow              8.5          0.0          3.0          0.0
   fast            222.7          0.0         -0.4         -0.4
   pins over the slew limit 6, over the capacitance limit 0
   port-register skew: 2 clock buffers swapped; worst of 1749 port registers 43.8 ps from the mean, 0 over the 44.9 ps target
   slew: 2 drivers swapped, 0 pins over the limit left
   setup: 20 cells swapped, 0 endpoints under the 20.0 ps margin left
   hold: 20 cells swapped, 1 endpoints under the 6.0 ps margin left
   cells by flavour: SL 8585 (13.4%), L 22483, R 33218
   6_3_eco: 64288 cells, 11465 buffers (1430 clock, 3501 hold, 3490 of them delay cells), cell area 10319 um2, 54.6% of the rows
   Saved database, timed afresh
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             19.2          0.0          6.8          0.0
   fast            222.7          0.0          3.5          0.0

The sign-off and the own checks::

   SIGNOFF PASS bismite_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   scan flush: PASS   (16 chains, 72 bits each, 0 wrong)
   floorplan check: 0 failures   (2_floorplan.odb and 4_place.odb)
   PASS vt_share: SLVT 13.4% of 64288 cells (limit 25%); L 35.0%, R 51.7%, SL 13.4%
   PASS ir_scaled: VDD 1.320% at the workload's power, 1.651% at 1.25 times (limit 3.0%)
   PASS ir_scaled: VSS 1.330% at the workload's power, 1.663% at 1.25 times (limit 3.0%)
   X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - rel4 (0e553c5)
     - rel5 (e35a473)
   * - setup at SS, ``func`` and ``scan_capture`` (ps)
     - +21.6
     - +19.2 (``u_tracker.head[3]`` to
       ``u_ingress.g_bank[2].g_entry[6].data[89]``)
   * - setup at TT / FF, ``func`` (ps)
     - +157.1 / +223.6
     - +157.1 / +223.2
   * - setup at SS, ``scan_shift`` (ps)
     - +104.8
     - +94.5
   * - hold at FF, every mode (ps)
     - +2.3 (from ``s_axi_wdata[8]``)
     - +3.5 (``u_ingress.check_slot[1]`` to
       ``u_ingress.g_bank[3].g_entry[4].slot[1]``)
   * - hold at SS / TT (ps)
     - +4.9 / +7.2
     - +5.9 / +10.2 (from ``ret_slot[7]``)
   * - port-register skew, ``clk`` at SS (limit 46.85 ps)
     - 44.8 ps
     - 43.8 ps
   * - worst data slew at SS (limit 0.32 ns)
     - 0.3171 ns
     - 0.3174 ns
   * - clock pin slew at TT (limit 60 ps)
     - 50.2 ps
     - 50.3 ps
   * - power in the workload at TT
     - 60.10 mW
     - 60.13 mW
   * - IR drop, VDD / VSS (limit 2.4%)
     - 1.337% / 1.324%
     - 1.320% / 1.330%
   * - cells, cell area, wire
     - 63,806, 10,269 um2, 532,494 um
     - 64,288, 10,319 um2, 533,600 um
   * - DRC markers in the 17 rules that stock blocks break, not judged
     - 56,371
     - 56,771

Hold gained 1.0 to 3.0 ps at every corner and setup at SS lost 2.4 ps; the
setup swaps stopped at their 20 ps margin, and the stage's own fresh timing
read 19.2 ps, as the sign-off did. The port path from ``s_axi_wdata[8]`` is
no longer the worst at FF. The worst is now an internal path in the write
queues, whose capture clock arrives 60 ps after its launch clock at FF::

   210.83  clock network delay (propagated)
   247.79 ^ u_ingress.check_slot[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   263.94 ^ place6292/Y (BUFx10_ASAP7_75t_SL)
   287.36 v _087652_/Y (OAI22x1_ASAP7_75t_R)
   287.40   data arrival time
   271.17  clock network delay (propagated)
     8.00  279.17   clock uncertainty
     4.69  283.86   library hold time
     3.54   slack (MET)

The ECO stage left it as the one endpoint under its 6 ps margin. Its only
cell that a swap could slow is the SL buffer ``place6292``, which drives 28
loads. A scratch session on the final database and SPEF, with the stage's
own procedures, made that swap::

    before: BUFx10_ASAP7_75t_SL swappable 1, setup through 35.86, hold at endpoint 3.54
    after: BUFx10_ASAP7_75t_L, setup through 27.00, hold at endpoint 4.44

So the 20 ps setup floor would not have stopped it, and it gains 0.9 ps.
Why the stage did not make it, in its own session on its own extraction,
was not examined. ``signoff run --record``
wrote ``runs/signoff.csv`` from this run.

.. image:: img/release_e35a473.png
   :width: 360

The layout of e35a473, M2 to M9 from its streamed GDS.

A second build of e35a473 (rel6)
--------------------------------

``make signoff`` in a clean clone of 7f11d05, whose flow, constraints and
RTL are e35a473's (the commits between them change records, the README and
the hand-off target), at ``/work/release_f``, with ``build/`` a link to the
empty folder ``/var/cache/rel6_build``, from 04:14 to 06:51 UTC on
2026-12-23. The hand-off work of the same session ran beside it, one or two
threads at a time on rel5's build folder, so it took 23 minutes longer than
rel5. The detailed router went through the same violation counts as rel5's
(31,210, 6,484, 5,490, 461, 80, 13, 13, 0).

Against rel5, compared with ``cmp``: ``1_synth.v``, every database from
``2_floorplan.odb`` to ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``scan_chains.txt`` are equal byte for byte; both SPEF files differ only in
their ``*DATE`` line; the GDS, of equal length, differs only inside its 218
time stamp records (one ``BGNLIB`` and 217 ``BGNSTR``), and KLayout's
``LayoutDiff`` finds the two layouts equal. The layout picture drawn from
rel6's GDS (``make layout-image``) equals the committed one byte for byte.

The sign-off and the own checks gave the same lines as rel5's::

   SIGNOFF PASS bismite_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   scan flush: PASS
   floorplan check: 0 failures
   PASS vt_share: SLVT 13.4% of 64288 cells (limit 25%); L 35.0%, R 51.7%, SL 13.4%
   PASS ir_scaled: VDD 1.320% at the workload's power, 1.651% at 1.25 times (limit 3.0%)
   PASS ir_scaled: VSS 1.330% at the workload's power, 1.663% at 1.25 times (limit 3.0%)
   X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

Its ``runs/signoff.csv`` equals the committed one, and its ``report.json``
differs from rel5's only in run times, paths and the order in which the
seven planted faults were listed. So the signed-off layout of e35a473 was
built twice, unbroken and from empty folders at two paths, with equal
databases and sign-off figures, on the same machine at the flow's thread
counts.

Not run
-------

A rebuild on another machine. The hand-off views were written from rel5's
database only (:doc:`handoff_views`).
