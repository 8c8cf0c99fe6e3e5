Slice route 10: the slice built again for the 5 ns shift budget and the power window
=====================================================================================

The slice of slice route 9 built again from synthesis on a new machine, at
commit a5f2d4c and after. Its netlist, floorplan and flow are unchanged. Two
inputs of its sign-off changed: the shift constraints and the sign-off port
table now take 5 ns outside on every port, as the specification's timing
budgets give (4 ns before), and the configuration sets the power window to
the virus run's phase two, 7,263 to 8,263 ns (unset before, so power was the
whole run's mean). The shift constraints are an input of the ECO stages too,
where they only report shift hold, so the stages ran again.

Command: ``make slice-final`` (8 threads) from synthesis; the marker stage
``5_eco4`` was restarted at 4 threads, the count that made its database in
slice route 9.

Reproduction
------------

Every stage so far repeated slice route 8 exactly, as the flow does at a fixed
thread count::

    detailed route  23362 7642 6391 1510 651 514 428 341 285 246 234 187 111 100 83 83 26 26 26 13 12
                    markers, 2 h 26 min on 8 threads (slice route 8: the same markers in 2 h 06 min)
    ECO round 1     9 cells added, 70 nets routed again; markers 1341 238 147 50 49 49 21 21 9 ...
                    (slice route 8: the same), about 6.5 minutes a pass

The routed slice before its ECO stages was extracted by the first round
(``5_eco_extracted.spef``), and the top of top route 13 was started on views
written from that database and extraction.

Power in the window
-------------------

Sign-off's power group on the routed slice before its ECO stages
(``signoff run signoff/acp_slice.toml --only power,ir -D layout=...`` on
``5_route.odb``)::

    PASS  power        3 of 3 items passed, 259 s
            note: activity is counted from 7263 to 8263 ns of the run's 9014.5
    figures: power_mw=31.494

against 28.17 mW over the whole run in slice route 9, 12% more. Its IR group
could not run on that database, whose filler and repair cells get their
supply connections only in the final stage (``ir: the current of
clkbuf_leaf_45_clk_regs ... and 5189 more cannot be counted, since their
supply pins are on no supply net``).

Last stages and sign-off
------------------------

The later ECO rounds changed no cell, as in slice route 8. The marker stage
repeated slice route 9's last attempt (markers 123 33 21 4 2 2 0) but then
stopped on writing its router report, whose folder a clean build had not made
(ODB-0269); the recipe now makes it (commit c89772f), and the stage ran again
to the same 0 markers. The final views of the slice read the clock arrivals of
slice route 9's to the tenth of a picosecond (227.9, 179.3 and 151.4 ps).

``signoff run signoff/acp_slice.toml -j 4 --record`` on the final slice::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        3 of 3 items passed
            note: activity is counted from 7263 to 8263 ns of the run's 9014.5
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS acp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice route 9
     - this run
   * - tester share in shift
     - 4 ns
     - 5 ns
   * - setup, func SS / shift SS
     - +34.9 ps / not kept
     - +34.9 ps / +4,699.8 ps
   * - hold, worst (shift FF)
     - +12.6 ps
     - +12.6 ps
   * - power
     - 28.17 mW, whole run
     - 31.5 mW, 7,263 to 8,263 ns
   * - static IR, VDD / VSS (limit 0.4%)
     - 0.175% / 0.210%, whole run
     - 0.18% (1.25 mV) / 0.23% (1.60 mV)

IR before the fixes, own checks and hand-off
--------------------------------------------

Run later, on this run's final database:
``make slice-ir-before NUM_CORES=4`` (the slice's grid as it was before its
fixes) read 31.46 mW and 0.804% (5.63 mV) on VDD and 0.740% (5.18 mV) on VSS,
both at the east edge under the middle M6 band (x 198.5 um, y 51 um), against
0.178% and 0.228% after the fixes. The maps share a full scale of 5.65 mV:

.. image:: slice_route_10_ir_before.png

.. image:: slice_route_10_ir_after.png

Before the fixes above, after them below; VDD left and VSS right
(``flow/common/ir_map.py``). The own checks, gate-level runs and hand-off that
read this slice are in runs/top_route_13.rst.
