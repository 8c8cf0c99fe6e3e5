Waterbuck-ACP design review
===========================

Each row is a case in which the design as first planned fails, worked through
step by step. It gives the severity, the change made, and the test or run that
covers the case. Bench runs are named by their plusargs, and ``make model``
runs the two Murphi models. A covering run marked planned does not exist yet.

First set
---------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A bucket's list end was marked by a last flag in the link entry, but
       filing writes only the old tail's entry. A reused slot keeps a stale
       entry, and an append in the write slot right after the read of the
       tail changes that entry after the former has read it, so an event is
       lost or applied twice.
     - serious
     - No end flag. A bucket ends by a not-empty flag and a one-left flag in
       flops, and the not-empty flag drops when the last read is issued. An
       append to a bucket just emptied makes its slot head and tail and ignores
       the link data that returns in that cycle.
     - ``make model``, ``+test=one_qp``, ``+test=full``
   * - 2
     - APB context reads and writes had no path into or out of a slice. A
       read answer could only leave on ``cpl_*``, where the merge would take
       it for a completion.
     - serious
     - Slice ports ``reg_*`` for requests and responses, registered like the
       others. A request enters the context pipeline as a batch of its own.
     - ``+test=apb_traffic``
   * - 3
     - The power virus could not run as described. Full batches need eight
       event reads (16 cycles), so at one event per cycle a slice applies one
       full batch every 32 cycles and the context banks are nearly idle,
       while one-event batches load the densest region eight times harder.
       No run driven through the ports reaches every SRAM every cycle.
     - serious
     - Every SRAM carries its full stated power whatever its activity. The
       virus has a full-batch phase and a phase with a batch in every slot,
       and power and IR use the busier window.
     - ``+test=virus``; slice power and IR in run ``slice_route_1``, phase
       two only; the top and phase one (planned)
   * - 4
     - Slice ports registered on both sides with valid and ready deliver
       ready two cycles late. The top sends an event into a full slice, which
       is lost, and the merge takes one completion up to three times, moving
       the producer index each time.
     - serious
     - Credits in place of ready across the slice boundary. A sender starts
       at zero, a receiver returns its depth after its reset and then one
       credit per freed entry, and each buffer covers the four-cycle loop.
     - ``+test=full``, ``+test=random`` with long host backpressure
   * - 5
     - Registering every slice port included the test ports. A scanned
       ``scan_en`` register shifts with its own chain, a scanned ``scan_in``
       register cannot load a slice chain from the pins, and a registered
       ``test_mode`` drops the clock gates' test enable in shift.
     - serious
     - Only the functional ports are registered. The test ports pass through
       the spine unregistered.
     - scan shift simulation through every chain on the final netlist
       (planned)
   * - 6
     - ``evt_ready`` stayed high while the ``clk`` domain or a slice was in
       reset and during BIST, so events were taken and lost. BIST started in
       traffic filed events into SRAMs under test and sent March data to the
       host.
     - serious
     - ``evt_ready`` is 0 in reset and during BIST. BIST waits until no event
       is held and every pipeline and buffer that leads to an SRAM is empty,
       and the SRAM contents are loaded again after it.
     - ``+test=clk_reset``, ``+test=bist``
   * - 7
     - The slice outline of 150 x 100 um reads 53% only at synthesized area.
       Scan and repair growth takes it to 57 to 61%, and the next whole-pitch
       outline reads 43 to 46%.
     - serious
     - The arithmetic is in Waterbuck-ACP specification, section Floorplan.
       The outline is fixed at
       RTL freeze as the whole-pitch outline nearest 53% at the routed
       database, and the spine stays an odd number of pitches wide.
     - routed utilization from the floorplan check at RTL freeze (planned)
   * - 8
     - An IR split of 1.8% top and 0.6% slice fails. Scaled to this die from
       known ASAP7 figures for a thin M9, the top reads about 2.0 to 2.2% with
       bumps fed over their pads and about 4% with one feed point a bump,
       while a block's own drop is about 0.2%.
     - serious
     - 2.0% top and 0.4% slice at virus power, 3.0% in all at 1.25 times.
       Each bump feeds the straps under its pad.
     - slice IR in run ``slice_route_1`` (1.75%, open); the top and the
       summed drop at 1.25 times (planned)
   * - 9
     - SRAM power was counted twice. The kit's SRAM Liberty charges about
       2.15 mW for the clock alone, and the stated figure was added on top.
     - serious
     - Power and IR runs read a run-time copy of each SRAM view without
       internal and leakage power, so each instance carries its stated
       figure.
     - slice power in run ``slice_route_1``, each SRAM at its stated
       figure; the top (planned)
   * - 10
     - APB writes to the map and CQ context got no cycle while the merge
       read them every cycle, and a 16-bit map entry needs a read-modify-write
       of a 64-bit row that has no write mask.
     - minor
     - A map or CQ command stops the merge until its stages are empty and then
       takes the tables for two cycles. A map write is a read-modify-write of
       its row.
     - ``+test=apb_traffic``
   * - 11
     - ``bist`` left ``scan_en`` free, and the scan ports had no constraint
       in ``func`` and ``bist``, so they were unconstrained or failed the
       4 ns share at speed.
     - minor
     - ``scan_en`` is 0 in ``bist``. ``scan_in`` and ``scan_out`` are false
       paths with a written reason in ``func`` and ``bist``.
     - ``signoff run --early`` at each level, in CI
   * - 12
     - At the window edge the outcome depended on where a batch was cut (B
       and B + 64 in one batch or in two), which a reference model cannot
       predict.
     - minor
     - Each event is judged against the base at its batch start, and the
       allowed outcomes for an event 64 or more beyond it are listed.
     - ``+test=window_edge``, the scoreboard accepting either outcome
   * - 13
     - The scan ports of the ``pclk`` chain were timed on ``clk`` in shift.
     - minor
     - Those port bits are timed on ``pclk`` in shift.
     - timing in ``shift`` at sign-off (planned)
   * - 14
     - The producer-index register file (4,096 flops) was missing from the
       top's cell budget and from the spine's area.
     - minor
     - Counted in the top's cell estimate, rows clock-gated, and the spine's
       density checked at placement. The top came out at 31,488 cells, and a
       one-pitch spine read 85% and did not route, so the spine is three
       pitches wide.
     - top placement runs ``top_place_1`` (one pitch, global route not
       converged) and ``top_place_2`` (three pitches, 29%, no overflow)

Later cases
-----------

These cases were found in the plan after the first set had been fixed. Their
resolutions are part of Waterbuck-ACP interface.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - With one completion record per batch, records were lost and the output
       depended on timing. Three events of one QP (CPL for request 10, CPL
       for request 11, NAK) give three records when batched apart and one
       when batched together.
     - serious
     - A batch ends after its first CPL or NAK event. Each such event gives
       its own record, and the producer index advances once per record.
     - ``+test=review_cases``, ``+test=random``
   * - 16
     - Reset skew between the top and the slices lost initial credits, since
       slice registers leave reset late, or created extra ones. After a short
       ``rst_n`` pulse the top counts an old credit and then receives the
       full depth, five credits for four entries.
     - serious
     - Every ``clk`` reset is stretched to 64 cycles. Receivers return their
       credits one a cycle, starting 8 cycles after their own reset ends. The
       largest reset skew, 4 cycles, is stated.
     - ``+test=clk_reset``, ``+test=review_cases``
   * - 17
     - After ``presetn`` alone a new APB command can take the old command's
       acknowledge, and operand registers cleared by the reset change while
       the ``clk`` side samples them.
     - serious
     - After ``presetn``, STATUS.busy reads 1 for four ``pclk`` cycles and
       until the synchronized ``clk``-side busy level is low. INDEX and WDATA
       have no reset and cannot be written while busy.
     - ``+test=pclk_reset``
   * - 18
     - Both IR runs can pass while the summed drop exceeds 3%, when the top
       run spreads a slice's current evenly over its pins.
     - serious
     - The slice's virus run is fed only where M8 joins M7 and exports the
       current at each of those places. The top run applies it at the same
       places, mirrored for the MY slices.
     - The slice's sign-off IR is fed at those places
       (signoff/acp_slice.feed.toml). The top's sign-off IR spreads each
       slice's power over its pins, and no top run applies the per-place
       currents yet (open in signoff/pending). ``make check-ir-sum`` adds the
       two levels' worst drops.
