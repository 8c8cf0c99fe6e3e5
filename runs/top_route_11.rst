Top route 11: a first top at the 550 um die, on views of the routed slice before its ECO
=========================================================================================

A preview of the top at the frozen outline, started while the slice's ECO
rounds ran, to see the new trunk balance, the hold classes after the tree and
global routing on the 550 um die with the grid of commit 7c21039 (M8 and M9
every 2.5 um). It is not the top that make builds: the slice views came from
the routed slice of run ``slice_route_8`` before its ECO rounds, extracted
apart (``build/s200r``: ``5_route.odb`` and a SPEF from
``flow/common/extract.tcl``). Make rebuilds the top from the final slice's
views.

Command: ``make top-hold TOP=build/acp11e SLICE_VIEW_DB=build/s200r/route.odb
TOP_THREADS=6`` at commit f74c9b5's flow (``flow/acp``), beside the slice's
ECO rounds on eight threads. It was stopped in detailed routing, after two
passes, to give the slice's last routing and sign-off the cores.

Views and trunk
---------------

The views' sessions measured the mean clock arrival of the slice's 535 port
registers: 227.5 ps at SS (220.6 to 231.9), 178.8 ps at TT and 150.8 ps at
FF. The trunk balanced the slices against 227.5 ps::

    slice port register latency 227.4 ps
    chain 0: slices' registers +97.0 ps from the top's
    chain 1: slices' registers -14.7 ps from the top's
    clock trunk: 1 delay buffers ahead of the registers, slices' registers -14.7 ps from the top's

Hold after the tree, by class
-----------------------------

From the clock-tree stage (flow/acp/hold_classes.tcl), endpoints under the
10 ps margin before the repair, on placement estimates, both corners::

    hold classes after the tree: 1219 endpoints under 10 ps
      input_port        32 endpoints, worst -74.5 ps
      top_to_slice       0 endpoints, worst - ps
      slice_to_top      13 endpoints, worst 2.8 ps
      scan_shift       231 endpoints, worst -26.5 ps
      output_port        0 endpoints, worst - ps
      spine            943 endpoints, worst -41.5 ps

No endpoint from the top into a slice and 13 from a slice into the top stand
under the margin, so the trunk is not where the hold buffers go. The largest
class lies between the spine's own registers. A scratch analysis of the
stage's database with its 2,475 hold buffers taken out (``remove_buffers``)
read 3,444 endpoints under 10 ps, 2,718 of them in the spine (worst
-47.1 ps) and 559 on scan inputs (worst -50.3 ps). The worst spine paths run
from the completion merge's table read register into the command engine's
result register and within the credit merge's slice receive stage. On the
first, at FF, the launch register's clock arrives at 262.3 ps on the free
register tree and the capture register's at 350.1 ps behind its clock gate
(``u_command_engine.u_result.u_clock_gate.u_icg``), with a direct path of
50 ps.

A clock gate's clock pin is one sink of the tree, so the gate's own delay
and its subtree come on top of the balanced arrival. Moving each gate's clock
pin up the tree was tried in a scratch clock-tree run: it moved none, because
the registers behind each of the 68 gates read on average 45 ps early to 5 ps
late against the free registers at SS (1 to 29 ps early at FF). The
skew on the worst paths is therefore a spread within the trees, with the
free tree's early leaves against a gated subtree's late ones, and not a
gated-against-free offset. That step was not kept, and the cause within the
trees is not yet found.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - top route 10 (450 um die)
     - this run (550 um die)
   * - after the tree
     - 2,647 (1,047 endpoints)
     - 2,475 (1,219 endpoints)
   * - at global route
     - 2,118 (2,238 endpoints)
     - 2,068 (2,128 endpoints)

Global and detailed routing
---------------------------

Global route: no overflow (13.2% of the resources used). Setup +58.1 ps and
hold +9.19 ps against the flow's margins on the global routes, after the
clock-tree stage's -50.5 ps on placement estimates. Detailed routing, markers
after each pass: 21107 3497 (top route 10: 21069 3499), then stopped.

Not run: the rest of detailed routing, the hold ECO, the final stage and
sign-off.
