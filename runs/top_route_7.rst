Top route 7: against the final slice's views, with the producer-index tree and shift hold fixed
==============================================================================================

The top built again from the floorplan, against views of slice run 5's final
database (``build/slice_f``: copies of ``build/acp_slice/6_final.*`` of that
run), while slice run 6 (``runs/slice_route_6.rst``) was routed and signed
off; the top's final stage merges the GDS of slice route 7
(``runs/slice_route_7.rst``) and sign-off reads views written from it. It carries the fixes that top route 6's sign-off asked for.

Changes (commit fca1480 and after)
----------------------------------

- ``flow/acp/place.tcl``: the 256 producer-index row gates are ICGx5, not
  ICGx2. Each drives its row's 16 flops over 48 um without a tree; ICGx2 gave
  their clock pins 102 ps of slew at TT in run 6 against the 60 ps limit, and
  the kit's table gives ICGx5 46 ps into the same 23 fF, with the same clock
  pin load.
- ``flow/acp/post_cts.tcl``: each of the 16 group buffers that drive the row
  gates moves up the free clk tree, from its nearest leaf to the net whose
  arrival brings the rows' flops nearest the mean of the free tree's
  registers. On the tree stage's placement estimates: on their leaves the
  rows' flops stood at 516.8 ps against 405.5 for the free registers; moved
  up two or three levels, at 418.1 against 414.9. In run 6 this gap put the
  port registers 71 ps apart at SS (limit 62.5 ps).
- ``flow/acp/flow.sdc``: the flow keeps the hold checks from ``scan_in`` and
  ``rst_n`` that the functional SDC drops, timed as the shift mode times them
  (at the mean clk arrival, ``pclk`` for ``scan_in[19]``), so that the
  repairs after the tree and at global route, and the ECO's hold repair, see
  run 6's shift hold (-117 ps) and reset removal (-43 ps) misses. On the tree
  database of run 6 they read -118 and -84 ps with these constraints.
- ``flow/acp/slice_views.tcl``: the abstract no longer depends on the
  slice's routes. Its implant layers are obstructed over the whole outline
  (they traced the slice's cells, thousands of rectangles that changed with
  each ECO: macros lef/acp_slice failed in run 6), and M1 to M5 are closed up
  to the 0.24 um strip of the pins and open in it, as a slice before routing
  has them. The abstract written as it was from the routed slice covered the
  ends of two pins on M3, M4 and M5 (DRT-0073 at the top on
  ``evt_data[1]``); channels on M4 at each pin, with the rest of the strip
  closed, left ``clk`` and then ``crd_data[0]`` of the two slices west of the
  spine without an access point, at one and two spacings. The open strip is
  the abstract of run 6, with which the top routed.
- ``flow/common/eco.tcl``: a router stop in pin access (DRT-1231) unroutes
  the nets of the cell and of its row neighbours within 2 um and starts the
  router again (at most eight rounds); weak buffers (HB*, BUFx2, BUFx3) that
  drive a net with a pin over the slew limit become BUFx4 before the
  far-load buffers; a violating output pin gets no far-load buffer.

Command::

    make top-route TOP_THREADS=7 SLICE_VIEW_DB=build/slice_f/6_final.odb

Flow
----

::

    worst slack max -2.22   tns max -10.77      (placement, SS; as runs 5 and 6)
    [INFO CTS-0037] Total number of delay buffers: 22
    producer-index rows on their leaves: flops at 516.8 ps, the free registers at 405.5
    producer-index rows: 16 groups moved up, their flops at 418.1 ps, the free registers at 414.9
    slice insertion 230.8 ps (179.0 to 282.6)
    clock trunk: 1 delay buffers ahead of the registers, slices' registers -14.3 ps from the top's
    [INFO RSZ-0032] Inserted 1908 hold buffers.  (after the tree)
    worst slack max 0.01   worst slack min 10.00   (after the tree)
    Total          6379906        920778           14.43%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 599242 um
    [INFO RSZ-0032] Inserted 1838 hold buffers.
    Took 3095 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    worst slack max 5.77   worst slack min 8.85    (global route estimate)

At global route the repair began at -32.9 ps on paths from the slices'
outputs into the completion merge's receive registers
(``u_completion_merge.u_slice_receive.input_data_q[371]``), which run 6 had
not shown against views taken after the slice's tree; the slice's final
model gives its outputs their routed delays. The repair took 52 minutes.

.. image:: top_route_7.png

The picture is the database after global route and its repairs.

Routing
-------

The routing stage's passes (7 threads, 80 minutes)::

    25972 6622 5239 1263 586 477 357

The 357 markers left: 116 shorts, 115 end-of-line keep-out, 49 metal
spacing, 30 cut spacing, 29 end-of-line spacing, 13 recheck, 5 cut shorts;
344 of them in x 200 to 250 um, y 100 to 150 um, the producer-index array,
as in run 6 (251 after its seven passes, 236 there).

The ECO stage, first session
----------------------------

``make top-eco TOP_THREADS=7 SLICE_VIEW_DB=build/slice_f/6_final.odb``. On
the extracted nets, before its repairs: setup -0.51 ps and hold -13.48 ps
(functional constraints with the flow's shift hold checks, both corners
loaded). Sixteen BUFx2 drivers of nets over the slew limit became BUFx4, 18
far-load buffers went in by the database, repair_design found 498 slew
violations (414 buffers in 394 nets, 224 cells resized), repair_timing met
the one setup endpoint and put 366 hold buffers on 847 endpoints (hold
+10.01 ps before routing them): 798 cells added and 241 resized. 1,039
cells moved or changed, 2,705 with their row neighbours: 6,128 signal nets
routed again. The router's marker counts, as the log gives them (7
threads)::

    30610 4783 | 35492 9482 | 39495 ...

The record of that session read the third and fifth counts as passes that
rose. They are not: each ``|`` is a stop in pin access (DRT-1231) in the
router's third pass, on ``u_apb_slave.u_rdata.q[9]``'s scan input and then
on ``u_event_steering.g_slice[0].u_fifo.g_entry[2].u_entry.q[92]``'s data
input, both kept flops, after which the ECO unrouted the nets of the cell and
its row neighbours and started the router again from its first pass. Each
start cost two passes of about 21 minutes. The stage was stopped at the end
of that session's time.

The ECO stage, second session
-----------------------------

- Split router call (tried before commit d44ced9, not kept): a first call
  ended after two passes, so that their wires stay in the database. The
  first call gave 30610 and 4783 as before; the second call's first two
  passes took 20 minutes each and left the count at 9,356 both times, and
  its third pass stopped on the same pin as before
  (``u_apb_slave.u_rdata.q[9]/SI``). The split saved nothing and was
  dropped.
- Every net routed again (``TOP_ECO_REROUTE := all``, 21 passes; commit
  d44ced9): the same repairs (798 added, 241 resized), cells moved out of
  1.5 um around each of the 357 markers, 41,501 signal nets routed again.
  Markers after each pass (7 threads; 27, 33, 20, 18 and 12.5 minutes)::

      55157 18823 16160 10201 9249 ...

  against the routing stage's 25972 6622 5239 1263 586 on the flow's own
  guides. At that rate the 21 passes do not end within a session's time; the
  stage was stopped there. No ECO database, final or sign-off of the top
  comes from it.

Final and sign-off without the ECO
----------------------------------

So that the top has a GDS and a complete sign-off run of this placement,
the final stage took the routing stage's database (commit d44ced9)::

    make top-final TOP_THREADS=4 SLICE_VIEW_DB=build/slice_f/6_final.odb \
        SLICE_GDS=build/slice_i/6_final.gds TOP_FINAL_INPUT=5_route

``build/slice_i`` holds copies of slice route 7's final database, GDS,
netlist and SPEF (``runs/slice_route_7.rst``). The top's final files were
copied to ``build/top7r``, with views of the slice written from slice route
7 (``make slice-views TOP=build/top7r
SLICE_VIEW_DB=build/slice_i/6_final.odb TOP_THREADS=4``, one session a
corner). Their abstract is the same as the one the top was routed with
(slice route 5's; ``diff`` of the two LEFs, comments aside, is empty); the
timing models are slice route 7's. Sign-off::

    signoff run signoff/acp.toml -D layout=build/top7r -D slice=build/slice_i \
        -D slice_signoff=build/signoff/slice_i -j 8 --out build/signoff/top7r --record

against slice route 7's full run, which passed.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - setup -8.2 ps at SS in func and bist, one output (``cpl_data[12]``
       from the completion merge's output register); hold -13.5 ps at FF
       in every mode, 244 endpoints (credit-merge slice-receive entries);
       presetn removal -40.6 ps at SS in shift (the flow kept rst_n's
       removal check, not presetn's); shift hold -1.8 ps at SS
       (``scan_in[18]``). The flow's estimate at global route was setup
       +5.8 and hold +8.9 ps; the ECO is what repairs the extracted nets.
   * - electrical
     - 258 pins over the 320 ps slew limit at SS in every mode, worst
       440 ps (``_31899_/Y``)
   * - routing / drc / lvs
     - 346 router markers and 104 shorts; 99 deck markers (on 189 of the
       die's 945 windows); 47 shorts. All at the producer-index array
       (x 223 to 248 um, y 114 to 130 um) but for a few at the APB pins on
       the north edge (y 199.5 um, M5 against VDD)
   * - ir
     - failed at 2.04% (VDD) and 2.08% (VSS) against 2%, worst at the east
       slices (x 374 um): ``signoff/acp.toml`` listed bumps only up to
       x = 350 um, the 7 columns of an earlier, narrower die. With the 9
       columns of the 450 um die (below), 1.32% and 1.68%
   * - structure, equiv, rtl, gatesim, power, macros, clocks, constrained,
       levels, record
     - nothing fails: these failed only on run 6's pending rows, which are
       removed with this record. The 108 broken nets of run 6 are gone
       (that ECO did not run here), and with them the unconstrained
       endpoints, the netlist and RTL differences and the gate-level
       misses
   * - the rest (lock, placement, size, grid, design, bench, crossings,
       coverage, mutants, parasitics, corners, exceptions, sdc, goals)
     - pass

That first run's verdict: SIGNOFF FAIL acp; 14 groups passed; open
(pending): routing, drc, lvs, slack, electrical; failed: ir and the ten
groups above on stale rows (report kept in ``build/signoff/top7r_a``).

With the bump list completed and run 6's rows removed (commit of this
record), the same command ran again (``-j 12``)::

    SIGNOFF OPEN acp (not signed off): 24 passed; open: routing, drc, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its open items are the figures in the table above and in signoff/pending; ir
passed at 1.32% (VDD) and 1.68% (VSS), levels and goals passed. Figures
(``runs/signoff.csv``): setup -8.2 ps, hold (removal) -40.6 ps, power
131.3 mW (the four slices at 28.17 mW each from their own run), cell area
7,112.4 um2, 39,746 placed cells, wire length 538,419 um; clock latency
429 ps, skew 77 ps, port skew 37 ps at SS.

.. image:: top_route_7_final.png

The picture is the final database (``build/top7r/6_final.odb``): the four
slices as abstracts, the spine's cells, the producer-index array in its
middle.

IR before fixes
~~~~~~~~~~~~~~~

The top's first IR run with figures (run 6's power run had errored) is the
one above, with 7 bump columns. The bump list in ``signoff/acp.toml`` now has
the 9 columns and 4 rows of the die (36 bumps, 108 points a rail), as the
specification's floorplan gives them. ``signoff run signoff/acp.toml -D
layout=build/top7r ... -j 4 --only power,ir --out build/signoff/top7r_ir``
then passed ir: VDD 1.32% (9.25 mV at ``clkbuf_4_11_0_clk_regs``, 184.8,
132.6 um), VSS 1.68% (11.8 mV at ``delaybuf_12_clk``, 184.8, 92.3 um), at
131.3 mW, typical corner, the virus window of the bench. This run is kept as
the top's before-fixes IR report.

.. image:: top_ir_1.png

Drop maps, VDD left and VSS right, 1 um bins, full scale 11.78 mV
(``flow/common/ir_map.py`` on that run's voltage files). The slices are
loads on their instances and draw no map of their own. Worst instances::

    VDD: worst drop 9.25 mV (1.32%)
      clkbuf_4_11_0_clk_regs, PHY_EDGE_ROW_489_3_Left_1834, clkload9
    VSS: worst drop 11.78 mV (1.68%)
      delaybuf_12_clk, clkbuf_4_2_0_clk_regs, PHY_EDGE_ROW_340_3_Left_1685

The worst instances stand at x = 184.8 um, just east of the column of map
and CQ SRAMs (x 166.6 to 183.4 um), and the map is darkest along the
spine's west edge, beside that column; the cause was not looked into.
Not run: the power of virus phase one (sign-off takes the window that the
bench marks, which is phase two).

``make check-ir-sum SLICE_SIGNOFF=build/signoff/slice_i
TOP_SIGNOFF=build/signoff/top7r_ir``::

    rail  VDD  acp_slice 0.313% + acp 1.321% = 1.634%, x 1.25 = 2.043%
    rail  VSS  acp_slice 0.290% + acp 1.686% = 1.976%, x 1.25 = 2.470%
    PASS  check-ir-sum  VDD 2.043%, VSS 2.470% at 1.25 times virus power, limit 3.0%

The slice's currents are not applied at the top's feed points (tool row
``acp_ir_slice_currents``; tried again with signoff 1.6d: each slice is
still one load of 28.17 mW on its instance).

Own checks and gate-level runs on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``build/top7r`` and ``build/slice_i``:

- ``make check-slvt check-utilization check-channels
  SLICE_FINAL=build/slice_i/6_final.odb TOP_FINAL=build/top7r/6_final.odb``:
  SLVT 11.1% of the slice's cells, 6.6% of the top's, 10.1% of the chip's
  (pass); utilization 62.7% (open, pending row); 5 plain channels, widest
  2.16 um (pass).
- ``make check-flat-timing`` with both final netlists and SPEFs
  (``build/top7r``, ``build/slice_i``): setup +6.6 ps at the slow corner
  (pass); hold -13.5 ps at the fast corner (fail, the same credit-merge
  endpoints as sign-off's hold miss). Clock insertion at SS: the top's
  11,028 registers at a mean of 461.8 ps, the slices' at 483.4 to 495.0
  ps (spread over all 31,168 registers 116.8 ps); at FF 248.4 ps against
  282.5 to 291.3 ps.
- ``make scan-sim xprop-sim bist-sim GLS_TOP_NETLIST=build/top7r/6_final.v
  GLS_SLICE_NETLIST=build/slice_i/6_final.v GLS_THREADS=1``, each on its
  own: scan, 20 chains flushed over 3,931 shift cycles (pass); unknowns,
  0 of 21,227 control samples over 6,531 cycles after reset, on the RTL and
  on the netlists (pass); BIST, all 19 SRAMs, fail bits 00000, 2,904 cycles
  from command to result (pass).

Open from this run
------------------

- The ECO: with changed nets only, the router stops in pin access on kept
  flops; with every net, its passes are too slow on this top. Next: repair
  slew and hold before routing with margins that cover the extracted nets
  (the routing stage's own database missed hold by 13.5 ps and slew on 258
  pins), so that the ECO has little left to route; and give the
  producer-index array room, where every router and deck marker lies.
- ``flow/acp/flow.sdc`` now keeps presetn's removal check too (after this
  run; not yet run).
- The abstract leaves the 0.24 um strip of the slice's pins open on M1 to
  M5. The merged GDS shows no deck marker and no short near the slices'
  pin edges (x 150 and 300 um), but the deck ran on 189 of 945 windows, and
  LVS traces the slices only to their pins, so a top wire touching a slice
  wire inside the strip would not show there.
