Top route 3: the spine spread out
=================================

Top route 2 (``runs/top_route_2.rst``) met 292,005 markers in the router's
first pass. Its placement density was 0.88 against 29% of the spine filled:
after the repairs at global route, 255 bins of 5 x 5 um held 90 to 107% of
their area in cells while 228 bins stood empty (cell area per bin, counted by
cell centre from the stage's database). The jumps in the marker count at 20%,
50%, 70% and 100% of the pass are the ends of the router's batches of
workers, which each cover the whole die, so they do not place the markers.

Change
------

``PLACE_DENSITY`` 0.55 in ``flow/acp/config.mk`` (commit d7e71f9). The views
are those of slice run 3's final database, as in run 2
(``make top-route TOP_THREADS=8 SLICE_VIEW_DB=build/slice_r3/6_final.odb``,
with that database kept apart from the slice's build folder).

Flow
----

::

    worst slack max -35.66   tns max -221.58       (placement, SS, estimates)
    slice insertion 233.3 ps (179.8 to 286.8)
    chain 0: slices' registers +71.0 ps from the top's
    [INFO RSZ-0032] Inserted 1011 hold buffers.     (after the tree)
    worst slack max -0.20   worst slack min 10.00   (after the tree)
    Total          6373563       1215569           19.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 773331 um
    Took 1217 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    worst slack max 22.58   worst slack min 4.12    (global route estimate)

Against run 2: setup at placement is 50 ps worse (+13.9 to -35.7 ps), but
after the repairs at global route both setup (+22.6 against -15.6 ps) and
hold (+4.1 against -35.3 ps) are met on the estimates, the hold repair took
20 minutes against 65, and global-route wire length fell from 920 to 773 mm.
After the repairs 64 bins of 5 x 5 um hold 80% or more of their area in
cells, against 243 in run 2; the densest lie at x = 235 to 250 um, y = 90 to
130 um. The picture is the database after global route and its repairs
(``flow/common/layout_image.py`` on its DEF).

.. image:: top_route_3.png

Routing
-------

The routing stage ran first with its own six passes; it was stopped in the
first pass and started again by hand with one pass
(``DETAILED_ROUTE_END_ITERATION=0``, 8 threads), so that the marker report
is written after that pass::

    Completing 20% with 39961 violations.     (run 2: 80635)
    Completing 50% with 77428 violations.     (run 2: 156428)
    Completing 70% with 113195 violations.    (run 2: 226438)

The pass ended after 2 h 9 min (16 h 49 min of CPU, 30.3 GB peak) with
150,224 markers (run 2: 299,606), on every layer::

    Viol/Layer       M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl         0      0      0   3648      0   2730      0    534      0    459      0
    Metal Spacing  6910      0  13746      0   5278      0   2496      0   1082      0    345
    Short         13862   1756  15108    411  10050    402   3596    165   2437    112    386
    eolKeepOut    15189      0  11482      0  14032      0   6021      0   2045      0    438

Located from the pass's marker report (55,712 boxes, binned by centre): 80%
lie at x = 220 to 260 um and y = 80 to 140 um, the block of the producer-index
file in the middle of the spine, the densest cells of the picture above
(7,708 in the 10 x 20 um bin at x = 230, y = 100 alone). The spine's edges
beside the slices' pins hold 1,704 (x = 150 to 160 um) and 1,329 (x = 290 to
300 um). Outside those places there are few. So the markers are the producer
index's own wiring, its 256 rows with their gated clocks packed into about
40 x 60 um; a lower density over the whole spine halved them but left that
block dense. The next run has to spread that block alone (padding or a
density limit on its cells) and judge it at global route by this same count.

The stage's final report then stopped on the unrouted database
(``[ERROR PSM-0021] Resistance map constains invalid values.`` in
``do-6_report``), so this run has no GDS, ECO or sign-off.

Still open: the producer-index block's routing, then GDS, ECO,
``signoff run signoff/acp.toml`` in every mode, flat timing, gate-level runs
and the IR sum.
