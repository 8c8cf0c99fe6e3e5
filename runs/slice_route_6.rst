Slice route 6: the ECO routes only changed nets again, in two rounds
===================================================================

Slice run 5 (``runs/slice_route_5.rst``) routed every net again in its ECO
and lost 243 ps of setup to one rerouted net's detour. This run takes the
same routed database (the routing stage's 11 markers after 21 passes, unchanged
since run 5) through the ECO with ``ECO_REROUTE=changed``: only the nets of
new, resized or moved cells, of their row neighbours and of the routing
stage's markers are routed again, beside the kept wires, and no placement
blockage is put over the markers.

Command: ``make slice-final NUM_CORES=8`` on run 5's build folder; the
stages up to routing were up to date and were not run again.

The first ECO round
-------------------

The first attempt stopped in the router's pin access (DRT-1231) on the scan
enable of ``u_free_list.available[105]``, a kept flop beside moved cells.
The ECO now unroutes the nets of such a cell and of its row neighbours within
2 um and starts the router again (commit fca1480); one such round (19 nets)
sufficed. The round, as in run 5 before its reroute: setup -2.20 ps and hold
+9.29 ps on the extracted nets; three far-load buffers (39, 13 and 12 loads),
repair_design 36 buffers and 12 resizes, one setup endpoint met; 39 cells
added and 13 resized. 52 cells moved or changed, 134 with their row
neighbours: 335 signal nets routed again. Markers after each pass::

    4616 689 480 46 36 35 35 4 4 1 1 1 1 1 1 1 1 1

After the round, on its own extraction, 17 pins over the slew limit, all on
the outputs of placement's HB1xp67 wire buffers (``wire8509``, ``wire8524``,
``wire8527`` and their neighbours) that drive 26 to 29 fF, and their loads:
up to 631 ps at the far pin against 96 ps at the driver.

Sign-off of the first round
---------------------------

``signoff run signoff/acp_slice.toml -j 6 --record`` on that final database
(its report kept in ``build/signoff/slice6``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6, first round
   * - setup, worst of every mode and corner
     - -243.5 ps (func SS)
     - +9.2 ps (func SS)
   * - hold, worst of every mode and corner
     - +15.8 ps
     - +15.5 ps (FF)
   * - router markers (sign-off's check)
     - 22 rule items fail
     - 1 (M2 spacing, ``u_event_ram`` and ``net1956``, at 74.9, 83.9 um)
   * - DRC deck / LVS
     - 5 markers / 28 shorts
     - clean / clean
   * - pins over the slew limit, SS
     - 67 (worst 861 ps)
     - 17 (worst 631 ps, ``place2257/A``); 1 over the capacitance limit
       (``wire8509/Y``, 26.3 fF against 23.04)
   * - static IR at virus power, worst rail
     - 0.31% (2.19 mV) at 28.17 mW
     - 0.31% (2.19 mV) at 28.17 mW
   * - clock latency / skew at SS
     - 265 / 75 ps
     - 270 / 76 ps
   * - cell area, utilization
     - 4,589.6 um2, 62.6%
     - 4,589.6 um2, 62.6%
   * - wire length
     - 276,101 um
     - 270,904 um

Verdict: SIGNOFF FAIL; 22 groups passed, among them equivalence, gate-level
simulation (24 of 24), mutants, bench, coverage, IR, clocks and macros; open:
routing (1 marker) and electrical; failed: drc, lvs and slack, whose pending
rows had nothing left under them.

The second ECO round
--------------------

A second round (``5_eco2.odb``, commit f664910) starts from the first
round's database, with that round's router report for its marker nets. The
ECO now swaps a weak buffer (HB*, BUFx2, BUFx3) that drives a net with a pin
over the slew limit for a BUFx4 before any far-load buffer: seven HB1xp67
wire buffers (``wire8509``, ``wire8510``, ``wire8521``, ``wire8522``,
``wire8524``, ``wire8525``, ``wire8527``) became BUFx4, and repair_design
added 6 buffers; 6 cells added and 10 resized. 16 cells moved or changed, 38
with their row neighbours: 71 signal nets routed again (with one pin-access
round on the same flop). Markers after each pass::

    1416 194 98 30 30 2 2 1 1 1 1 1 1 0

A first try of this round, with far-load buffers after the HB1xp67 drivers
instead of the swap, left 13 pins over the limit (worst 657 ps); it was not
kept. The first round is unchanged by the swap (its violators had no weak
buffer driver): the same 18 passes to the figure.

After the round, on its own extraction, 5 pins over the slew limit (worst
576 ps), new ones: the loads of ``wire8532``, another HB1xp67 wire buffer,
on nets that this round routed again.

Sign-off of the final slice
---------------------------

``signoff run signoff/acp_slice.toml -j 8 --record`` on the final database
(GDS, netlist and SPEF of 13:13, ``build/acp_slice/6_final.*``)::

    setup_slack_ns 0.009204      (func SS)
    hold_slack_ns 0.015787       (FF)
    router_violations 0
    drc_violations 0
    ir_drop_pct 0.313            (2.19 mV at 28.17 mW)
    clock_latency_ns 0.269   clock_skew_ns 0.076
    cell_area_um2 4590.9   utilisation_pct 62.66
    wire_length_um 271411

Verdict: SIGNOFF FAIL; 22 groups passed (routing, drc and lvs among the
checks themselves: no router marker, no deck marker, no short); open:
electrical (5 pins over the slew limit at SS, worst 576 ps at
``_30076_/B2``, 3 at TT, and ``wire8532/Y`` at 23.53 fF against 23.04 fF);
failed: routing, drc, lvs and slack only on their pending rows, which had
nothing left under them and are removed with this record. With those rows
gone the slice's only open item of sign-off is electrical; the utilization
(62.7% against 53%) stands apart in signoff/pending.

.. image:: slice_route_6.png

The picture is of the first round's final database; the second round moved
16 cells.
