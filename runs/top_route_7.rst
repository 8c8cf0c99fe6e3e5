Top route 7: against the final slice's views, with the producer-index tree and shift hold fixed
==============================================================================================

The top built again from the floorplan, against views of slice run 5's final
database (``build/slice_f``: copies of ``build/acp_slice/6_final.*`` of that
run), while slice run 6 (``runs/slice_route_6.rst``) was routed and signed
off; the top's final stage merges slice run 6's GDS and sign-off reads views
written from it. It carries the fixes that top route 6's sign-off asked for.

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

The ECO stage (not finished)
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
routed again. Markers after each pass (7 threads)::

    30610 4783 35492 9482 39495

The third and fifth passes rose above the first pass's count, unlike run 6's
(32562 4874 3299 ...). The stage was still routing when this record was
written; it was stopped there at the end of the session's time, so the top has no final
database, GDS or sign-off of this run; run 6's sign-off figures stand in
signoff/pending. The next run takes this stage up again from its routed
database (``make top-eco``, then ``make top-final`` with ``SLICE_GDS`` at the
final slice of ``runs/slice_route_6.rst``).

Open from this run
------------------

- The abstract leaves the 0.24 um strip of the slice's pins open on M1 to
  M5, where the slice has wires of its own that the abstract no longer shows;
  the top's router may draw there. Only the merged GDS's DRC and LVS at the
  top will show whether it did; run 6, routed with the same open strip,
  had its deck markers and shorts at the producer-index array.
- The routing stage's markers concentrate at the producer-index array again
  (344 of 357).
