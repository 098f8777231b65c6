Hand-off views of rel4
======================

``make handoff`` on the build folder of rel4, the signed-off database of
0e553c5, run on 2026-12-23 from 00:43 UTC in a checkout of 6671d5d, whose
flow stages equal those of 0e553c5, so no stage was built again. The target
writes the netlist, the abstract, the functional SDC and the parasitics in
one OpenROAD session, and each corner's Liberty model in a session of its
own. It took 2 min 18 s. The first run's views had two faults, which were
fixed in ``flow/handoff.tcl``, and a third property that stays open and is
listed below. The last run of the fixed target took 2 min 45 s.

Clock trees of rel4
-------------------

From the clock tree stage's own measurement in rel4
(``reports/5_cts.clocks.rpt``), after the gated branches were balanced
(347 delay buffers ahead of early gates) and the ``axi_clk`` root was
delayed to the ``clk`` tree's mean (13 buffers, 8.6 ps from it at the slow
corner), with placement parasitics::

    Clock trees after repair
    corner   clock    registers   mean ps    min ps    max ps  skew ps
    slow     axi_clk       100     419.8     419.2     420.3      1.2
    slow     clk         10716     423.9     386.5     469.8     83.3
    fast     axi_clk       100     246.3     245.6     246.8      1.3
    fast     clk         10716     270.3     241.6     316.0     74.4

The sign-off command read a clock skew of 73.8 ps and a clock pin slew of
50.2 ps on the routed and extracted layout (:doc:`fixed_addresses`,
"Sign-off of 0e553c5 (rel4)").

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - layout, copied from the flow's GDS
     - ``bismite_tdr.gds``
     - 121.1 MB
   * - abstract, 1,011 pins, 179.82 x 149.85 um
     - ``bismite_tdr.lef``
     - 159 kB
   * - netlist with scan
     - ``bismite_tdr.v``
     - 20.7 MB
   * - parasitics, 64,163 nets (OpenRCX, the platform's rules)
     - ``bismite_tdr.spef``
     - 139.9 MB
   * - functional constraints as read
     - ``bismite_tdr.sdc``
     - 425 kB
   * - timing models
     - ``bismite_tdr_slow.lib``, ``bismite_tdr_fast.lib``
     - 864 kB, 862 kB
   * - bumps, scan chains, outline
     - ``bismite_tdr.bumps.txt``, ``bismite_tdr.scan_chains.txt``,
       ``bismite_tdr.outline.txt``
     - 817 B, 463 kB, 31 B

Driving cell in the timing models
---------------------------------

The models were written with the functional SDC, whose
``set_driving_cell`` puts a ``BUFx4_ASAP7_75t_L`` ahead of every input,
the clock ports too. ``write_timing_model`` counts that cell's delay into
every arc that starts at a clock: the ``clk`` port's 17.8 fF took 28.3 ps at
the fast corner in a timing run of the final database::

      Cap    Slew   Delay    Time   Description
     18.76   31.27   28.31   28.31 ^ clk (in)

Neither ``set_drive 0`` nor ``set_input_transition 0`` after the SDC
removed it (the same line came out of both runs), so the corner sessions
now read the SDC with ``set_driving_cell`` made a no-op, and the port then
reads ``0.00 0.00 ^ clk (in)``. The arcs of ``clk`` moved, those of
``axi_clk`` (1.0 fF at its port) by up to 5 ps:

.. list-table::
   :header-rows: 1

   * - arc (smallest load, ps)
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - ``clk`` to ``tex_data[0]``
     - 503.9
     - 475.9
     - 324.2
     - 312.8
   * - ``clk`` clock tree path, max
     - 448.5
     - 413.8
     - 299.7
     - 286.8
   * - ``clk`` clock tree path, min
     - 344.6
     - 312.2
     - 214.2
     - 201.9
   * - ``clk`` hold, largest
     - 294.0
     - 264.1
     - 200.5
     - 190.7
   * - ``axi_clk`` hold, largest
     - 295.4
     - 294.1
     - 176.9
     - 176.5

``make handoff`` now lists every model's arcs by clock and kind
(``tools/liberty_arcs.py``, into ``bismite_tdr.arcs.txt``)::

    build/flow/handoff/bismite_tdr_fast.lib
    clock      arc                     pins  smallest ps at                        largest ps at
    -          max_clock_tree_path        2        230.3 axi_clk                        286.8 clk
    -          min_clock_tree_path        2        201.9 clk                            223.2 axi_clk
    axi_clk    hold_rising               44        137.3 s_axi_wdata[9]                 176.5 s_axi_wdata[8]
    axi_clk    rising_edge               40        284.1 s_axi_arready                  310.8 s_axi_wready
    axi_clk    setup_rising              45       -194.3 axi_rst_n                      -60.4 s_axi_wvalid
    clk        hold_rising              358        122.7 ret_mask[0]                    190.7 scan_in[4]
    clk        rising_edge              537        291.4 tex_data[369]                  371.9 tex_data[221]
    clk        setup_rising             359       -208.9 rst_n                          -15.9 ret_slot[8]

The fast model's clock-to-output figures lie 150 to 200 ps under the slow
model's, so neither session took the other corner's delays. Both models
were read back into OpenROAD without a warning (``read_liberty``, 1,027
library pins each, buses counted).

The models against flat timing
------------------------------

The tightest hold path of the sign-off, from ``s_axi_wdata[8]`` at the fast
corner, was timed flat on the final database with the hand-off SPEF and the
functional SDC (driving cells in)::

   214.37 ^ u_axi_regs.clear_request$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   214.86 v s_axi_wdata[8] (in)
   256.73   data arrival time
   242.50 ^ u_axi_regs.write_data[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  250.50   clock uncertainty
     4.72  255.22   library hold time
     1.51   slack (MET)

The sign-off command read 2.3 ps on its own extraction. The falling hold
arc of that pin in the fast model is 191.08 ps. Taking the 5% derates off
the flat path gives exactly that figure (242.50 / 1.05 + 4.72 - 42.36 /
0.95 = 191.08 ps), so the models carry no on-chip variation derate and no
clock uncertainty. With both, flat timing needs the data 213.4 ps after the
clock edge at the pin (255.22 - 41.87), 22.3 ps later than the model says.
A top that reads the models must apply its own derates and uncertainty to
the paths through the block's pins, and its hold margin at these pins must
cover up to 5% of the clock tree path arcs (about 20 ps at the slow corner
and 14 ps at the fast one). This is stated in the integration notes and is
open: ``write_timing_model`` has no option that keeps the derates.

Abstract outside the L
----------------------

``write_abstract_lef -bloat_occupied_layers`` obstructed the whole bounding
box on every layer, notch included::

    LAYER M1 ;
     RECT  0 0 179.82 149.85 ;

The notch is the texture cache's, so the abstract would have kept the
neighbour out of it. ``flow/handoff.tcl`` now cuts each of the 20 boxes
into the L's west arm and south strip, and stops if it finds no such box::

    handoff: 20 obstructions cut to the L (width, height, notch x and y: 179.820 149.850 107.892 89.910 um)
    LAYER M1 ;
     RECT  0 0 107.892 149.85 ;
     RECT  107.892 0 179.82 89.91 ;

That abstract is right only if nothing of the layout lies in the notch.
``tools/notch_clear.py`` reads the GDS and fails on any shape inside the
notch (shapes that only touch its edges belong to the L). On the hand-off
GDS::

    notch from (107.892, 89.91) to (179.82, 149.85) um: 0 shapes

With a notch corner 10 um further south-west (an outline file of
``179.820 149.850 97.892 79.910``), it failed as it should::

    layer 40/251: 139 shapes in the notch, within (430608,364032;431568,594144)
    layer 60/251: 139 shapes in the notch, within (430608,364800;431568,595072)
    notch from (97.892, 79.91) to (179.82, 149.85) um: 955276 shapes

and an outline file of three numbers stopped it with ``expected width,
height, notch x and notch y in um``.

Read back into OpenROAD with the kit's technology LEF, the abstract gave one
master and no warning::

    master bismite_tdr type BLOCK 179.82 x 149.85 um, 1011 terms, 40 obstruction boxes
    pin shapes inside the notch: 0

Views of rel5
-------------

The same target of b87332d, run at 03:45 UTC on the build folder of rel5
(e35a473, :doc:`hold_margin`), passed its notch check and wrote models whose
arcs lie within a few ps of rel4's::

    handoff: 20 obstructions cut to the L (width, height, notch x and y: 179.820 149.850 107.892 89.910 um)
    notch from (107.892, 89.91) to (179.82, 149.85) um: 0 shapes
    build/flow/handoff/bismite_tdr_fast.lib
    clock      arc                     pins  smallest ps at                        largest ps at
    -          max_clock_tree_path        2        230.2 axi_clk                        286.0 clk
    -          min_clock_tree_path        2        201.9 clk                            222.9 axi_clk
    axi_clk    hold_rising               44        134.7 s_axi_wdata[14]                175.4 scan_in[15]
    axi_clk    rising_edge               40        283.6 s_axi_awready                  310.8 s_axi_rdata[28]
    axi_clk    setup_rising              45       -193.8 axi_rst_n                      -61.6 s_axi_wvalid
    clk        hold_rising              358        121.3 ret_data[103]                  191.1 scan_in[5]
    clk        rising_edge              537        290.9 tex_data[369]                  372.7 tex_data[221]
    clk        setup_rising             359       -208.2 rst_n                          -19.4 ret_slot[8]

The comparisons above with flat timing were made on rel4's views only.

The models against flat timing at every port
--------------------------------------------

``make handoff-check``, which ``make handoff`` now runs last, times each
port both ways, one corner a session. It ran on rel5's views on 2026-12-23
from 04:28 UTC, in a checkout of the commit that added it:

* flat: the final netlist with the hand-off SPEF and the functional SDC,
  whose port budgets the session resolved itself (which picked other
  reference registers than the sign-off; see "The hand-off constraints"
  below); each data port's worst setup and hold slack over
  the paths that start or end at it (``find_timing_paths``), and the
  arrival of the two registers that ``at_mean_arrival`` chose as the port
  budgets' reference (``clk``: 408.91 ps late and 349.43 ps early at the
  slow corner, 256.50 and 223.19 at the fast one);
* model: a one-instance top around the corner's model
  (``tools/model_top.py`` writes it from the hand-off netlist's ports), read
  with the kit's technology LEF and the hand-off abstract, under the same
  functional SDC without its derates, each port budget moved by that
  reference arrival (late for the setup check, early for the hold check, as
  OpenSTA took them at ``tex_data[0]``), so that each port's outside path is
  the flat one; then again with the block's 5% derates set at the top on
  every cell and net, the model's arcs included ("derated").

A port's gap is the model's slack less the flat slack, so a positive gap is
slack that the model shows and the block does not have. Largest gaps of
the derated pass (``bismite_tdr.model_check.txt``, which lists the pass
without derates too)::

    corner check pass     interface  pins   ports largest gap ps  at port
    slow   hold  derated  desc_*     input     65          31.41  desc_data[2]
    slow   hold  derated  ret_*      input    277          39.81  ret_data[147]
    slow   hold  derated  s_axi_*    input     43          30.46  s_axi_wdata[12]
    slow   hold  derated  s_axi_*    output    39          14.09  s_axi_bvalid
    slow   hold  derated  scan_*     input     16          34.11  scan_in[9]
    slow   hold  derated  tex_*      output   520          25.61  tex_data[505]
    slow   setup derated  ret_*      input    277          31.03  ret_data[147]
    slow   setup derated  s_axi_*    input     43          33.89  s_axi_wvalid
    slow   setup derated  tex_*      output   520           9.54  tex_valid
    fast   hold  derated  ret_*      input    277          20.12  ret_data[147]
    fast   hold  derated  tex_*      output   520          17.40  tex_data[505]
    fast   setup derated  ret_*      input    277          23.37  ret_data[147]
    fast   setup derated  tex_*      output   520           0.25  tex_valid
    model_compare: PASS, every derated gap within 35 ps (setup) and 40 ps (hold)

Without the derates at the top the gaps reach 54.5 ps (slow hold at
``tex_data[221]``) and 37.9 ps (slow setup at ``tex_valid``). With them, the
outputs' setup gaps fall to 10 ps or less, since a clock-to-output arc is a
cell delay that the top's late derate scales; the inputs keep 20 to 34 ps of
setup gap and 15 to 40 ps of hold gap, since a setup or hold arc is a check
that ``-cell_delay`` derates leave alone, and it holds the block's clock
tree and input paths underated. Outputs keep up to 25.6 ps of hold gap, since
one clock-to-output table serves the top's setup and hold checks alike.

So a top that reads the models must set the block's derates on them and
keep 35 ps of setup margin and 40 ps of hold margin at the block's pins;
the check fails where a gap exceeds either. This replaces the estimate
above, made at one pin of rel4's views, which counted 5% of the clock tree
path arcs. The 22 ports that feed nothing (the low address bits and the
unused write data and strobe bits of the AXI4-Lite port) and the two
constant response bits have no constrained path on either side and are
not judged.

The resets' bound of one core period (``set_max_delay -ignore_clock_latency``
from ``rst_n`` and ``axi_rst_n``) is not carried by a model: their setup arcs
hold the clock latency that the bound ignores, and the top's slack there is
355.6 ps (``rst_n``) and 384.7 ps (``axi_rst_n``) larger than the block's
(456.3 and 453.3 ps of slack at the slow corner, so each reset's path
inside the block takes up to 480.7 and 483.7 ps).
The check lists them apart (``--not-carried``) and does not judge them; a
top bounds its reset to the pins itself.

The check was seen to fail: with a setup margin of 30 ps (9 findings, the
first ``slow derated setup: ret_data[157] gap 30.81 ps over 30``); with
``--not-carried rst``, a name that matches no port (``--not-carried rst
matches no port``, and the ``rst_n`` gap judged); on a first version that
kept the supply ports (``slow model: VDD only in the flat timing``); and on a
flat output whose numbers ran together (``can't read: flat axi_rst_n
input453.31Inf``). The target took 8 minutes on rel5's build.

Views in the scan modes
-----------------------

From 26e39e3 on, ``make handoff`` writes the scan modes' SDC (the
sign-off's own, each from a session with both corners) and a model for
each corner in each of them, and checks every mode's models. The first
check of the ``scan_shift`` models found both sides without a constrained
path at 561 ports: the 512 ``tex_data`` and 7 ``tex_slot`` outputs, 9 of
the 16 ``scan_in`` ports and 7 of the 16 ``scan_out`` ports, besides the 26
that feed nothing, are tied to a constant or are held by the mode. The mode holds
``scan_en`` at 1, which reaches the clock gates' SE pins, and OpenSTA
passes no clock edge through a clock gate whose SE is held at 1, so every
register behind a gate went untimed, and the model had 11 clock-to-output
arcs on ``clk`` where the functional one has 537. The sign-off command
times those registers (``scan_shift`` setup +94.5 ps at SS in rel5), and
the flow's own SDC leaves ``scan_en`` free, so the layout is not affected.

So the ``scan_shift`` models are written with ``scan_en`` free
(``flow/handoff_common.tcl``): the shift paths are timed, and the
functional paths too, at the shift clock, a superset of the mode's paths.
With ``scan_en`` free, its own paths were timed as well, and the check
failed on them (d2af416)::

    FAIL slow scan_shift derated setup: scan_en gap 133.17 ps over 35
    FAIL fast scan_shift derated setup: scan_en gap 88.00 ps over 35
    model_compare: FAIL, 2 findings

Since the mode holds ``scan_en`` at 1 throughout, its paths are false in
those sessions (6fde182). ``make handoff`` of 6fde182 on rel5's build
folder, in the clone ``/work/release_e`` (05:51 to 06:15 UTC, 24.5 minutes,
no stage built again), left 26 ports without a path in every mode, wrote
``scan_shift`` models with 537 clock-to-output arcs on ``clk``, equal in
count to the functional one's, and passed::

    corner mode         check pass     interface  pins   ports largest gap ps  at port
    slow   scan_shift   hold  derated  scan_*     input     16          34.11  scan_in[9]
    slow   scan_shift   hold  derated  scan_*     output    16          22.62  scan_out[1]
    slow   scan_shift   setup derated  scan_*     input     16          28.49  scan_in[0]
    slow   scan_shift   setup derated  scan_*     output    16           9.65  scan_out[11]
    fast   scan_shift   hold  derated  scan_*     input     16          16.48  scan_in[9]
    fast   scan_shift   setup derated  scan_*     input     16          20.35  scan_in[0]
    model_compare: PASS, every derated gap within 35 ps (setup) and 40 ps (hold)

In every mode the largest gaps are those of the functional mode, 39.81 ps
of hold at ``ret_data[147]`` and 33.89 ps of setup at ``s_axi_wvalid``
(setup in ``scan_shift``: 33.88 ps), both at the slow corner. The
functional models of that run equal those written before the change byte
for byte.

The hand-off constraints
------------------------

Until 8f268d4 the hand-off SDC was written by ``write_sdc`` from the flow's
session with both corners loaded, and the model check's flat sessions (one
corner each) resolved the port budgets themselves. A port budget counts from
the clock arrival at one register near the mean (``at_mean_arrival``), and
three kinds of session picked three registers for ``clk``. Their arrivals in
the flow's timing of rel5's final database with the hand-off SPEF (ps)::

    register (picked by)                                  FF early   FF late   SS early   SS late
    u_ingress.g_bank[0].g_entry[7].data[67] (sign-off, FF)  231.59    267.79     347.71    404.06
    g_lane[5].u_lane.b_base[0][14] (sign-off, SS)           233.30    270.66     348.11    406.90
    g_lane[0].u_lane.b_base[0][0] (flow, both corners;      234.22    272.35     349.43    408.91
      the check's slow sessions)
    u_ingress.beat_data[65] (the check's fast sessions)     223.19    256.50     350.90    402.53

The hold budget of an input counts from the early arrival, so the check's
fast sessions let data in 8.4 ps earlier than the sign-off did, and their
flat timing read five ports under 0 ps of hold at FF, down to -2.80 ps at
``scan_in[5]`` (into ``u_ingress.g_bank[0].g_entry[4].data[43]/SI``). Under
the sign-off run's own constraints (its ``effective.sdc`` for ``func`` at
FF, read in ns), the same OpenROAD session read +5.59 ps there, and +3.54 ps
at worst, at ``u_ingress.g_bank[3].g_entry[4].slot[1]``, as the sign-off
did (+5.594 and +3.5 ps): the flow's extraction and the sign-off's agree, and
only the register differs. Under the SDC that the flow had written it read
+8.22 ps there and +3.54 ps at worst. Why the sessions pick different
registers was not examined.

So from 8f268d4 on the hand-off's constraints are the sign-off run's own,
one file for each mode and corner (``bismite_tdr_MODE_CORNER.sdc``, SS, TT
and FF, in ns and fF as the sign-off wrote them), ``make handoff`` stops if
the sign-off run's output is missing, and the check's flat sessions read
them (in ``scan_shift`` with ``scan_en`` free and its paths false, as the
models are written). The comparison now also fails where the flat timing
itself has a negative slack; on the files of the earlier run it failed so::

    FAIL fast func flat hold: scan_in[14] slack -2.17 ps
    FAIL fast func flat hold: scan_in[3] slack -1.15 ps
    FAIL fast func flat hold: scan_in[4] slack -2.42 ps
    FAIL fast func flat hold: scan_in[5] slack -2.80 ps
    FAIL fast func flat hold: scan_in[6] slack -0.53 ps
    model_compare: FAIL, 5 findings

The earlier gaps above were measured with the check's own registers on both
sides, so they compare like with like. ``make handoff-check`` of 39f90e1
(07:43 to 07:53 UTC) on the views that 8f268d4's ``make handoff`` wrote
into rel5's build folder (a first run of the check there crashed OpenSTA,
since it read a register's arrival before any timing; 39f90e1 times first)
read the flat side with the sign-off's registers at every port: worst port
hold +5.59 ps at FF (``scan_in[5]``) and +5.92 ps at SS, worst port setup
+28.74 ps at SS in ``func`` and ``scan_capture`` and +94.55 ps in
``scan_shift``, so no flat slack under 0, and the largest gaps moved by
0.01 ps at most::

    slow   func         hold  derated  ret_*      input    277          39.81  ret_data[147]
    slow   func         setup derated  s_axi_*    input     43          33.88  s_axi_wvalid
    fast   func         setup derated  ret_*      input    277          23.38  ret_data[147]
    model_compare: PASS, every derated gap within 35 ps (setup) and 40 ps (hold)

Then the whole target of 00ea282, whose hand-off scripts are those of the
commits after it, in ``/work/release_e`` on rel5's build folder from 07:58
to 08:13 UTC (15.7 minutes; no stage built again): it emptied the hand-off
folder, wrote the netlist, abstract, SPEF, the nine SDC files and the six
models (the two functional ones equal byte for byte to those of the first
run above), passed the notch check, and its model check passed with the
same largest gaps, 39.81 ps of hold and 33.88 ps of setup, and 26 ports
without a constrained path in every mode.

Views of b48d9f0 (rel7)
-----------------------

``make handoff`` in ``/work/release_g`` on rel7's build folder
(:doc:`hold_paths`), from 11:49 to 12:04 UTC on 2026-12-23 (no stage built
again): it wrote the netlist, abstract, SPEF, the nine SDC files and the six
models, found no shape in the notch, and its model check passed with 26
ports without a constrained path in every mode. The flat side's worst port
hold is +4.86 ps at FF (``scan_in[5]``) and +7.21 ps at SS
(``ret_slot[7]``), and the largest gaps::

    slow   func         hold  derated  ret_*      input    277          39.84  ret_data[147]
    slow   func         setup derated  s_axi_*    input     43          33.88  s_axi_wvalid
    model_compare: PASS, every derated gap within 35 ps (setup) and 40 ps (hold)

The hold gap at ``ret_data[147]`` grew by 0.03 ps to 39.84 ps and is 0.16 ps
inside the 40 ps that a top must keep, so that margin has next to nothing to
spare; the same gap stood in every mode.

Not run
-------

The models were read into a one-instance top only (above), not into a top
with a neighbour; the abstract was read back alone and under that top, but
not placed or routed beside a neighbour. The hand-off netlist was not
simulated; it equals the flow's final netlist (``6_final.v``, which the
sign-off command's gate-level runs read) line for line but for 306,128
filler instances with no connections (``diff`` of rel5's two files). The SPEF comes from OpenRCX with the platform's rules, not
from the sign-off command's extraction, and it read the ``s_axi_wdata[8]``
hold path 0.8 ps tighter.
