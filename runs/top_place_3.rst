Top place 3: the 550 um die, and the buses over 200 um slices
==============================================================

First placement of the top at the frozen outline: slices of 200 x 100 um, the
150 um spine from x 200 to 350 um, a die of 550 x 200.032 um. The floorplan,
grid and placement read the slices' width from the abstract. The scripts were
those of commit 7c21039 but for the grid, which still had the first grid's
1.6 um M8 and M9 pairs every 10 um. The slice views came from the placed slice of the new outline
(``build/s200/4_place.odb``, placement estimates and ideal clocks), as in CI,
so the timing below is an estimate.

Command: ``make top-place top-congestion TOP=build/t200p
SLICE_VIEW_DB=build/s200/4_place.odb TOP_THREADS=4``, with the synthesized
netlist of top route 10 (the RTL and synthesis inputs are unchanged, and so is
its content hash).

.. image:: top_place_3.png

Placement and trial global route
--------------------------------

From the placement log and the trial route::

    repair_timing  0*  WNS -545.648  cpl_data[46]  (placement estimates)
    repair_timing  final  WNS -31.354
    worst slack max -34.53 (placement estimates)
    trial global route: 0 overflow on M2 to M7, M6 at 25.5% of its resources
    worst slack max 65.77, worst slack min 40.72 (global routes, ideal clocks)

On placement estimates (the platform's mean wire, 32 ohm/um) the output paths
of the completion bus read 545 ps short before repair, against 460 ps on the
450 um die (top route 10's placement). The trial global route, with each
layer's own resistance, reads +65.8 ps on the same paths.

The buses over the slices
-------------------------

No repeater can stand inside a slice, so each bus wire spans the slice's 200 um
on M6 from the die edge to the spine's first cell. The worst path of each bus
on the trial route, against its port budget in flow/acp/func.sdc:

.. list-table::
   :header-rows: 1

   * - bus
     - worst path
     - slew at the far end of the bus wire
     - wire delay
     - slack
   * - event (in, west)
     - ``evt_valid`` to the event skid's count
     - 156.0 ps at the port net's first buffer (38.0 fF)
     - 99.3 ps
     - +183.3 ps
   * - completion (out, east)
     - ``u_completion_merge.u_output.front_q`` to ``cpl_data[36]``
     - 209.0 ps at the port (46.0 fF, BUFx5 driver)
     - 62.4 ps
     - +65.8 ps
   * - credit (out, east)
     - ``u_credit_merge.u_output.front_q`` to ``crd_data[27]``
     - 354.3 ps at the port (45.9 fF, BUFx2 driver)
     - 69.6 ps
     - +81.6 ps

The estimate of 150 to 210 ps of slew (Waterbuck-ACP specification, section
Timing budgets) holds for the event and completion buses. The credit bus's
output buffer is still a BUFx2 here, and its port reads 354.3 ps, over the
320 ps slew limit; that slew is at the port and is left to the repairs after
the tree and at global route, which size the output buffers on the routed
estimates. The trial route's slew report names one other pin over the limit
(``_32255_/Y``, 399.6 ps).

Not checked here: timing with the tree built, hold, and the slices' final
views.
