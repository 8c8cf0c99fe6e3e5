Top route 8: producer-index selects buffered by place, margins, and a threshold-voltage ECO
==========================================================================================

The top built again from its floorplan against views written from slice
route 7's final database (``build/slice_i``, ``runs/slice_route_7.rst``),
with the fixes that top route 7's sign-off asked for. Its GDS merges slice
route 7's.

Changes (commits beb6b5c to 4e5c41d)
-----------------------------------

- ``flow/acp/place.tcl``: the 471 synthesis buffers on the nets of the 40
  registers that feed the producer-index array (32 read selects, 8 write
  address bits) are removed before global placement, and ``repair_design``
  after it buffers those nets by location. In top route 7 these buffers
  formed fanout-10 trees without places: 449 select nets each spanned about
  100 um of the array (38.7 mm of half-perimeter in all), rooted at the
  registers on the array's west edge (x 223 to 229 um, y 113 to 126 um),
  where 200 of the routing stage's 357 markers lay.
- ``flow/acp/backend.mk``: setup margin 15 ps (route 7's ``cpl_data[12]``
  read +5.8 ps at global route and -8.2 ps extracted), slew margin 30% and
  capacitance margin 20% for ``repair_design`` (route 7: 353 ps at global
  route and 440 ps extracted on inverters driving the slices' BIST inputs;
  on route 7's global-route database these margins made them INVx5 at
  219 ps). ``flow/acp/global_route.tcl`` repairs electrical violations again
  after the hold repair and writes ``5_1_grt_electrical.rpt``.
- ``flow/acp/flow.sdc`` keeps presetn's removal check (commit 8456edc).
- New stage ``make top-hold`` (``flow/common/hold_vt.tcl``): on the
  extracted nets, drivers of pins over the slew limit go to their next
  faster threshold-voltage twin, then cells on the data paths of hold misses
  to their next slower one, within limits on setup (5 ps at the cell's
  pins), the cell's input hold and its output slew (300 ps). The kit's twins
  differ only in the implant layer, so no cell moves and no wire changes,
  and the router, which could not finish route 7's ECO, does not run.
  ``flow/common/hold_vt_check.tcl`` times the written database again in a
  process of its own: in the ECO's session, after some hundred swaps and
  reverts, ``report_worst_slack`` read setup at -837 ps on route 7's
  database, where a fresh reading of the same written database read
  -0.51 ps, as before the swaps. The final stage now takes this stage's
  database. Tried first on route 7's routed database: 220 hold swaps took
  hold from -13.5 to -0.87 ps (one endpoint left) with setup at -0.51 ps as
  before; with the slew step, 123 driver swaps took the pins over the limit
  from 258 to 28.

Command::

    make top-route TOP_THREADS=12 SLICE_VIEW_DB=build/slice_i/6_final.odb

Flow
----

::

    producer-index selects and write address: 471 synthesis buffers removed
    [INFO RSZ-0038] Inserted 2397 buffers in 413 nets.   (placement; route 7: 1933 in 397)
    worst slack max -3.99   tns max -15.42            (placement, SS; route 7: -2.22, -10.77)
    producer-index rows: 15 groups moved up, their flops at 397.4 ps, the free registers at 410.3
    slice insertion 233.1 ps (179.5 to 286.6)
    [INFO RSZ-0032] Inserted 2010 hold buffers.      (after the tree)
    worst slack max -4.08   worst slack min 10.01     (after the tree)
    Total          6380049        836092           13.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 549042 um      (route 7: 599242 um, 14.43%)
    [INFO RSZ-0032] Inserted 1994 hold buffers.  Took 738 seconds   (route 7: 1838 in 3095 s)
    worst slack max 46.87   worst slack min 9.25      (global route estimate)

Placement to the end of global route took 21 minutes (route 7: 65). On the
global-route databases, the nets with a pin in the array (x 214 to 266 um,
y 76 to 149 um) have 94.7 mm of half-perimeter against route 7's 119.7 mm,
and all nets 623.6 mm against 656.6 mm (DEFs of ``5_grt.odb``).

.. image:: top_route_8.png

The picture is the database after global route and its repairs.

Routing
-------

The routing stage's passes (12 threads, 43 minutes)::

    19321 3012 2159 119 14 13 13

against route 7's 25972 6622 5239 1263 586 477 357 (7 threads, 80
minutes). Eleven of the 13 markers are M5 shorts and spacing between APB and
test pins and the ends of the grid's M5 straps at the north and south die
edges (y 199.5 and 0.5 um): the floorplan spread those pins evenly, blind to
the grid, and eight stood on a strap's tracks. The other two are M3
end-of-line and spacing markers between ``net2646`` and VSS at (236.7,
91.2) um in the array.

Hold and slew ECO by threshold voltage
--------------------------------------

On the routed database, extracted, with the flow's constraints (its hold
checks include shift's from the scan inputs and both reset removals):
setup +26.91 ps and hold -3.01 ps before the swaps. Three versions of the
stage ran on this database, each followed by the final stage:

.. list-table::
   :header-rows: 1

   * - version (commit)
     - swaps
     - the stage's own timing after
     - sign-off (FF hold; slew)
   * - hold only, 3 ps (a8473e8)
     - 67
     - setup +26.91, hold +0.57 ps
     - hold -8.8 ps, 120 endpoints; 4 pins over the slew limit (up to
       329 ps, INVx4 RVT drivers)
   * - slew step added (e184cc9)
     - 4 slew, 67 hold
     - setup +26.91, hold +0.57 ps
     - not signed off
   * - paths from input ports to 15 ps (4e5c41d)
     - 4 slew, 235 hold (145 scan flops and 90 BUFx2 to RVT; 2 INVx5,
       an OA21 and an AO21 to LVT)
     - setup +26.91, hold +0.49 ps
     - hold -8.9 ps, 78 endpoints; no pin over the slew limit

Sign-off read the first version's input-port hold paths 9.4 ps worse than
the stage did: sign-off loads one corner at a time, so the registers whose
clock arrival the port delays follow (``at_mean_arrival``) are the ones
nearest the fast corner's mean, where the stage, with both corners loaded,
takes the ones nearest both. Hence the third version's port margin. Its
worst path (``evt_data[33]`` through ``hold5579`` and ``input100`` into
``u_event_steering.u_skid.g_entry[0].u_entry.q[18]``) already has RVT
buffers and an RVT capturing flop, so swaps cannot take it further; the
capturing flop's clock (0.292 ns at FF, a gated branch) arrives 52 ps after
the reference register's (0.240 ns). Hold buffers would need the router.

The third version is the run's final (``build/top8c``: copies of the final
database, GDS, netlist and SPEF, with the views the top was routed
against). The Makefile's chain for ``build/acp`` had moved on by then
(the grid stage changed in commit d426300), so this final was made by the
stage's recipe by hand: ``flow/common/hold_vt.tcl`` with the settings of
``flow/acp/acp.mk``, then ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
do-6_report`` and ``do-gds`` with the backend settings.

Sign-off
--------

::

    signoff run signoff/acp.toml -D layout=build/top8c -D slice=build/slice_i \
        -D slice_signoff=build/signoff/slice_i -j 8 --out build/signoff/top8c --record

against slice route 7's full run, which passed.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - setup +15.0 ps (route 7: -8.2 ps); hold -8.9 ps at FF in every mode,
       78 endpoints, 0.215 ns in all (route 7: -13.5 ps, 244 endpoints);
       presetn removal and shift hold pass (route 7: -40.6 and -1.8 ps)
   * - electrical
     - pass: no pin over the slew limit (route 7: 258). The pending row
       ``acp:electrical`` is removed with this record
   * - routing
     - 13 markers, 1 short (route 7: 346, 104): 11 at the M5 pins on the
       north and south die edges against the ends of M5 straps, 2 M3
       markers at (236.7, 91.2) um in the array
   * - drc
     - 1 marker (route 7: 99): M5.AUX.3 at the ``apb_wdata[4]`` pin,
       (172.06, 199.55) um
   * - lvs
     - 11 shorts (route 7: 47): VDD to ``apb_wdata[4]``, and among nets that
       reach the slices' pins (below)
   * - ir
     - pass: VDD 1.49%, VSS 1.29% (route 7: 1.32%, 1.68%)
   * - the rest
     - pass

That run's verdict was SIGNOFF FAIL on electrical alone, whose pending row
(route 7's 258 slew pins) had nothing left to fail; the row is removed with
this record and the other rows carry this run's figures. Sign-off was not
run again with the new rows; every other failing item is under a row
(routing, drc, lvs, slack). A first sign-off of the
first version (``build/top8``, ``--out build/signoff/top8``) read the same
routing, drc and lvs figures, setup +15.0 ps and the hold and slew figures
in the table above. Figures of this run (``runs/signoff.csv``): power
131.3 mW (the slices at 28.17 mW each from their own run), wire length
483,253 um (route 7: 538,419), cell area 7,108 um2.

.. image:: top_route_8_final.png

The final database: four slice abstracts, the spine's cells, the
producer-index array in the middle.

The LVS shorts
~~~~~~~~~~~~~~

The nets of the shorts but one (VDD to ``apb_wdata[4]``, the pin above)
reach the slices' pins: ``cq_write_data`` is part of the register request
bus that goes to all four slices, and ``slice_evt_data`` is the event
steering's output to them. The top's router reports no short among them.
The routed wires (``6_final.def``) show why it could not: ``cq_write_data[20]``
runs on M5 at x = 149.964 um from y = 55.3 to 126.3 um, and on M5, M4 and M3
between x = 149.87 and 150.0 um elsewhere, inside the west slices' 0.24 um
pin strip (x 149.76 to 150 um), which the abstract left open on M1 to M5.
There the top's wires lie over the slice's own wires, which only the merged
GDS holds. Which slice wire each short meets was not traced. Since commit
68370ab the abstract keeps only M4, the layer of every signal pin, open in
the strip.

Own checks and gate-level runs on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``build/top8c`` and ``build/slice_i``:

- ``make check-slvt check-utilization check-channels
  SLICE_FINAL=build/slice_i/6_final.odb TOP_FINAL=build/top8c/6_final.odb``:
  SLVT 11.1% of the slice's cells, 6.5% of the top's, 10.1% of the chip's
  (pass); utilization 62.7% (open, pending row); 5 plain channels, widest
  2.16 um (pass).
- ``make check-flat-timing`` with both final netlists and SPEFs: setup
  +7.5 ps at the slow corner, hold +3.0 ps at the fast corner (both pass;
  route 7: hold -13.5 ps). Clock insertion at SS: the top's 11,028
  registers at a mean of 441.2 ps, the slices' at 478.2 to 482.1 ps (spread
  over all 31,168 registers 111.5 ps); at FF 239.4 ps against 280.4 to
  281.9 ps. The flat check times the ports by its own constraints, not by
  sign-off's per-corner reference registers, so it does not see the
  input-port hold misses above.
- ``make check-ir-sum SLICE_SIGNOFF=build/signoff/slice_i
  TOP_SIGNOFF=build/signoff/top8c``: VDD 0.313% + 1.486% = 1.799%, VSS
  0.290% + 1.294% = 1.584%; at 1.25 times, 2.248% and 1.980% against 3%
  (pass).
- ``make scan-sim xprop-sim bist-sim GLS_TOP_NETLIST=build/top8c/6_final.v
  GLS_SLICE_NETLIST=build/slice_i/6_final.v GLS_THREADS=1``, each on its
  own: scan, 20 chains flushed over 3,931 shift cycles (pass); unknowns, 0
  of 21,227 control samples over 6,531 cycles after reset (pass); BIST, all
  19 SRAMs, fail bits 00000, 2,904 cycles from command to result (pass).

Open from this run
------------------

- Hold at FF on 78 endpoints (-8.9 ps worst), on paths from input ports
  whose cells are already the slowest twin: these need delay cells, which
  need the router, or a tree whose gated branches arrive nearer the
  reference registers.
- The M5 pins against the straps (routing, drc, one lvs short): the grid
  stage moves them since commit d426300.
- The shorts at the slices' pin strips (lvs): the abstract keeps only M4
  open there since commit 68370ab.
- Both fixes need the top routed again from the floorplan (top route 9).
