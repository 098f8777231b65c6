Placement on the L floorplan
============================

The first full pass of our own stages on the 8-lane RTL (commit 24385d2 for
the flow and RTL): ``make -f flow/flow.mk place``, with ORFS synthesis,
floorplan, power grid, global placement and detailed placement, 8 threads.
Synthesis took about 5 minutes and global placement about 12.

.. image:: img/placement.png
   :width: 600

The picture shows the cells (the M1 and M2 rails hide them) and the macro row,
without the upper metal of the grid.

Floorplan
---------

``initialize_floorplan -die_area`` took the L polygon, and taps, the grid,
global and detailed placement and repair all handled it, so the fallback to
a bounding box with a blockage over the notch was not needed. From the
floorplan log::

    outline: W 180.468 um, H 150.390 um, notch at (108.270, 90.180) um
    outline: L core 22083.6 um2, cells 9144.9 um2, macros 2528.1 um2, utilization 52.86%

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 180.468 x 150.390 um (27,140.6 um2)
   * - die (the L)
     - 22,793.5 um2
   * - core (the L inset by 1.08 um)
     - 22,083.6 um2
   * - utilization at the floorplan, scan netlist and macros
     - 52.86%
   * - utilization after placement
     - 53.12% (53.6% with taps)
   * - standard cells after placement
     - 58,065, of which LVT 28.7%, RVT 58.6%, SLVT 12.7%

The nine macros stand in one row whose top meets the notch's south edge. Each
bank's ``lo`` (MY) and ``hi`` (R0) macros face each other across a 16.2 um
channel, neighbouring banks stand back to back, and the descriptor macro closes
the row at the west end.

Ten bumps feed the block, five on each rail, with 16 um pads cut to the core.
The bumps at (125, 125) and (175, 125) um lie over the notch and belong to the
neighbour. The list is ``build/flow/bumps.txt``, written by the floorplan.

Timing
------

Slow corner, ideal clocks, placement parasitics, with scan flops, clock gates,
5% derates and uncertainty in:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - ``func``
     - +5.2 ps
     - 0
     - -11.3 ps
   * - ``scan_capture``
     - +5.2 ps
     - 0
     - -11.3 ps
   * - ``scan_shift``
     - +420 ps
     - 0
     - -11.3 ps

Global placement ended at -92.5 ps on the same path family, and the repair in
detailed placement closed it. The worst path runs from the one-hot copy of a
return's slot in the ingress register through the tag check's OR trees and
the queue entry select into a write queue entry::

    Startpoint: u_ingress.check_onehot[47]$_DFF_P_
    Endpoint: u_ingress.g_bank[3].g_entry[7].data[11]$_DFF_P_
         14   18.5   83.2   55.0  841.4 ^ place3796/Y (BUFx3_ASAP7_75t_L)
                             880.7   data arrival time
                             885.9   data required time
                               5.2   slack (MET)

About 330 ps of it is the OR chain that reduces the slot's state bits and
about 320 ps the fan-out of the select to the entry's 128 bits. The next path
family starts at the tracker's head pointer and ends at a macro's write data
register (+8.8 ps). Both are the first candidates if the clock tree costs
slack. The hold misses are at the macro write pins, against the macro's 50 ps
hold check, and are left to hold repair after the clock tree.

Checks
------

``make flow-ci`` and ``signoff run --early`` on ``4_place.odb`` pass. The CI
check found 10,047 failures on its first run (repair buffers without supply
nets, and the reset synchronizers' first stages unconstrained), which were
fixed before this run.
