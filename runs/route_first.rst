Global route on the frozen RTL
==============================

The same clean-clone run as :doc:`cts_second` (commit 219173b), continued
into ``flow/route.tcl``. Global routing on M2 to M7 for signals and M4 to M7
for clocks ended without overflow, and the stage repaired timing on global
route parasitics. Its convergence gate then stopped the run before detailed
routing, as it is meant to, because both corners were just past its limits
of -30 ps setup and -10 ps hold::

    Global route
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -64.0      -9382.3        -10.1        -75.8
    fast            203.7          0.0        -26.7      -6476.7
    Global route after repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -31.4      -1054.5          7.5          0.0
    fast            203.5          0.0        -12.5        -13.9
    Error: route.tcl, 53 route: setup -31.4 ps or hold -12.5 ps beyond the limits of -30.0 and -10.0 ps at global route

With routed-wire estimates the clock trees grew and spread::

    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     401.4     400.3     402.3      2.0
    slow     clk         10716     420.0     396.3     474.1     77.9
    fast     axi_clk       100     236.0     234.9     236.9      2.0
    fast     clk         10716     269.6     247.9     314.2     66.3
    6_1_global_route: 72090 cells, 19250 buffers (1800 clock, 12520 hold), cell area 10896 um2, 57.6% of the rows

Diagnosis
---------

The repair log names the worst endpoint of each pass. Setup repair started at
a write queue's clock gate enable (-64.0 ps at
``u_ingress.g_bank[1].g_entry[6].u_gate.u_icg/ENA``), the family that the RTL
freeze's last change shortened, and its last line named a tracker received
bit (``u_tracker.received[3][101]``). Hold repair started at a scan link
(-26.7 ps at ``u_ingress.g_bank[3].g_entry[0].data[44]$_DFF_P_/SI``). The
endpoints left at -31.4 ps and -12.5 ps after the repair were not listed
before the run stopped. The ``clk`` skew grew from 61.0 to 77.9 ps at the
slow corner once the tree was measured on global-route wires, which takes
much of the setup margin.

Next
----

The back-end stages have since reordered the scan chains along the clock
leaves, which cut the failing scan links after the tree from 3,354 to 748,
and made the setup repair faster (commit f39ab51). Those changes, and a
register stage or an earlier enable for the queue gates if repair can't
close them, are the next steps. Detailed routing of this database was
started past the gate to see the router's violations; its outcome is not
part of this record.

Detailed routing past the gate
------------------------------

A script of its own loaded the globally routed database of this run and ran
``detailed_route`` on it (8 threads), to see where the router struggles. The
first iteration took 35 minutes and ended with 31,330 violations, most of
them end-of-line keep-outs, spacing and shorts on M2 and M3, where the pin
access of the dense rows sits::

    [INFO DRT-0199]   Number of violations = 31330.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    377      0    361      0     74      0      1      0
    EOL                  0   1743      0    447      0    322      0     23      0      8      0      0
    Metal Spacing     1025    760      0   1819      0    542      0    233      0     12      0      0
    Recheck             12   4024      0   2531      0    723      0    189      0     16      0      0
    Short                0   2854    116    813     18    457     42    181      5     59      0      3
    eolKeepOut           0   8742      0   1480      0   1171      0    135      0     12      0      0
    Total wire length = 548312 um.
    Total number of vias = 882964.

Nothing above M7 carries a signal. The later iterations, which repair these,
had not finished when this record was written, so the routed violation count, the
GDS and the sign-off of this database are not known. The count after the
first iteration is not a measure of routability by itself.
