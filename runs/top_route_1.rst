Top route 1: band overflow from the slice's abstract
====================================================

The top of ``top_cts_3`` (commit 784b564 and the flow changes up to 6034a81,
views of the first routed slice) was taken to global routing. The stock stage
ended with overflow in every try, all of it over the slices::

    M6             1144693        221234           19.33%             4 /  0 / 1057
    Total          7533323       1522326           20.21%             8 /  6 / 1549
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,396 congested gcells in the report, all lay over the slices and
1,364 had no capacity at all, in the M6 bands that carry the event,
completion and credit buses. They stood in columns at the slice's M7 supply
pin pairs (x = 24, 35, 79, 89, 100, 110, 121, 132 and 144 um in a slice).

With ``-allow_congestion`` the incremental routes after repair ran for over
40 minutes without an end, and then the stage's last incremental route
stopped on the same overflow (it does not take the flag). An own stage
(``flow/acp/global_route.tcl``) routed once; the estimate after it read
-393 ps of setup (``cpl_data[71]``, 485 ps on the wire from the output buffer
to the port) and -177 ps of hold (a producer-index row whose gated clock read
592 ps at FF), and detailed routing reported 72,797 violations a fifth of the
way through its first pass after 15 minutes. It was stopped.

Cause
-----

Routing only the event bus (113 nets) on the top with its tree, with
``-congestion_iterations 0``, separated the cause:

.. list-table::
   :header-rows: 1

   * - slice abstract
     - overflow
   * - as written
     - 1,236
   * - M7 pins and M7 obstructions removed
     - 0
   * - M7 obstructions removed, pins kept
     - 0
   * - M7 pins removed, obstructions kept
     - 1,236

The abstract covers each VDD/VSS pair of M7 pins with one M7 obstruction, and
the global router then counts no M6 track beneath it. Removing the master's
shapes inside an OpenROAD session changed nothing (the router's capacities
stayed the same to the track), so these trials read a DEF of the top with
edited copies of the abstract. The pins are the straps themselves and the
gap between a pair is open M7 in the slice, so ``flow/acp/slice_views.tcl``
now drops the M7 obstructions from the abstract it writes.

The trial route of ``top_place_2``, which had no overflow, used the abstract
of the placed slice. Why that abstract did not block the bands was not
checked.

With the new abstract (commit d103489, ``make top-route`` on the same views
and placement) the global route ended with one overflowed gcell::

    Total          7577168       1474853           19.46%             0 /  1 /  1
    worst slack max -223.36
    worst slack min -77.80

That run had no repair at global route, and its estimate missed setup by
223 ps and hold by 78 ps, so its detailed routing was stopped in its first
pass. The stock repairs at global route came back in an own stage
(``flow/acp/global_route.tcl``, commit a3d62f4) in which every route allows
what is left, since the stock stage stopped on that single gcell. That run was
in global routing when this record was written and has no result.
