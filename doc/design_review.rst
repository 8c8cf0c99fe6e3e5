Waterbuck-ACP design review
===========================

Each row is a case in which the design as first planned fails, worked through
step by step. It gives the severity, the change made, and the test or run that
covers the case. Bench runs are named by their plusargs, and ``make model``
runs the two Murphi models. Where nothing covers a case yet, the row says
open.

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
     - ``+test=virus``. Power and IR over phase two, the window that the
       bench marks, which both levels' sign-off configurations set since
       slice route 10. The power and IR figures of earlier runs are means over
       the whole virus run. Slice route 10 reads 31.5 mW in the window
       (28.17 mW over the whole run in slice route 9), with VDD 0.18% and
       VSS 0.23%; top route 13 reads 152.3 mW, with VDD 0.998% and VSS
       1.087%. The power of phase one has not been run (open).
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
     - ``make scan-sim`` on the final netlists of runs ``top_route_10`` and
       ``slice_route_7``: 20 chains flushed over 3,931 shift cycles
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
       From RTL freeze the slice is 200 x 100 um, the whole-pitch outline
       nearest 53% at the routed database, and the spine stays an odd number
       of pitches wide.
     - ``make check-utilization``, 53% to within one point: 62.7% on
       150 x 100 um in run ``slice_route_7``. The 200 x 100 um slice is
       estimated at about 47% and not yet routed. No whole-pitch outline
       reaches 53%, and the miss stays open in ``signoff/pending``.
   * - 8
     - An IR split of 1.8% top and 0.6% slice fails. Scaled to this die from
       known ASAP7 figures for a thin M9, the top reads about 2.0 to 2.2% with
       bumps fed over their pads and about 4% with one feed point a bump,
       while a block's own drop is about 0.2%.
     - serious
     - 2.0% top and 0.4% slice at virus power, 3.0% in all at 1.25 times.
       Each bump feeds the straps under its pad.
     - Slice IR in run ``slice_route_7`` (VDD 0.313%, VSS 0.290%), top IR
       in run ``top_route_10`` (1.363%, 1.314%), and ``make check-ir-sum``
       on those runs, 2.095% and 2.005% at 1.25 times against 3%. All are
       with 150 x 100 um slices in the 450 um die, and the top's figure
       spreads each slice's power evenly (cases 18 and 19).
   * - 9
     - SRAM power was counted twice. The kit's SRAM Liberty charges about
       2.15 mW for the clock alone, and the stated figure was added on top.
     - serious
     - Power and IR runs read a run-time copy of each SRAM view without
       internal and leakage power, so each instance carries its stated
       figure.
     - Open. The sign-off power of runs ``slice_route_7`` and
       ``top_route_10`` adds each stated figure to the power of the kit's
       SRAM view (about 2.3 mW an instance), so a slice's four SRAMs read
       17.7 mW against the stated 8.5 mW, as in run ``slice_route_1``. The
       power and IR figures of those runs are high by that amount.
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
     - mode ``shift`` in the sign-off of run ``top_route_10``, which passes
       setup and hold in every mode and corner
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
       current at each of those places. The summed drop is bounded by a top
       run that loads those places, mirrored for the MY slices (cases 19 and
       22).
     - The slice's sign-off IR is fed at those places
       (``signoff/acp_slice.feed.toml``). The top's sign-off IR still spreads
       each slice's power over its pins (open in ``signoff/pending``). The
       sum is covered by the feed-point bound of ``make check-ir-sum``.

Outline change
--------------

These cases were found when the slice was widened to 200 x 100 um at RTL
freeze, which makes the die 550 x 200.032 um.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Scaling a slice's power in the top's sign-off IR run was taken as a
       bound on the summed drop. The solver splits an instance's power
       equally over its supply terminals, and the slice's abstract has one
       supply terminal, tied to every M7 strap. The scaled current is still
       spread evenly, so it bounds nothing near the context banks.
     - serious
     - The summed drop is bounded by the project's own top run with the
       largest feed-point current at every feed point (Waterbuck-ACP
       specification, section IR budget).
     - the feed-point bound of ``make check-ir-sum``
   * - 20
     - The 200 x 100 um slice is estimated at about 47% routed, below the
       53% target. A larger ``BATCH_EVENTS`` adds cells and would raise it,
       12 by two or three points.
     - minor
     - No change. 4 stays the value nearest the slice's cell estimate, 12
       would gain utilization only by moving the count further from it, and
       the RTL is frozen.
     - run ``batch_sweep`` (28,413, 29,733 and 32,002 cells at 4, 8 and 12)
   * - 21
     - The bump list of the top's IR run was written by hand for the 450 um
       die, 9 columns and 36 bumps. On the 550 um die it leaves the two east
       columns (x = 475 and 525 um) over ``u_slice2`` and ``u_slice3``
       unfed, and nothing shows that it no longer fits the die.
     - serious
     - The list is written from the die of the top's database by
       ``scripts/bumps.py`` (``make bumps``): 11 columns and 4 rows, 44
       bumps. The script stops on a column count that would give a slice and
       its mirror opposite rails.
     - ``make check-bumps``, which fails where the committed list differs
       from the one the die gives
   * - 22
     - The slice's exported feed-point currents, applied at the top as they
       are read, give a drop below that of the joined grids, 4.7% low in a
       small case with four feed points, so they are no bound either.
     - serious
     - They are only reported beside the feed-point bound.
     - the feed-point bound of ``make check-ir-sum``
   * - 23
     - Constants and documents followed the 150 x 100 um outline. Both
       floorplans, the top's grid and the top's placement had the 150 um
       width written in, and the feed-point script said that every slice
       stands on a multiple of 100 um, which the upper slices at 100.032 um
       do not.
     - minor
     - The top's floorplan, grid and placement read the slice's width from
       its abstract, and the slice's floorplan is 200 x 100 um. The
       feed-point script states that the M8 straps cross an upper slice's M7
       pins 0.032 um lower and that the points are those of the lower
       slices. The specification and the integration notes give the new
       outline.
     - ``make check-floorplan``, which checks the slice's outline of
       200 x 100 um, and ``make check-bumps``
   * - 24
     - The upper slices stand 0.032 um above the lower ones, so that their
       M4 pins fall on the top's tracks, and each slice's M7 supply pins
       run to its edge. A pin of the lower slice and the same pin of the
       upper one then end 32 nm apart, under the 40 nm spacing of M7.
     - serious
     - Closed. The top's grid draws a bridge of the pin's own net across
       the seam at each facing pair (148 bridges), in flow/acp/pdn.tcl.
     - sign-off's drc, which found 16 markers in its sampled windows in top
       route 12 and none in top route 13
   * - 25
     - An input bus that crosses a slice on an M6 band has no repeater
       before the spine. One bit, ``evt_data[32]``, carries 51.8 fF where
       its neighbours carry 18.6 to 35.4 fF, and its load at the spine
       sees 401 ps of slew at SS against the 320 ps limit.
     - serious
     - Open. The bit runs between two others on neighbouring M6 tracks for
       the length of the band (23.2 and 22.9 fF of coupling). A
       double-spacing rule on the bus nets across the slices was tried in
       the global router, which gave it up on 212 of 294 nets and
       overflowed. Top route 13 routed with no pin over the limit, but no
       rule keeps the nets apart, so the miss may return in another
       routing.
     - sign-off's electrical check (top route 12: 401 ps; top route 13:
       none over the limit)
