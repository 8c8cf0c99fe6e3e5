Slice route 8: the frozen outline, 200 x 100 um
================================================

The first slice at the outline fixed at RTL freeze, four by two bump pitches
(commit b7aa0bb). The netlist, SRAM order, orientations, M6 bands, pins and
grid are those of slice route 7; the filing band is 60 um wide (was 36), the
port band about 50 um (was 30) and the context channel 28 um (was 22).

Command: ``make slice-final SLICE=build/s200 NUM_CORES=8`` from synthesis.
The ECO stages ran again after commit de9f375 (see below).

.. image:: slice_place_5.png

Placement and routing
---------------------

::

    placement          utilization 44.0% (check-floorplan), setup +213.2 ps, hold +12.1 ps
    clock tree         3,285 hold endpoints, 4,106 hold buffers (slice route 7: 3,587 and 4,480)
    global route       no overflow, M6 at 16.4%, clock slack +85.7 ps; 150 hold buffers
    detailed route     markers after each pass:
                       23362 7642 6391 1510 651 514 428 341 285 246 234 187 111 100 83 83 26 26 26 13 12
                       2 h 06 min on 8 threads (slice route 7: 1 h 12 min to 13 markers)

At placement the cells gathered east of the event SRAM, near the ports, and
left the 28 um context channel between the banks nearly empty (picture
above). The global route has no overflow, and M6, the only horizontal layer
over the SRAMs outside the bands, is at 16.4% of its resources.

ECO rounds
----------

The first round's extraction found pins over the slew limit (worst 346 ps at
SS against 320 ps); it added 9 buffers and routed 70 nets again (markers
after each pass 1341 238 147 50 49 49 21 21 9 9 9 9 9 3 3 3 3 3 3 3). The
second round changed no cell and wrote no router report, and the third
stopped on the missing report (``eco: no routing report``). Commit de9f375
lets a round read the newest report that exists, and adds a last stage,
``5_eco4`` (flow/common/eco_markers.tcl), for markers that no round routes
again. The three markers that the rounds left::

    Short          net:_04431_ net:delaynet_0_clk   M2 (132.62, 55.80)
    Short          net:net2302 net:VDD              M4 (126.98, 53.18)
    Metal Spacing  net:_04208_ net:delaynet_0_clk   M2 (126.50, 55.78)

The stage routed again their nets and those of every cell within 1 um of
them, 212 nets. Markers after each pass::

    4077 1447 1153 709 558 525 470 376 298 216 149 95 80 54

It was still running when this record was written, at 54 markers after 14
passes of at most 20, with the passes taking 4 to 12 minutes each. Routing
212 nets again beside the kept wires proved too wide a cut for three markers:
the first round, which routed 70 nets, reached 3 in 14 passes. The markers
lie at y 53 to 56 um, at the upper edge of the middle M6 band, where the slice
has no M6 of its own.

Utilization at the routed database (``check-utilization`` on
``5_eco3.odb``, 32,811 of 32,813 signal nets wired)::

    counted      32,511 logic cells 4,481.8 um2 (tie cells included), 2,429 taps 70.8 um2, 4 SRAMs 4,564.6 um2
    core         198.828 x 98.820 um = 19,648.2 um2 (die 200 x 100 um)
    utilization  (4,481.8 + 70.8 + 4,564.6) / 19,648.2 = 46.4%
    OPEN  check-utilization  46.4% of the core, target 53% +/- 1, ...

.. list-table::
   :header-rows: 1

   * - figure
     - slice route 7 (150 x 100 um)
     - this run (200 x 100 um)
   * - utilization, routed
     - 62.7%
     - 46.4%
   * - cell area, routed
     - 4,591.7 um2 (sign-off)
     - 4,481.8 um2 of logic and 70.8 um2 of taps (check-utilization)
   * - hold buffers after the tree
     - 4,480
     - 4,106
   * - router markers after routing
     - 13 after 20 passes (1 h 12 min)
     - 12 after 20 passes (2 h 06 min)
   * - setup, hold, IR, wire length at sign-off
     - +8.6 ps, +15.3 ps, 0.313%, 271,366 um
     - not run

Not run: the final stage, the sign-off of the slice at this outline, its IR
before and after the feed points of the denser M8 (a configuration with the
10 um feed points of the old top grid, 370 a rail, is prepared in scratch),
and the views for the top.

