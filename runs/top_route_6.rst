Top route 6: routed to the end, against the slice's views after its tree
=========================================================================

The first top run taken through routing, ECO and GDS. It was built while the
slice (``runs/slice_route_5.rst``) was still routing, so its slice views come
from the slice's database after the tree.

Changes (commit ffbe558 and after)
----------------------------------

- ``flow/acp/slice_views.tcl``: a slice database after the tree and before
  routing is globally routed in the views session, before the abstract's
  obstructions close its layers, and timed on the global routes with clocks
  propagated. The slow model's clock tree path reads 181.5 to 324.7 ps (mean
  253.1), against 132 to 162 ps on placement estimates and 180 to 287 ps
  (mean 233) in the routed slice run 3's model. The abstract does not depend
  on the stage: outline, pins and the closed layers are the floorplan's.
- ``flow/acp/acp.mk``: ``SLICE_GDS`` names the slice layout merged into the
  top's GDS apart from the views' database.
- ``flow/acp/post_cts.tcl``: one nearest-leaf search for the row-gate groups
  and the SRAMs (no change in what it picks).
- ``flow/common/eco.tcl``: incremental global route in both reroute modes;
  where only changed nets are routed again, the nets of their row neighbours
  are too; the timer's nets and cells mapped to the database by object, not
  by name (the top's escaped names stopped the stage); an optional hold
  repair on the extracted nets (``ECO_HOLD_MARGIN``, 10 ps at the top); the
  shift constraints optional (the top's can't be read over its functional
  ones); the worst 40 hold and setup endpoints before the repairs reported.

Command::

    make top-route TOP_THREADS=7 SLICE_VIEW_DB=build/slice_c/5_cts.odb
    make top-eco TOP_THREADS=7 SLICE_VIEW_DB=build/slice_c/5_cts.odb TOP_ECO_REROUTE=changed

where ``build/slice_c/5_cts.odb`` is a copy of slice run 5's
``build/acp_slice/5_cts.odb``. The ECO changes after commit ffbe558 were in
the working tree while the run ran and land with this record; the far-load
buffers' insertion by the database came after the run.

Flow
----

::

    worst slack max -2.22   tns max -10.77      (placement, SS; as run 5)
    [INFO CTS-0037] Total number of delay buffers: 22
    slice insertion 253.1 ps (181.5 to 324.7)
    clock trunk: 1 delay buffers ahead of the registers, slices' registers +2.4 ps from the top's
    [INFO RSZ-0032] Inserted 1723 hold buffers.  (after the tree)
    worst slack max 15.09   worst slack min 10.00   (after the tree)
    Total          6379906        919808           14.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 598575 um
    [INFO RSZ-0032] Inserted 1647 hold buffers.
    Took 714 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    worst slack max 29.46   worst slack min 9.34    (global route estimate)

.. image:: top_route_6.png

The picture is the database after global route and its repairs.

Routing
-------

The routing stage's passes (7 threads, 79 minutes, 26.6 GB peak)::

    25000 6161 5254 1068 439 358 251

The 251 markers left: 94 end-of-line keep-out, 66 shorts, 42 metal spacing,
23 cut spacing, 21 end-of-line spacing, 3 recheck, 2 cut shorts; on M2 to
M6. 236 of them lie in x 200 to 250 um, y 100 to 150 um, the producer-index
array.

The ECO stage
-------------

On the extracted nets, before its repairs: setup -15.02 ps and hold
-26.17 ps (functional constraints, both corners loaded), the worst hold
endpoints the event steering's skid entries, and 266 pins over the slew
limit. It put a buffer before the far loads of 122 nets, repair_design found
405 slew violations (402 buffers in 314 nets, 123 cells resized),
repair_timing met 9 setup endpoints (6 cells resized) and put 566 hold
buffers on 1,260 endpoints (hold +10.03 ps before routing them): 1,090 cells
added and 129 resized. ``ECO_REROUTE=changed``: the 1,219 moved or changed
cells and their 3,160 row neighbours gave 7,031 signal nets to route again,
beside the kept wires, on the flow's guides and incremental routes for the
new nets. No pin-access stop. Markers after each pass (7 threads)::

    32562 4874 3299 1049 654 518 454

After the stage, on its own extraction: setup +19.35 ps, hold +0.24 ps, and
429 pins over the slew limit (worst 441 ps, on the outputs of placement's
wire buffers and their loads), more than before it: the rerouted nets'
extracted slews were not repaired again.

The 454 markers: 181 end-of-line keep-out, 129 shorts, 57 metal spacing, 40
end-of-line spacing, 33 cut spacing, 9 recheck, 5 cut shorts; 441 of them in
x 200 to 250 um, y 100 to 150 um, the producer-index array, as after the
routing stage.

Final stage and views
---------------------

``make top-final TOP_THREADS=7 SLICE_VIEW_DB=build/slice_c/5_cts.odb
SLICE_GDS=build/slice_f/6_final.gds TOP_ECO_REROUTE=changed``, where
``build/slice_f`` holds copies of slice run 5's final database, GDS, netlist
and SPEF. Then ``make slice-views SLICE_VIEW_DB=build/slice_f/6_final.odb``
wrote the final slice's views over the ones the top was built with, so that
sign-off times the top against the routed slice. The final slice's slow model
reads a clock tree path of 179.0 to 282.6 ps (mean 230.8), against 181.5 to
324.7 ps (mean 253.1) in the views the top was built with; its abstract
differs from the one the top was routed with in the implant-layer
obstructions (sign-off's macros check below), so the claim above that the
abstract does not depend on the stage holds for outline, pins and routing
layers only.

Flat timing (``make check-flat-timing`` on both final netlists, the slice's
SPEF for each copy)::

    FAIL  slow corner, setup  worst setup slack -244.5 ps   (inside each slice: the slice's own miss)
    PASS  fast corner, hold   worst hold slack 0.2 ps
    insertion  clk top       11028 registers  mean 482.2  spread 177.1 ps   (SS)
    insertion  clk u_slice0   5035 registers  mean 483.2  spread 101.8 ps   (SS; slices 1 to 3 within 2 ps)

At the slow corner the slices' registers arrive 1 to 3 ps after the top's on
the mean: the trunk, balanced against the views after the slice's tree,
holds against the routed slice.

Sign-off
--------

``signoff run signoff/acp.toml -j 8 -D slice=build/slice_f
-D slice_signoff=build/signoff/slice_power``, where ``slice_power`` is a
``signoff run signoff/acp_slice.toml --only power`` of the same final slice
(28.17 mW, as the slice's full run), so that the top could start before the
slice's full run ended.

The ECO broke 108 nets: ``insert_buffer -load_pins`` for far loads left the
new buffer's input on an undriven net and the new net driven by both the
buffer and the old driver (structure: undriven and drivers). Every check of
function on the final netlist follows from that: equivalence (2,880 registers
and 304 slice inputs differ), rtl, gate-level simulation (12 of 24 items; the
bench tests fail on the final netlist), and the power and IR runs, which
stopped on the workload's failure, so there is no top IR report yet. The
project's own scan simulation would not build on the same nets (Verilator:
two drivers on ``eco_slew_net_996589``). The unknowns-after-reset
simulation passed on the RTL; on the two final netlists (Icarus) it had run
for over 40 minutes without a verdict when this was written, and the memory
BIST simulation had not started. The ECO now inserts these buffers by the
database; tried on one net of the routed top (``cq_write_data[19]``, 3 of its
loads moved), the driver kept its net and the buffer took it; no full run yet.

Timing, with the final slice's views:

- setup -1.0 ps at SS in func and bist, one endpoint (``evt_data[37]`` to an
  event-steering skid entry);
- shift hold -117 ps at SS (3 endpoints, ``scan_in[17]`` to a producer-index
  flop's SI) and shift removal -43 ps (``rst_n`` to the reset synchronizer):
  the ECO's hold repair reads the functional constraints only;
- 431 pins over the slew limit at SS (worst 441 ps);
- clock-pin slew 102 ps at TT on the 4,096 producer-index flops (limit
  60 ps), port skew 71 ps at SS on 159 port registers (limit 62.5 ps);
- 302 unconstrained endpoints, the map banks' SRAM write-data pins (not yet
  read).

Layout: router markers at the producer-index array (open routing, 4 of 30
items), 47 LVS shorts. Passed: lock, placement, size, grid, design,
crossings, parasitics, corners, coverage, bench, exceptions, sdc.

Verdict: SIGNOFF FAIL, 14 groups passed (lock, placement, size, grid, design,
crossings, parasitics, corners, coverage, bench, exceptions, sdc, mutants,
goals); failed: gatesim, equiv, rtl, structure, macros, power, ir, drc (88
deck markers at the producer-index array: M4 bends and spacing, M5, M6, V4
and V6 spacing), lvs, slack, clocks, electrical, constrained, levels (the
run read the slice's ``--only power`` report and a copy of its GDS, which no
full slice run judged), record (no row for the top: not recorded, as its
netlist is broken); open: routing. The DRC took 36 minutes of the 45-minute
run.
