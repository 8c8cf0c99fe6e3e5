Top route 2: the first top to GDS
=================================

Trial with the first slice's views
----------------------------------

A top built from floorplan to routing with the views of the slice's first
routed run (``make top-route TOP=build/acp_t1``, commits 1688ef2 to f4fec6f)
used the abstract that closes M1 to M5 over the slice. Its global route had
no overflow, and repair_design took 100 s against 545 s with the older
abstract. After the repairs at global route the estimate read -161 ps of
setup and -33 ps of hold (scan hops into producer-index rows). The router's
first pass met 87,913 markers a fifth of the way through, as ``top_route_1``
had met 72,797, and warned for every pin of ``u_slice0`` and ``u_slice2``::

    [WARNING DRT-0418] Term u_slice0/clk has no pins on routing grid

The slice's M4 pins stand on its own tracks, 0.012 um plus whole pitches of
0.048 um. The upper slices stood at y = 100 um, which is no whole number of
pitches, so every pin of theirs lay a third of a pitch off the top's tracks.
The upper slices now stand at y = 100.032 um (2,084 pitches) and the die is
450 x 200.032 um (``flow/acp/floorplan.tcl``, commit d7b8cd8); the trial was
stopped.

A second start used views written from the slice's routed database before
its ECO stage. With no SPEF beside that database, ``flow/acp/slice_views.tcl``
timed the slice on placement estimates with ideal clocks, so the top's tree
would have been balanced against no insertion delay at all; it was stopped
after its clock tree. The views now come from the slice's final database, as
``make`` builds them.

Run
---

``make top-route TOP_THREADS=8`` at commit 274d783 (routing passes limited
to 6 from commit 12d05f1), with the views of slice run 3's final database
(``runs/slice_route_3.rst``, before its ECO stage was changed)::

    macro clock pins held off the tree: 7
    clk registers: 11025, 116 free leaf nets
    slice insertion 233.3 ps (179.8 to 286.8)
    chain 0: slices' registers +46.9 ps from the top's
    chain 1: slices' registers -1.0 ps from the top's
    [INFO RSZ-0046] Found 1183 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1901 hold buffers.
    worst slack max 0.08                            (after the tree, SS)
    worst slack min 10.01                           (after the tree, FF)
    Total          6374369       1442308           22.63%             0 /  0 /  0
    Took 182 seconds: repair_design -verbose
    Took 3910 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    worst slack max -15.58                          (global route estimate)
    worst slack min -35.31

At global route the hold repair started from -151 ps on scan hops between
producer-index rows, whose gated clocks each have their own two-level tree,
and ended at -35 ps after 65 minutes (RSZ-0064). The same hop met hold by
+12 ps after the tree on placement estimates.

Routing
-------

The router ran by hand on the stage's database (``do-5_2_route`` with
``DETAILED_ROUTE_END_ITERATION=1`` and 9 threads, in place of the committed 6
passes, for run time). No pin warned of the routing grid (no DRT-0418). Its
first pass ended with 292,005 markers, growing at 20%, 50%, 70% and 100% of
the die; the second pass still had 296,069 a third of the way through when
the session stopped, so this run has no routed database, GDS, ECO or sign-off.
The markers have not been located yet; top_route_1 and the trial above met the
same jump at 20% of the first pass, with either abstract and either slice
position, so neither is its cause.

Still open: the top's routing, GDS and ``signoff run`` in every mode, the
flat timing, gate-level runs and IR sum on the final netlists.
