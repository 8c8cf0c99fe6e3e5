Slice route 5: the ECO on the flow's guides
===========================================

Slice run 4 (``runs/slice_route_4.rst``) routed every net again after its
ECO from a full global route and ended far from the routing stage's result.
This run repeats it with the ECO's global route incremental, so that every
net whose cells stayed keeps the flow's guide (commit ffbe558).

Command: ``make slice-final NUM_CORES=8`` from an empty build folder, commit
ffbe558's flow.

Flow
----

Synthesis, placement, the tree, global route and the routing stage repeated
run 3 to the figure::

    worst slack max 175.98                          (placement, SS)
    [INFO RSZ-0032] Inserted 4480 hold buffers.     (after the tree)
    [INFO FLW-0009] Clock clk slack 21.868          (global route, after repair)

Markers after each routing pass (8 threads)::

    25468 8562 6826 1533 753 407 238 189 145 135 74 41 23 18 16 15 15 64 13 12 11

The ECO stage
-------------

On the extracted nets, before its repairs, setup -2.20 ps and hold +9.29 ps
(both corners loaded, functional constraints). It buffered three nets for slew
(39, 13 and 12 far loads), repair_design found 49 slew violations and added
36 buffers and resized 12 cells, repair_timing met the one setup endpoint;
39 cells added and 13 resized, as in run 4. Every signal net (34,274) was
then routed again on the kept guides. Markers after each pass::

    28890 9705 8109 2673 1685 1478 1323 1200 1028 748 577 553

(run 4, on a full global route: 27118 9842 8119 3220 2347 2233 1944 1775 1590
1310 938 938 ...). Keeping the guides did not bring the routing stage's
convergence back.
553 464 290 284 262 242 1491 680 516 378 markers after passes 13 to 21. The
378 markers left (172 end-of-line keep-out, 84 metal spacing, 50 shorts, 47
end-of-line spacing, 22 cut spacing, 2 cut shorts) lie in one 20 x 20 um
area, x 90 to 110 um and y 50 to 70 um (336 of them).

The stage's last report line stopped on a line of the script that had been
edited while it ran (the router reads its script a command at a time); its
database had been written before. The final stage's own recipe
(fill, final report, GDS) was then run by hand on that database.

.. image:: slice_route_5.png

The empty squares near x 85 to 100 um, y 55 to 65 um are the placement
blockages that the ECO puts over the routing stage's 11 markers (1.5 um
round each) for its legalization: their cells were pushed into the rows
around them, where the 378 markers stand.

Sign-off
--------

``signoff run signoff/acp_slice.toml -j 5 --record`` on the final database.

Setup at SS (func -243 ps, bist -191 ps) comes from a detour, not from the
logic: the worst path runs from ``u_bucket_table.head_qp_high[145]`` through
``wire8528`` (HB1xp67), which drives 33 fF at a slew of 797 ps (306 ps of
delay), and ``_27314_`` (209 ps) to the link SRAM's address. The ECO's own
report after the reroute lists the same two pins at 861 and 797 ps of slew.
Before the reroute the stage read setup -2.2 ps and met it by repair. Every
net routed again, with cells moved out of the blockages into a dense spot,
gave this net a long route; run 4's -193 ps is likely the same kind of miss.
The next slice run routes only changed nets again, as the top's run 6 did
without a pin-access stop, and leaves the marker blockages out.

Verdict: SIGNOFF FAIL. 22 groups passed (among them IR, power, equivalence,
gate-level simulation, bench, mutants, coverage, crossings, clocks, corners,
parasitics and constraints); open: routing (4 of 26 items), drc (3 of 5),
lvs (6 of 7), slack (52 of 54), electrical (1 of 19); failed: record, whose
pending row had nothing left under it once the run wrote runs/signoff.csv
(the row is gone and the record committed with this run).

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
   * - setup, SS: func / bist
     - -243.5 ps (143 endpoints) / -191.2 ps
   * - setup, TT and FF, every mode
     - +185 ps and more
   * - hold, worst of every mode and corner
     - +15.8 ps (FF)
   * - pins over the slew limit, func SS / TT / FF
     - 67 (worst 861 ps) / 40 / 28
   * - router markers (sign-off's check)
     - 22 rule items fail, in x 97 to 101 um, y 57 to 64 um
   * - DRC deck
     - 4 M4.S.2, 1 V4.S.1-2-3, in the same spot
   * - LVS shorts
     - 28
   * - static IR at virus power, worst rail
     - 0.31% (2.19 mV) at 28.17 mW
   * - clock latency / skew at SS
     - 265 / 75 ps
   * - cell area, utilization
     - 4,589.6 um2, 62.6%
   * - wire length
     - 276,101 um

The V1.M2.EN.2 and corner-spacing markers of run 3, which came from the ECO's
own extraction, are gone (the extraction runs in a process of its own).
