Runs
====

One row per run that decided something. Timing is the slow corner in
``func`` unless a row says otherwise. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`trial_synthesis`
     - 46a67dd
     - synthesis, 16 and 8 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,229 (16 lanes), 10,843 (8 lanes), macros included
   * - :doc:`placement`
     - 24385d2
     - detailed placement
     - +0.005
     - 0
     - -0.011
     - n/a
     - n/a
     - 22,083.6 (core, 53.1% used)
   * - :doc:`cts_first`
     - 2770469
     - clock tree, before repair
     - -0.258
     - -146.9
     - -0.096 (fast)
     - n/a
     - n/a
     - n/a
   * - :doc:`cts_second`
     - 219173b
     - clock tree, before repair
     - -0.166
     - -4.9
     - -0.117 (fast)
     - n/a
     - n/a
     - 21,927.2 (core)
   * - :doc:`cts_second` (after repair)
     - 219173b
     - clock tree, repaired
     - -0.0005
     - -0.0005
     - +0.003 (fast)
     - n/a
     - n/a
     - 10,762 (cells, 56.9% of rows)
   * - :doc:`route_first`
     - 219173b
     - global route, stopped at the convergence gate; detailed route past
       it, first iteration only
     - -0.031
     - -1.05
     - -0.013 (fast)
     - 0
     - 31,330 after the first of the router's iterations
     - 10,896 (cells, 57.6% of rows)
