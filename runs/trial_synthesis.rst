Trial synthesis: 16 and 8 lanes
===============================

We synthesized the full RTL with ORFS at the slow corner (WC) twice, once with
``LANES`` at 16 and once at 8, to choose the lane count as the plan's sizing
rule asks. Both runs used ``make -f flow/flow.mk synth`` with the package
copied at the other lane count (``LANES=8``), from a clean export of commit
46a67dd. The mapping step took just under three minutes on one core in each.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flip-flops
     - clock gates
     - buffers
     - SLVT share
     - area with macros (um2)
   * - 16
     - 81,899
     - 12,116
     - 178
     - 7,425
     - 19.6%
     - 13,229
   * - 8
     - 61,733
     - 10,816
     - 171
     - 5,730
     - 22.7%
     - 10,843

From the synthesis report of the 16-lane run::

    81899 1.32E+04 cells
    12116 3.53E+03   DFFHQNx1_ASAP7_75t_L
      178   46.714   ICGx1_ASAP7_75t_L
        9 2.48E+03   fakeregfile_128x64

and of the 8-lane run::

    61733 1.08E+04 cells
    10816 3.15E+03   DFFHQNx1_ASAP7_75t_L
      171   44.877   ICGx1_ASAP7_75t_L
        9 2.48E+03   fakeregfile_128x64

Eight lanes come nearer 48,000 cells (13,733 over, against 33,899 over with
16), so ``LANES`` is 8. The throughput goal then is one quad every two cycles,
and the latency bound of 10 cycles is met exactly. Both counts are well over
the plan's 49,500. A lane maps to about 2,500 cells against the plan's 1,800,
and the rest of the design to about 44,000 against 20,700, most of it in the
write queues (eight entries of 128 bits in each of four banks, the depth that
the traffic analysis sets) and the slot tracker.

An earlier pass of the same comparison, on the RTL of commit 5462a72, gave
83,555 and 63,859 cells and an SLVT share of 25.6% with 8 lanes, over the
specification's 25%. The RTL changed between the two passes, with the same
synthesis settings, and the choice of 8 lanes was the same in both. The SLVT
share at synthesis is not the final figure, since placement and repair resize
cells. It is counted again in the final netlist.
