Slice route 2: a power grid for static IR
=========================================

Run 1 dropped 1.75% on VDD and 1.40% on VSS against the slice's 0.4% share
(``slice_route_1``). The drop lay in bands under the three reserved M6 bands,
where the old grid left 21.6 um between VDD M6 straps, and it was worst where
a band met the edge of an SRAM's halo and two BUFx24 clock buffers stood side
by side.

Grid trials
-----------

Each trial rebuilt the grid on the routed database of run 1 and solved it with
sign-off's solver script, resistances and instance power (the virus window at
TT, 28.8 mW), in 30 seconds a trial:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 1: M5 pairs every 5.4 um, M6 every 5.4 um, M7 every 10.8 um
     - 1.75%
     - 1.40%
   * - M7 every 5.4 um
     - 1.70%
     - 1.34%
   * - M5 every 2.7 um
     - 0.86%
     - 0.60%
   * - M5 0.216 um wide every 2.7 um
     - 0.67%
     - 0.44%
   * - M5 every 1.8 um
     - 0.55%
     - 0.38%
   * - M5 every 1.8 um, M7 every 5.4 um
     - 0.52%
     - 0.34%
   * - M5 every 1.8 um, M6 every 2.7 um
     - 0.44%
     - 0.26%
   * - M5 every 1.8 um, M6 pairs against each band, M7 every 5.4 um
     - 0.38%
     - 0.24%
   * - the same, fed only where the top's M8 crosses M7
     - 0.39%
     - 0.27%

The last grid is the one built (``flow/acp_slice/pdn.tcl``): M5 pairs 1.8 um
apart, M6 pairs spread over each gap between bands at most 5.4 um apart with
the outer pairs next to the bands, M7 pairs 5.4 um apart. M6 every 2.7 um
would have taken a quarter of the M6 tracks left outside the bands, which the
east-west nets over the SRAMs need. In the trials the worst node was still the
pair of BUFx24 clock buffers at a band's edge (2.68 mV of the 2.8 mV share);
the slice's tree is now built of BUFx12. The slice's IR in sign-off is fed at
the 280 points a rail where the top's M8 crosses its M7 pins
(``signoff/acp_slice.feed.toml``).

Flow
----

``make slice-final`` at commit b5d61d5 (the grid from 652f052)::

    worst slack max 175.98        (placement, SS)
    [INFO RSZ-0032] Inserted 4480 hold buffers.     (after the tree)
    worst slack max 117.53
    Total          1760335        458122           26.02%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 788 hold buffers.      (at global route)

M5 use at global route is 7.4%, so the denser M5 straps cost no routing. The
first detailed route of this grid ended its optimization passes with 59
markers and then spent 23 stubborn-tile passes, about 15 minutes each with
most cores idle, without going below 13; it was stopped. The markers sit at
the east edge, where the pins of the event bus come down next to the M5 strap
nearest the edge and its via stacks. Routing now ends after 20 passes (59
markers), and the ECO stage routes again the nets of every cell near a marker
together with its own edits.

.. image:: slice_route_2.png

The ECO on this database stopped twice: first its incremental global route
refused the congestion at the pin edge (GRT-0116, now allowed), then its
router crashed after a broken connectivity check on ``evt_data[25]`` while
routing again only the nets near edits and markers. The ECO stage now routes
every signal net again; that run had not ended when this record was written.

Sign-off without the ECO
------------------------

The final stages (fill, reports, GDS) were run by hand on the routed database
into ``build/slice_r2``, and ``signoff run signoff/acp_slice.toml -D
layout=build/slice_r2 -j 6`` judged it: 21 groups passed, among them IR,
power, clocks, bench, gate-level simulation, equivalence, crossings,
constraints and coverage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2 (no ECO)
   * - static IR, VDD / VSS, virus power at TT (limit 0.4%)
     - 1.75% / 1.40%
     - 0.31% / 0.28% (2.18 / 1.93 mV)
   * - power over the virus window
     - 28.8 mW
     - 28.2 mW (clock 4.7 mW)
   * - setup, func SS
     - +40 ps
     - -14 ps on one endpoint
   * - hold, FF
     - +15 ps; shift -34 ps
     - +7.7 ps in every mode
   * - clock latency / skew at SS
     - 274 / 100 ps
     - 267 / 72 ps
   * - pins over the 320 ps slew limit at SS
     - 202, worst 400 ps
     - 14, worst 374 ps
   * - router markers / DRC / LVS
     - 0 / 0 / passed
     - 56 / 5 / 6 shorts
   * - utilization
     - 62.8%
     - 62.6%

The IR now meets the slice's share with the feed points of the top's M8. The
worst VDD nodes are clock buffers in the middle band at the left edge of the
logic (``clkbuf_3_0_0_clk_regs``, 2.18 mV), the worst VSS node the link SRAM
(1.93 mV). Drop maps, VDD left and VSS right, full scale 2.18 mV:

.. image:: slice_ir_2.png

The setup miss runs from the event buffer's read pointer to the link SRAM's
address pin (-14 ps). The routing, DRC and LVS misses all sit at the east pin
edge (x 146 to 150 um, y 71 to 74 um), from the markers that routing left.
The misses stand in signoff/pending; no row for runs/signoff.csv was written.
