ECO stage margins
=================

The signed-off build of 46df5da (rel2, :doc:`fixed_addresses`) met setup
at SS by 3.0 ps and hold at FF by 2.4 ps. Its ECO stage had nothing to do
for setup: the threshold-voltage swaps of ``flow/vt_swap.tcl`` mended only
endpoints under a 2 ps margin, and the routed design already read +3.0 ps.
Commit 0e553c5 makes the margins settings of the stage,
``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (in ps, part of the stage's
content key), sets them to 20 and 6, and raises the floor that the hold
swaps keep in setup to the setup margin where that is over 10 ps.

Trials
------

Each trial ran the ECO stage alone on a copy of rel2's build folder, in a
scratch clone at ``/var/cache/eco_try``, from rel2's ``6_2_route.odb``
(equal byte for byte to the one that a clean build of 46df5da makes, see
:doc:`fixed_addresses`, "An unbroken second build at another path"), with
6 threads; the stage routed nothing, since the antenna check found no
violation.

.. list-table::
   :header-rows: 1

   * - margins (setup / hold, ps)
     - time
     - swaps
     - setup at SS, hold at SS and FF after it (ps)
   * - 2 / 2 (the flow of 46df5da)
     - 8 min
     - 0 setup, 15 hold
     - +3.0; +5.2, +2.4. The first trial: the margins were read through a
       procedure, so ``flow/openroad_fixed.sh``, which passes on only the
       variables that a script names as ``env(NAME)``, dropped them, and
       the stage ran with its old margins. Its report equalled rel2's
       line for line.
   * - 12 / 6, and slew 8 ps under the limit
     - 8 min
     - 3 setup, 119 hold, 2 slew drivers
     - +12.0; +9.2, +2.4. A design-wide slew limit of 312 ps left 512 pins
       over it that no swap could mend (drivers already SL or not
       swappable), so the slew margin was dropped.
   * - 20 / 6
     - 8 min
     - 5 setup (all R to L), 118 hold
     - +20.0; +9.2, +2.4
   * - 35 / 6
     - stopped after 30 min
     - not finished
     - The setup swaps had not ended; the trial was stopped.

The 20 / 6 trial's report (``reports/6_3_eco.rpt``)::

   Routed and extracted, round 0
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow              3.0          0.0          5.3          0.0
   fast            223.8          0.0         -0.7         -1.2
   pins over the slew limit 4, over the capacitance limit 0
   port-register skew: 2 clock buffers swapped; worst of 1749 port registers 40.8 ps from the mean, 0 over the 44.9 ps target
   slew: 1 drivers swapped, 0 pins over the limit left
   setup: 5 cells swapped, 0 endpoints under the 20.0 ps margin left
   setup swap: _088831_ R to L, +18.5 ps at its endpoint
   setup swap: _058521_ R to L, +16.4 ps at its endpoint
   setup swap: _058221_ R to L, +11.8 ps at its endpoint
   setup swap: _071108_ R to L, +26.2 ps at its endpoint
   setup swap: _089184_ R to L, +11.6 ps at its endpoint
   hold: 118 cells swapped, 3 endpoints under the 6.0 ps margin left
   cells by flavour: SL 8510 (13.3%), L 21983, R 33343
   Saved database, timed afresh
   corner      setup WNS    setup TNS     hold WNS     hold TNS
   slow             20.0          0.0          9.2          0.0
   fast            224.0          0.0          2.4          0.0

The same stage at commit 0e553c5, whose defaults are 20 and 6, wrote the
same report line for line in that scratch build, which then ran fill and
GDS. ``signoff run --only slack,electrical`` on it passed both checks::

   PASS  electrical   19 of 19 items passed, 389 s
   PASS  slack        54 of 54 items passed, 390 s
   figures: period_ns=0.937 setup_slack_ns=0.020012 hold_slack_ns=0.002365

Setup at SS is +20.0 ps in ``func`` and ``scan_capture``
(``u_tracker.lane_pass`` to ``g_lane[7].u_lane.a_color_index[1]``), hold
+10.4 ps at SS (was 6.4), +7.4 at TT, and +2.4 ps at FF as before.

Why hold at FF stays at 2.4 ps
------------------------------

A scratch query (``find_timing_paths`` and ``report_checks -path_delay
min``) on the 12 / 6 trial's database read the endpoints under 6 ps at FF:
``u_axi_regs.write_data[8]`` from ``s_axi_wdata[8]`` (2.4 ps), the scan
input of ``u_ingress.g_bank[2].g_entry[4].data[111]`` (4.3 ps, a path with
only its launching register) and ``u_ingress.g_bank[1].g_entry[4].slot[1]``
(5.8 ps). Why the swaps left the last two was not examined. The worst::

   215.0  clock network delay (propagated), input external delay 0.0
   input7684/Y (BUFx2_ASAP7_75t_R)    11.7
   _091826_/Y (AND3x1_ASAP7_75t_R)    14.4
   _091827_/Y (AO21x1_ASAP7_75t_R)    14.4
   257.1  data arrival time
   242.1  clock network delay at the register, + 8.0 uncertainty, + 4.7 hold
   2.4    slack (MET)

Every cell of the data path is already the slowest flavour (R), and the
capturing register is not a candidate, so no swap can add delay there. A
delay cell on that path would need placement and routing, and the ECO
stage's routing rounds stay off (:doc:`route_fourth`). The 2.4 ps stands
as an open item.

What was not run
----------------

The trials' layout is rel2's, not the one that a clean build of 0e553c5
makes: the two new settings reach every OpenROAD stage's environment, and
the clock tree stage follows it (:doc:`fixed_addresses`, "A new setting
moved the clock tree again"). The whole sign-off of these margins is the
release run of 0e553c5 on its own layout, in :doc:`fixed_addresses`
("Sign-off of 0e553c5"); this record's own sign-off figures come from the
two checks above only.
