Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it and recomputing its budgets. A second set of cases (S1 to S3) was
found later by reading the plan against the requirements. Each row gives the
failing case, its severity, what was done, and the test or run that covers it.
Bench runs are named by their plusargs (``test=workload`` and so on). A
finding that is covered only by a run that has not been made yet says so.

Seven findings also have planted faults: a patch in ``tests/faults`` that
undoes part of the finding's fix in a copy of the RTL (two for S2), listed under ``[[fault]]`` in
``signoff/bismite_tdr.toml`` with the bench run that must fail on it. The
sign-off command's ``faults`` check applies each patch and runs that bench
run; CI runs the check with the function checks. Each patch was also run by
hand against the whole bench once, and the runs that failed are named
below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Quads of 1, 2 and 4 blocks in the ratio 1:2:1 carry 2.25 blocks on
       average, so at two blocks a beat the workload can't leave a quad
       every cycle, and peak power reads about 11% low.
     - serious
     - Groups of 16 slots with exactly eight 1-block, four 2-block and four
       4-block quads, two blocks a quad.
     - ``test=workload`` prints the blocks per quad and fails unless it is
       2.0
   * - R2
     - With returns, descriptors and release all at one quad a cycle, a
       cycle lost to a missing block is never made up, so even an ideal unit
       scores above 1.0.
     - serious
     - Each group's 32 blocks return in random order within the group's 16
       beats, and the interval is taken over the middle half of the quads.
     - The reference model's traffic analysis gives 1.000 for an ideal unit;
       ``test=workload`` gives the design's figure
   * - R3
     - With ``ret_ready`` registered, two beats are committed when it falls.
       Single-block quads in slots 0, 4, 8 and so on all map to one bank,
       and a 4-entry queue reaches 5 blocks.
     - serious
     - ``ret_ready`` stays high only while every bank's queued blocks plus
       its blocks in the ingress register number at most the depth less
       one. The depth comes from the traffic analysis.
     - ``test=bank_pattern`` with the RTL's overflow assertion, the
       pipeline model, and the traffic analysis; fault ``r3_ready_budget``
       (one block more a bank) stops ``test=bank_pattern`` on that
       assertion, and fails ``test=errors,late_block``
   * - R4
     - The tag check, steering and oldest-first choice sat between the
       ingress register and the macro pins.
     - minor
     - A write register at edge n+1 feeds the macros, which are written at
       n+2 and read at n+3.
     - ``latency_cycles`` in every run, at most 10
   * - R5
     - A filter stall arrives one edge late through the registered
       ``tex_ready``, and the macro read in flight is overwritten by the
       next slot. With all slots in use the stalled slot is reallocated.
     - serious
     - The read in flight is replayed, and a slot and its descriptor entry
       are freed only once their data is held in the read register.
     - ``test=stalls`` (all 128 slots in use, stalls of 1 to 8 cycles at
       every phase) and the pipeline model's ``fault_replay`` and
       ``fault_free_early`` runs; fault ``r5_no_replay`` fails
       ``test=stalls`` and six other runs
   * - R6
     - One block that never comes stops the in-order release, and after 127
       more descriptors ``desc_ready`` stays low.
     - serious
     - A head-slot timeout, set in ``TIMEOUT`` and off at 0, releases the
       head slot with zero texels and counts it.
     - ``test=errors,late_block``
   * - R7
     - A core reset alone renumbered slots while returns from before the
       reset were still arriving.
     - serious
     - ``rst_n`` resets the whole texture pipe, and the units around the
       block are reset with it.
     - ``test=core_reset,scan_reset``, which resets the bench's own units
       with ``rst_n`` and accesses every port in the first cycle after the
       reset
   * - R8
     - A ready output loaded before the reset accepted a transfer on the
       edge that reset the logic behind it.
     - serious
     - Each domain's synchronized reset forces its ready outputs low from
       the edge before its logic resets. No logic reads the synchronizer's
       first stage.
     - ``test=core_reset,scan_reset`` and ``test=axi_reset``, with an
       assertion that no handshake, ``tex_valid`` included, completes while
       the domain is in reset; fault ``r8_ready_in_reset`` (``ret_ready``
       not forced low) fails every run on that assertion
   * - R9
     - A repeat of a block still waiting in a queue saw its arrival bit
       clear and overwrote the first copy. Two halves of one beat with the
       same tag were also missed.
     - minor
     - A received bit is set at the tag check, and the two halves of a beat
       are compared.
     - ``test=errors,late_block`` (repeats in the same beat, the next beat
       and while queued); fault ``r9_repeat_while_queued`` (received bits
       not read) fails it and five other runs
   * - R10
     - Every ``LANES`` value from 9 to 15 gives the same two-cycle interval
       as 8, so a rule of nearest to 48,000 cells kept lanes that add
       nothing.
     - serious
     - ``LANES`` is 16 or 8, whichever comes nearer 48,000 cells at trial
       synthesis.
     - The trial synthesis record, with counts for both
   * - R11
     - At a slightly smaller outline the bump at (125, 75) um and the row at
       y = 125 um fall outside the L, leaving VSS one bump in the southern
       row.
     - serious
     - The outline counts the scan netlist at 53%, the bump list of the
       frozen outline is part of the hand-off, pads are cut to the outline,
       and the M8 and M9 mesh is sized for the weaker rail.
     - The floorplan record's bump list, and IR drop per rail on the routed
       grid with the bumps as sources
   * - R12
     - Hold buffers at 720 macro inputs, scan flops and tie cells were
       missing from the size budget, so utilization rises from 53% to about
       62% before the clock tree.
     - minor
     - The size estimate gained those rows, and the floorplan leaves room
       beside the macro pins.
     - Placement and clock tree records (utilization, buffer counts)
   * - R13
     - The macro's Liberty carries 1.345 pJ per clock edge, so adding the
       specified 2.5 mW per macro counts it twice.
     - serious
     - Power is taken from a run-time copy of the view without power
       groups, and 2.5 mW is added per instance.
     - The power report, with each macro at 2.5 mW
   * - S1
     - The byte order of a block on ``ret_data`` was not defined. A cache
       that drives its lowest-addressed byte on the low lane gives an RGB8
       decoder that reads bits 63:56 as the base color the pixel indices
       instead, and the RGBA8 alpha half lands where the plan expected the
       color half. RTL, model and bench could share one reading and all
       pass.
     - serious
     - doc/interface.rst fixes the byte lanes (memory byte k on
       ``ret_data[128h + 8k +: 8]``, each 64-bit word big-endian, RGBA8's
       alpha word first) and the block swaps bytes internally. The table
       must be agreed with the cache's owner before tape-out.
     - ``test=vectors``, which sends encoded blocks in memory byte order
       from the reference model's vector file; fault ``s1_byte_order``
       fails every run
   * - S2
     - A block accepted one cycle after its slot's timeout release waited in
       a queue, was written after the slot was reallocated, and set the new
       owner's arrival bit.
     - serious
     - The timeout release waits while a block of the head slot that has
       passed its check is not yet stored, in the ingress register or in a
       write queue, and from the release on the slot is closed to returns, so
       a late block is dropped at the tag check and counted in ``ERR_SLOT``.
       A block that fails its check does not hold the release, since with
       one on every edge the release would never come.
     - ``test=errors,late_block``, ``test=bad_blocks`` and the pipeline
       model's ``fault_close`` and ``fault_wait_ingress`` runs; fault
       ``s2_release_while_queued`` (the release no longer waits) stops
       ``test=errors,late_block`` on the staging macro's read and write
       assertion, and no other run; fault ``s2_bad_block_holds_release`` (a
       failing block holds the release) fails ``test=bad_blocks`` (the zero
       quad leaves on edge A + 131 against a bound of A + 21), and no other
       run
   * - S3
     - One beat carrying the head slot's missing block in both halves
       passed the repeat check twice, so the second copy was written at the
       address being read, and the plan didn't say which half to keep.
     - serious
     - The tag check compares the halves. When both are valid and carry the
       same slot and block, half 0 is kept and half 1 is dropped and counted
       in ``ERR_REPEAT``.
     - ``test=errors,late_block`` (the head slot lacking only that block,
       with different data in the halves); fault ``s3_same_beat_repeat``
       fails it and four other runs
   * - M1
     - With a write queue of one entry, two beats already committed by the
       registered ``ret_ready`` put three blocks on one bank and the queue
       overflows. The plan's rule holds only for a depth of two or more.
     - serious at depth 1
     - The depth is 8, set by the traffic analysis.
     - The pipeline model's ``fault_depth_one`` run, and
       ``test=bank_pattern`` with the RTL's overflow assertion
   * - M2
     - A block that the cache sent while its slot was free, but that is
       accepted on the edge that accepts the slot's next descriptor, is
       stored as the new owner's block instead of being counted.
     - minor
     - None in the block. The cache must not send a return for a slot before
       its descriptor has been accepted, which the interface requires; the
       specification states the outcome.
     - The slot model's ``fault_reuse_edge`` run, and ``test=errors`` (a
       block on its descriptor's edge and one edge earlier)
