First whole sign-off run, on a trial route
==========================================

Checks run ahead of the routed database
---------------------------------------

Three findings came from checks that could run before routing, and each was
fixed at its cause.

**Gate-level simulation of the synthesized netlist.** ``signoff run --only
gatesim,size`` on the netlist of the clean-clone run of commit 0484eef
passed ``size`` (58,607 cells at synthesis) and failed one run of the bench
from a random start::

    fail synth/test=errors,late_block: fails from seed2: BENCH FAIL t=16112000 ps edge 17177
    test errors,late_block: TIMEOUTS reads 1 for outcome 'stored, quad decoded'

The same run of the RTL in Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+2`` failed from seeds 2, 4 and 5 of eight and passed
from the rest. The cause was in the bench: the late-block test took its
waiting descriptor's delay from ``delays[(offset + 3) % 5]``, and at offset
-4 SystemVerilog's ``%`` gives -1, an index out of range, whose read is a
random value under random initial state. The index is now taken from offset
+ 8 (commit 96fd2e2), which gives the same delays for every other offset, and
the ten bench runs then passed in that RTL build from four random seeds each
(40 runs). The RTL was not changed.

**Structure of the clock-tree netlist.** ``signoff run --only
equiv,rtl,structure,crossings`` on the clock-tree database of that run
passed ``equiv``, ``rtl`` and ``crossings`` and failed ``structure`` on two
constant outputs, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``. The register
port answers only OKAY (0) or SLVERR (2), as the interface specification
states, so bit 0 of each response is tied low; the configuration lists the
two bits with that reason.

**The grid against the kit's deck.** The flow's KLayout deck, cut down to
the rules of M4 to M9 and their vias, ran on a GDS streamed from the grid
stage's database (a script run by hand in a scratch folder). Apart from
rules that stock blocks break too, it found ten markers of M9.W.5, the M9
maximum width, one on each bump's 16 um landing pad. The pad is now five
bars 2.4 um high with 1.0 um slots, joined by the rail's own M9 straps,
which the grid stage carries through it (commit d8171fc); the same cut-down
deck then found no M9.W.5 marker, and the grid check found both rails in one
piece.

The trial route
---------------

The router does not finish inside a session yet (:doc:`route_second`), so
the whole sign-off ran on a trial database: the globally routed database of
that run (commit 0484eef's flow, with the grid before the landing pads
became bars), detailed-routed by ``flow/detail_route.tcl`` with
``DROUTE_END_ITER=0 ROUTE_KEEP_VIOLATIONS=1`` on 15 threads, which stops after
the router's first iteration and keeps its 31,141 violations. The ECO stage
was left out, since its incremental routing would have had to repair those
violations first. ``flow/finish.tcl`` (fill, netlist, DEF, extraction) and
the GDS recipe of ``flow/backend.mk`` then ran by hand on it. The fill stage
first stopped on ``[ERROR DPL-0050] No fillers found for RVTN``: the filler
placer matches the neighbours' threshold voltage, and it was offered LVT
fillers only. It now gets the fillers of all three flavours (commit
d77c216).

.. image:: img/trial_route.png
   :width: 480

The trial's layout, M2 to M9, from the streamed GDS (``tools/layout_image.py``).
The macros show empty, since their layout is a black box.

The finish stage's own timing on the extracted trial wires, with the flow's
constraints::

    Routed, extracted, flow constraints
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -45.5      -4398.5          3.5          0.0
    fast            211.5          0.0         -9.6        -85.0
    Clock trees, routed and extracted
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     387.0     385.9     388.8      2.8
    slow     clk         10716     390.3     363.3     450.9     87.6
    fast     axi_clk       100     228.0     227.0     229.9      2.9
    fast     clk         10716     250.9     230.5     299.8     69.3
    6_final: 65568 cells, 12730 buffers (1800 clock, 5826 hold), cell area 10426 um2, 55.1% of the rows

These figures carry the router's shorts and opens, so they show where
timing stands, not where it will end.

The project's own checks on the trial
-------------------------------------

::

    PASS vt_share: SLVT 11.8% of 65568 cells (limit 25%); L 27.7%, R 60.5%, SL 11.8%
    scan flush: chain 15, 100 flops, inverts 0, 72 bits checked, 0 wrong
    scan flush: PASS
    X-RESET PASS 385 cycles checked, 4 quads, 2 writes and 7 reads

The scan flush ran the trial's final netlist in Icarus with the chain list
of the same run, all 16 chains. The four-state reset simulation runs on the
RTL.

The whole sign-off on the trial
-------------------------------

``signoff run`` with a copy of ``signoff/bismite_tdr.toml`` whose
``[files]`` name the trial's netlist, database and GDS (no ``--only``, 8
jobs, in a scratch clone, where the lock is not present and so shows N/A).
The tool's lines for the checks that failed::

    FAIL  lvs          6 of 7 items passed, 586 s
            fail shorts: 1740 shorts: _003748_ to clk to clknet_0_u_ingress.g_bank[0].g_entry[2].entry_clk to net12588, VDD to VSS to _000112_ to _000205_, ...
    FAIL  electrical   9 of 19 items passed, 970 s
            fail slew/func/SS: 51 pins over; worst _101837_/B 0.3575 ns (at most 0.32), _075236_/A 0.3574 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst u_ingress.g_bank[3].g_entry[2].data[82]$_DFF_P_/SE 0.3517 ns (at most 0.32), ...
            fail port_buffers: 21 ports meet logic with no buffer or pad between: axi_rst_n, desc_valid, ret_slot[0], ret_slot[10], ret_slot[11] and 16 more
    FAIL  slack        46 of 54 items passed, 976 s
            fail setup/func/SS: -0.045532 ns (at least 0), u_tracker.g_slot[75].slot_mask[3]$_DFF_P_/QN to u_tracker.open_count[3]$_SDFFE_PP0P_/D; 269 of 22525 endpoints miss, by 4.399 ns in all
            fail hold/func/TT: -0.003082 ns (at least 0), scan_in[12] to u_tracker.g_slot[3].slot_mask[2]$_DFF_P_/SI; 1 of 22521 endpoints miss, by 0.003082 ns in all
            fail hold/func/FF: -0.007997 ns (at least 0), ret_slot[0] to u_ingress.check_onehot[115]$_DFF_P_/D; 23 of 22521 endpoints miss, by 0.06546 ns in all
            fail setup/scan_capture/SS: -0.045532 ns (at least 0), ...; 269 of 22523 endpoints miss, by 4.399 ns in all
            (scan_shift and scan_capture hold as in func)
    FAIL  ir           0 of 2 items passed, 1057 s
            fail drop/VDD: 2.8043 % (at most 2.4), 19.6 mV at clock_macro_4 (135.918, 87.21)
            fail drop/VSS: 2.8461 % (at most 2.4), 19.9 mV at clkbuf_4_11__f_clk_regs (142.236, 54)

Passed on the trial: design, bench, coverage, size, structure, crossings,
equiv, gatesim (20 of 20, the synthesized and the final netlist), placement,
grid, macros, parasitics, corners and power. ``antenna`` printed N/A (the
kit has no antenna rules). The checks still running when this record was written (drc, routing, clocks, rtl, mutants, record) are listed under "Later results" below, where they finished.

What the trial says for the next runs:

- **Slack.** The worst setup path runs from a slot's mask bits to the
  tracker's open count, 45.5 ps short at SS in ``func``; global route had
  left 21.9 ps. The router's shorts and detours are in these wires, so the
  figure is an upper bound on the work left, which the ECO stage is for.
  Hold misses are few (23 endpoints at FF, the return port's slot bits among
  them) and within 8 ps.
- **Port buffers.** 21 inputs meet logic directly. The flow needs a buffer
  on every port after placement (``buffer_ports``), which it does not insert
  yet.
- **Slew.** 51 pins over 0.32 ns at SS, the worst on write-queue data flops'
  scan enables: the scan enable's tree needs repair against the SDC's slew
  limit in the flow.
- **IR.** Both rails miss by about 0.4 points at the workload's power (3.51%
  and 3.56% at 1.25 times, against 3%). The worst points lie in the macro
  row's east half, at (135.9, 87.2) um in the channel between two macros
  just below the notch, over which no bump feeds, and at (142.2, 54.0) um
  just under a macro, where the macros keep the lower straps out. The grid
  needs more metal there (denser M7 to M9 straps over the macro row's east
  half). This trial still had the solid landing pads.
- **LVS and routing** follow from the router's unfinished iterations.

Later results
-------------

``drc`` ran the flow's deck on 54 of the die's 270 windows of 10 um and
failed 12 rules with 515 markers, beyond 42,776 markers in 19 rules that
stock blocks break too::

    FAIL  drc          3 of 15 items passed, 2021 s
            fail rule/M4.AUX.3: 122 of 'M4 may not bend' at (28.52, 130.42) ...
            fail rule/M4.S.1: 118 of 'Min. vertical spacing between M4 : 24nm' at (28.57, 134.72) ...
            fail rule/M4.S.2: 157 of 'Min. horizontal spacing between M4 : 40nm' at (27.85, 139.74) ...
            fail rule/V4.S.1-2-3: 63 of 'Min. spacing between V4 : 33nm' at (22.81, 131.75) ...
            fail rule/M5.S.2: 22 of 'Min. vertical spacing between M5 : 40nm' at (28.81, 135.60) ...
            fail rule/M9.W.5: 9 of 'Max. width of M9 : 2000nm' at (25.00, 125.00) ...
            fail rule/V5.S.1-2-3: 6, rule/V6.S.1-2-3: 5, rule/M3.S.6: 4, rule/M6.AUX.3: 4,
                 rule/V3.W.1: 3, rule/M2.S.6: 2
            note: the deck ran on 54 of the die's 270 windows; --seed draws others

The M9.W.5 markers are the solid landing pads, which the grid stage has
since replaced with bars (commit d8171fc). The rest are spread over the
sampled windows, with the most in the west arm's upper part (69 markers in
the 10 um window at (20, 130) um, 61 at (10, 120) and 37 at (20, 110)), where
the router's first iteration left M4 and M5 wires that bend and crowd; they
belong to the unfinished route. The tool's hint for V6.S.1-2-3 points at the grid's via
arrays, but the marker at (25.14, 133.33) um is a signal via, which the
routing check below also names (``_004664_`` in Lef58CutSpacingTable/V6);
the other four were not traced.

``routing`` failed 35 of 39 items with the router's own violation classes
(8,508 end-of-line keep-outs on M2, 362 and 355 cut-spacing markers on V3
and V4, 98 cut shorts on V2 and more), and passed ``rtl`` (6 of 6) and
``mutants`` (2 of 2)::

    FAIL  routing      4 of 39 items passed, 2118 s
            fail rules/Lef58EolKeepOut/M2: 8508 in .../routing/violations.txt: ...
            fail rules/Lef58CutSpacingTable/V3: 362 in .../routing/violations.txt: VDD and _006834_ at 55.570 99.645 um, ...
            fail rules/Cut_Short/V2: 98 in .../routing/violations.txt: ...
            and 23 more in report.json
    PASS  rtl          6 of 6 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2164 s

At 18:35 UTC, 47 minutes into the run, the timing audits of the three modes
at SS (single-threaded, behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions``) were still running, and so were the run's last steps
(``record``); their verdicts on the trial are not known. ``sdc``,
``constrained`` and ``exceptions`` passed on this design in the CI's early
run on the placed database. The IR figures at 1.25 times in this record
(3.51% and 3.56%) are the sign-off's drops multiplied by 1.25 by hand, since
the project's own check reads the run's ``report.json``, which the run
writes at its end.
