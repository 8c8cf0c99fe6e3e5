Top route 9: M5 pins off the straps, the slices' pin strips closed but for M4
============================================================================

The top built again from synthesis in a folder of its own (``build/acp10``;
the netlist is the same as route 8's, byte for byte in a run of the same
commit), against views written from slice route 7's final database, with
the two layout fixes that top route 8's sign-off asked for
(``runs/top_route_8.rst``). A run with the first fix alone
(``build/acp9``) was stopped during its global route, when the second was
found, and left no result.

Changes (commits d426300 and 68370ab, with 4e5c41d's hold ECO)
--------------------------------------------------------------

- ``flow/acp/pdn.tcl``: after ``pdngen``, an M5 pin of the north or south
  edge whose box, widened by 0.072 um, meets an M5 strap moves to the
  nearest clear track, two tracks from every other pin: 11 of 131 pins,
  the eight with route 8's markers among them::

      M5 pin apb_wdata[4] from 172.044 to 172.236 um
      M5 pin apb_rdata[6] from 193.74 to 193.836 um
      ...
      M5 pins: 11 of 131 moved off the straps

- ``flow/acp/slice_views.tcl``: the abstract closes M1, M2, M3 and M5 over
  the whole slice and keeps M4, the layer of every signal pin, open in the
  0.24 um strip of the pins.

Command::

    make top-route TOP=build/acp10 TOP_THREADS=10 SLICE_VIEW_DB=build/slice_i/6_final.odb

Flow
----

::

    M5 pins: 11 of 131 moved off the straps
    producer-index selects and write address: 471 synthesis buffers removed
    worst slack max -6.21   tns max -48.13           (placement, SS; route 8: -3.99, -15.42)
    producer-index rows: 15 groups moved up, their flops at 409.4 ps, the free registers at 413.3
    slice insertion 233.1 ps (179.5 to 286.6)
    [INFO RSZ-0032] Inserted 2643 hold buffers.      (after the tree; route 8: 2010)
    worst slack max -12.43   worst slack min 10.00   (after the tree; route 8: -4.08, 10.01)
    Total          6366990        836177           13.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 549534 um      (route 8: 549042 um)
    [INFO RSZ-0032] Inserted 2123 hold buffers.  Took 1039 seconds   (route 8: 1994 in 738 s)
    worst slack max 53.52   worst slack min 9.13      (global route estimate)

Routing
-------

The routing stage's passes (10 threads, 59 minutes, part of it beside
another run's sign-off and a rehearsal of CI)::

    21551 3501 2537 99 21 9 9

No marker is left at the die edges' pins (route 8: 11). The 9 left: a short
between VDD and ``net2412`` and an M4 spacing marker between VSS and
``net2367`` at (247.6, 141.6) um in the array; M3 spacing and end-of-line
markers between VSS and ``net2692`` at (285.3, 115.5) um and between VSS
and ``_08464_`` at (161.0, 71.8) um; two M2 spacing markers between VSS and
a gated clock net of the event steering at (287.2, 82.6) um; an M4 spacing
marker between ``u_map_bank1.u_ram`` and ``u_map_bank0.ram_write_data[34]``
at (183.4, 87.0) um; and one recheck marker at (290.0, 100.9) um.

Hold and slew ECO, final
------------------------

``make top-final TOP=build/acp10 TOP_THREADS=12
SLICE_VIEW_DB=build/slice_i/6_final.odb``, whose hold stage is the
threshold-voltage ECO of commit 4e5c41d (3 ps, 15 ps on paths from input
ports). On the extracted routed database: setup +49.34 ps and hold -3.16 ps
before; 6 slew swaps (6 pins over the limit), 168 hold swaps (96 scan flops
and 72 BUFx2 to RVT; 2 BUFx2 to SLVT, 2 OA21, an INVx5 and an AO21 to LVT in
all, with the slew step); after, in the check's own process, setup
+49.34 ps and hold +3.14 ps. ``build/top9`` holds copies of the final
database, GDS, netlist and SPEF, with the views the top was routed against.

.. image:: top_route_9_final.png

The final database, filler cells included (blue over the spine): four slice
abstracts, the spine's cells, the producer-index array in the middle.

Sign-off
--------

::

    signoff run signoff/acp.toml -D layout=build/top9 -D slice=build/slice_i \
        -D slice_signoff=build/signoff/slice_i -j 11 --out build/signoff/top9 --record

against slice route 7's full run, which passed, and with the pending rows of
route 8 (``runs/top_route_8.rst``).

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - hold -1.3 ps at FF in every mode, 6 endpoints, 2.7 ps in all (route
       8: -8.9 ps, 78 endpoints), the worst from ``evt_data[28]`` through
       ``hold6828`` and ``input95`` (both RVT) into the RVT flop
       ``u_event_steering.u_skid.g_entry[0].u_entry.q[13]``; setup, presetn
       removal and shift hold pass
   * - electrical
     - pass, no pin over the slew limit
   * - routing
     - 6 markers, 1 short (route 8: 13, 1), none at the die edges' pins;
       listed in the routing section above (sign-off's rules do not count
       the router's two M2 markers and its recheck marker)
   * - lvs
     - 1 short, VDD to ``net2412`` on M4 at (247.69, 141.75) um, the
       router's short (route 8: 11). No short at the slices' pin strips
   * - drc
     - 4 markers (route 8: 1): M4.AUX.3 2 and M4.S.1 2, at (247.5 to 247.74,
       141.49 to 141.74) um, the router's VDD short and VSS spacing marker in
       the array; none at the die edges (the deck ran on 189 of 945 windows)
   * - ir
     - pass: VDD 1.36%, VSS 1.31%
   * - the rest
     - pass

Verdict::

    SIGNOFF OPEN acp (not signed off): 25 passed; open: routing, drc, lvs,
    slack; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +33.9 ps, hold -1.3 ps, power
131.3 mW (the slices at 28.17 mW each from their own run), cell area
7,195 um2, wire length 485,016 um. The pending rows now carry this run's
figures.

Own checks and gate-level runs on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``build/top9`` and ``build/slice_i``, with the commands of route 8's
record (``TOP_FINAL=build/top9/6_final.odb``, ``TOP_FINAL_NETLIST`` and
``TOP_FINAL_SPEF`` of ``build/top9``, ``GLS_TOP_NETLIST=build/top9/6_final.v``):

- SLVT 11.1% of the slice's cells, 7.1% of the top's, 10.2% of the chip's
  (pass); utilization 62.7% (open, pending row); 5 plain channels, widest
  2.16 um (pass).
- Flat timing: setup +7.4 ps at the slow corner, hold +3.1 ps at the fast
  corner (both pass). Clock insertion at SS: the top's 11,028 registers at a
  mean of 445.4 ps, the slices' at 475.5 to 486.5 ps (spread over all 31,168
  registers 122.1 ps); at FF 241.9 ps against 275.9 to 285.1 ps.
- ``make check-ir-sum ... TOP_SIGNOFF=build/signoff/top9``: VDD 0.313% +
  1.360% = 1.673%, VSS 0.290% + 1.310% = 1.600%; at 1.25 times, 2.091% and
  2.000% against 3% (pass).
- Scan, 20 chains flushed over 3,931 shift cycles (pass); unknowns, 0 of
  21,227 control samples over 6,531 cycles after reset (pass); BIST, all 19
  SRAMs, fail bits 00000, 2,904 cycles from command to result (pass).

Open from this run
------------------

- Hold at FF on 6 endpoints (-1.3 ps worst); the five in the report are on
  paths from input ports (evt_data), the worst with its cells already the
  slowest twin. Sign-off's port delays follow the
  register nearest the fast corner's mean arrival; the flow's repairs, with
  both corners loaded, follow the one nearest both, so the flow's own hold
  repair at global route could take such paths with a larger margin, or a
  delay cell, before routing.
- The router's 6 markers and 1 short (the routing stage stops after 7
  passes; the routed ECO could not finish on this top in route 7).
