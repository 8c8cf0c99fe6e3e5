Slice route 9: the 200 x 100 um slice signed off
=================================================

The routed slice of slice route 8 (``build/s200``), taken through its last ECO
stage, ``5_eco4``, and the final stage, then judged by
``signoff run signoff/acp_slice.toml -D layout=build/s200 -j 6 --record``
at commit b70a5b2. Verdict::

    SIGNOFF PASS acp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal on ``die_area_um2`` (exactly 20,000 um2) is met. This is the first
sign-off of the slice at the outline fixed at RTL freeze.

.. image:: slice_route_9.png

The final database with its filler: the two context banks and the event
SRAM upright along the west half, the link SRAM on the south edge, the logic
east of them.

Markers that the ECO rounds left
--------------------------------

The three ECO rounds of slice route 8 left three markers, all beside
``delaynet_0_clk``, a 40 um net between two of the tree's delay buffers
(``delaybuf_0_clk`` at x 160 um, ``delaybuf_1_clk`` at x 121 um) that crosses
a dense read multiplexer of OA22 and AND4 cells on M2::

    Short          net:_04431_ net:delaynet_0_clk   M2 (132.62, 55.80)
    Short          net:net2302 net:VDD              M4 (126.98, 53.18)
    Metal Spacing  net:_04208_ net:delaynet_0_clk   M2 (126.50, 55.78)

``5_eco4`` (flow/common/eco_markers.tcl) routes again the nets that a marker
names. Each attempt, on 8 threads unless noted:

.. list-table::
   :header-rows: 1

   * - nets routed again
     - markers after each pass
     - outcome
   * - the named nets and those of every cell within 1 um (212)
     - 4077 1447 1153 709 ... 54 38 22 20 20
     - 20 after 18 passes, then stopped
   * - the named nets (4)
     - 150 54 36 14 14 3 3 3
     - the same 3 through every later pass, stopped
   * - the named nets, the clock net without its double-spacing rule
     - 123 33 22 5 3 3 1 1 1 1 ... 1
     - 1: net2302 still shorts a VDD via stack on M4
   * - a second round on the nets of every cell within 0.5 um (33)
     - 793 231 164 95 65 47 40
     - stopped
   * - the stack removed after the first round, in the same session
     - 94 14 3 2 2 2 2
     - the same short, twice: the router keeps the supply shapes that it read first
   * - the stack removed before the first routing (4 threads)
     - 123 33 21 4 2 2 0
     - clean after one round, 7 passes

The short lay at the crossing of an M5 strap and an M2 rail, where the VDD
stack from M2 to M5 puts an M4 pad on the track that net2302 took. The router's
own check, in a new session on the final database of the third attempt with
that stack removed, found no marker in the area; with the stack, the short.
The stage now removes such a stack (a VIA23, VIA34 and VIA45 and their M3
patch) before it routes. The strap keeps a stack at every other VDD rail
crossing, 1.08 um apart. The clock net loses its rule. The final stage then
took 5 minutes.

The ECO stages 1 to 3 were not run again after ``eco.tcl`` learnt to report,
instead of stopping on, a net that a port drives (a change made for the top).
No slice round met such a net, since the script would have stopped there, so
their hash files were brought up to date by hand and their databases kept.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice route 7 (150 x 100 um)
     - this run (200 x 100 um)
   * - die area
     - 15,000 um2
     - 20,000 um2 (goal met)
   * - utilization (sign-off)
     - 62.7%
     - 46.4%, 4,481.8 um2 of cells and 4,564.6 um2 of SRAMs over 19,648.2 um2
   * - setup, func SS
     - +8.6 ps
     - +34.9 ps (bist SS +83.6 ps)
   * - hold, FF
     - +15.3 ps
     - +12.6 ps (shift), +18.2 ps (func)
   * - clock latency, skew, port skew at SS
     - 270, 76, 21 ps
     - 248, 14, 6 ps
   * - wire length, vias
     - 271,366 um, 420,173
     - 252,194 um, 399,482
   * - power over the virus window (TT)
     - 28.17 mW
     - 28.17 mW (macros 17.69 mW, clock 4.71 mW)
   * - static IR, VDD / VSS (limit 0.4%)
     - 0.31% / 0.29%
     - 0.175% / 0.210% (1.22 / 1.47 mV)
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 96.7%, 90% (as before)

``make check-utilization`` on the final database reads 46.4% and stays open
as ``acp_slice_utilization`` in signoff/pending: no whole-pitch outline
reaches 53% (150 x 100 um would read 61.9% with these cells).

Static IR before and after the grid's reinforcement
---------------------------------------------------

``make slice-ir-before`` rebuilt the grid on a copy of the final database as
it stood before its reinforcement (flow/acp_slice/grid_before.tcl: M5 and M6
pairs every 5.4 um, M6 ending at the reserved bands) and ran sign-off's power
and IR groups on it: 28.15 mW, the same feed points. The rebuilt grid lost
109 VIA45 cuts over one M5 strap at a context bank, where routed signal wires
now stand (PDN-0110). Maps at one full scale of 5.30 mV, VDD left and VSS
right (``flow/common/ir_map.py``):

.. image:: slice_route_9_ir_before.png

.. image:: slice_route_9_ir_after.png

::

    before  VDD 5.30 mV (0.757%) at reg_req_data_q[88] (198.6, 51.0)
            VSS 4.85 mV (0.693%) at load_slew2940 (198.5, 50.8)
    after   VDD 1.22 mV (0.175%) at u_link_ram.u_ram (145.0, 21.7)
            VSS 1.47 mV (0.210%) at load_slew2940 (198.5, 50.8)

Before, the drop lies in horizontal bands, the worst under the middle M6 band
toward the east edge, where rows reach the M7 pins only through M5 pairs
5.4 um apart and the east 2 um carry no M5 at all. The M5 pairs every 1.8 um
and the M6 pairs against each band edge take the worst drop to a quarter.
The east strip, where the pins are, is still the VSS rail's worst spot.
