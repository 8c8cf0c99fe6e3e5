Top route 10: port delays in sign-off's frame, more hold margin at the ports, routing to the end
================================================================================================

The top built again from its tree stage in ``build/acp10`` (synthesis,
floorplan, grid and placement of route 9 kept, their inputs unchanged),
against the views written from slice route 7's final database, to mend what
top route 9's sign-off left open (``runs/top_route_9.rst``): hold -1.3 ps at
FF on paths from input ports, and the router's 6 markers and 1 short, with
the deck markers and the LVS short at them.

Causes found on route 9's databases
-----------------------------------

- Hold at the input ports. Each port's input delay counts from a reference
  register's clock (``at_mean_arrival``). The threshold-voltage hold stage
  read the flow SDC before the SPEF, so it chose that register on unloaded
  nets, 10 ps after the fast corner's mean: it read the path from
  ``evt_data[28]`` at +8.7 ps where sign-off read -1.3 ps, and left it. Read
  after the SPEF, as sign-off does, the same database read -0.6 ps there.
  Every cell of that path was already RVT, the slowest twin, so only a hold
  buffer placed before routing could mend it. The global routes' estimates
  had put 74 ps between the reference clock and the data at the flop, the
  extracted nets 57 ps (port net 33 against 19 ps, the hold buffer 26 against
  21 ps).
- The router's markers: routing stopped after 7 passes (``-droute_end_iter
  6``) with 9 left, the last two passes at 9 each. The short lay where a
  VDD via stack from the M2 rail to the M5 strap stands among the
  producer-index flops (``g_row[233].q[10]``, x 247.6 um).

Changes (commits 1057313, 93d37ed, 9f98b72)
-------------------------------------------

- ``flow/common/extracted.tcl``: the ECO stages read the flow SDC between two
  readings of the SPEF, so that port delays follow registers on the
  extracted nets.
- ``flow/acp/flow.sdc``: min port delays move by the offset between the
  register that ``at_mean_arrival`` takes with both corners loaded and the
  fast corner's mean (after this run's tree: -0.45 ps for clk, +3.09 ps for
  pclk); ``::port_hold_margin``, when set, moves the inputs' min delays
  further.
- ``flow/acp/global_route.tcl``: the flow SDC is read again on the global
  routes' estimates before the repairs, with ``::port_hold_margin`` set to
  ``GRT_PORT_HOLD_MARGIN`` (10 ps), so that paths from input ports are
  repaired to 20 ps of hold and the rest to 10 ps; the written SDC and the
  stage's reports are without it.
- ``flow/acp/backend.mk``: detailed routing ends after 20 passes at most.

A first global route of this run repaired every path to 20 ps of hold: it
found 12,240 endpoints under that margin and stopped at the buffer limit
(RSZ-0060) after 8,305 buffers and 75 minutes, and was not used.

Command::

    make top-final TOP=build/acp10 TOP_THREADS=12 SLICE_VIEW_DB=build/slice_i/6_final.odb

Flow
----

::

    fast_mean_offset: clk reference ...g_entry[1].u_entry.q[4]$_DFF_P_/CLK, -0.45 after the fast corner's mean
    [INFO RSZ-0032] Inserted 2647 hold buffers.                   (after the tree; route 9: 2643)
    worst slack max -12.43   worst slack min 10.00                 (after the tree)
    [INFO GRT-0018] Total wirelength: 549537 um
    [INFO RSZ-0046] Found 2238 endpoints with hold violations.     (route 9: 2161)
    [INFO RSZ-0032] Inserted 2118 hold buffers.  Took 939 seconds
    worst slack max 51.41   worst slack min 8.69                   (global route estimate, no port margin)

Routing (12 threads, 51 minutes), markers after each pass::

    21069 3499 2086 75 4 4 0

No marker is left; routing ended after the seventh pass.

Hold and slew ECO, final
------------------------

The threshold-voltage stage (``make top-hold``, in the same command), on
the extracted routed database: setup +31.81 ps and hold -4.69 ps before;
5 pins over the slew limit, 4 slew swaps; 157 hold swaps (103 scan flops and
54 BUFx2 from LVT to RVT; 2 BUFx2 to SLVT, an INVx5 and an AO21 to LVT with
the slew step); after, in the check's own process, setup +31.81 ps and hold
+3.02 ps. ``build/top10`` holds copies of the final database, GDS, netlist
and SPEF, with the views the top was routed against.

.. image:: top_route_10_final.png

The final database, filler cells included: four slice abstracts, the
spine's cells, the producer-index array in the middle.

Sign-off
--------

::

    signoff run signoff/acp.toml -D layout=build/top10 -D slice=build/slice_i \
        -D slice_signoff=build/signoff/slice_i -j 10 --out build/signoff/top10 --record

against slice route 7's full run, which passed, with the top's pending rows
of route 9 (routing, drc, lvs, slack) taken out before it.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - pass in every mode and corner: setup +33.4 ps, hold +3.0 ps (route 9:
       -1.3 ps at FF on 6 endpoints), the hold stage's own reading to the
       hundredth (+3.02 ps)
   * - electrical
     - pass, no pin over the slew limit
   * - routing
     - pass, no router marker and no short (route 9: 6 markers, 1 short)
   * - lvs
     - pass, no short (route 9: 1)
   * - drc
     - pass, no marker of the judged rules (route 9: 4); the deck ran on 189
       of the die's 945 windows, as in every top run
   * - ir
     - pass: VDD 1.363%, VSS 1.314%
   * - the rest
     - pass (29 groups in all)

Verdict::

    SIGNOFF PASS acp: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Figures (``runs/signoff.csv``): setup +33.4 ps, hold +3.0 ps, power
131.35 mW (the slices at 28.17 mW each from their own run), cell area
7,203.4 um2, wire length 485,406 um. The top's pending rows (routing, drc,
lvs, slack) are gone; the IR row for the slices' feed-point currents
(``tool:``) was tried again here: sign-off's IR script still sets each slice
as one load of 28.17 mW on its instance.

Own checks and gate-level runs on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``build/top10`` and ``build/slice_i``:

- ``make check-slvt check-utilization check-channels
  SLICE_FINAL=build/slice_i/6_final.odb TOP_FINAL=build/top10/6_final.odb``:
  SLVT 11.1% of the slice's cells, 7.1% of the top's, 10.2% of the chip's
  (pass); utilization 62.7% (open, pending row); 5 plain channels, widest
  2.16 um (pass).
- ``make check-flat-timing`` with both final netlists and SPEFs
  (``TOP_FINAL_NETLIST``, ``TOP_FINAL_SPEF`` of ``build/top10``): setup
  +7.3 ps at the slow corner, hold +3.0 ps at the fast corner (both pass).
  Clock insertion at SS: the top's 11,028 registers at a mean of 446.7 ps,
  the slices' at 476.7 to 488.1 ps (spread over all 31,168 registers
  122.0 ps); at FF 243.0 ps against 276.9 to 286.5 ps.
- ``make check-ir-sum SLICE_SIGNOFF=build/signoff/slice_i
  TOP_SIGNOFF=build/signoff/top10``: VDD 0.313% + 1.363% = 1.676%, VSS
  0.290% + 1.314% = 1.604%; at 1.25 times, 2.095% and 2.005% against 3%
  (pass).
- ``make scan-sim xprop-sim bist-sim GLS_TOP_NETLIST=build/top10/6_final.v
  GLS_SLICE_NETLIST=build/slice_i/6_final.v GLS_THREADS=1``, each on its
  own: scan, 20 chains flushed over 3,931 shift cycles (pass); unknowns, 0
  of 21,227 control samples over 6,531 cycles after reset (pass); BIST, all
  19 SRAMs, fail bits 00000, 2,904 cycles from command to result (pass).

Open from this run
------------------

- Nothing at the top's sign-off. The slice's utilization (62.7% against
  53%) and the ``tool:`` row on the slices' feed-point currents stay in
  ``signoff/pending``, as before.
- The slice's signed-off database (slice route 7) was built before commit
  93d37ed, which makes its routed ECO rerun on a clean build with the SDC
  read on the extracted nets; such a rebuild has not been run.
