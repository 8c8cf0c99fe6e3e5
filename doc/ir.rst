Waterbuck-ACP static IR record
==============================

Static IR drop is judged at both levels under the power virus, at the typical
corner (0.7 V), by the sign-off command's own IR run. The slice is fed only at
its feed points, where the top's M8 straps cross its M7 supply pins, and the
top is fed at its bumps. The two drops add, and their sum at 1.25 times the
virus power must stay within 3% of the supply. This record gives the load,
each level's drop before and after the grid fixes, and the summed drop. Its
figures come from the runs named in each table. The SRAM figures rest on the
kit's typical-only SRAM views, so every figure here is an estimate.

Load
----

The virus (bench run ``+test=virus``) has two phases, because no run driven
through the ports can access every SRAM in every cycle. In the first, runs of
``BATCH_EVENTS`` events for one QP are queued in each slice while the host
holds off completions, and are then released, so that all slices apply full
batches. In the second, one event arrives each cycle, spread evenly with a new
QP on each event, after the buckets were filled the same way. Power and IR are
taken over the busier second phase, which the bench marks from 7,263 to
8,263 ns (800 cycles of ``clk``), set as ``power.from_ns`` and ``power.to_ns``
in both levels' sign-off configurations.

Every figure below is of slice route 10 and top route 13, taken over that
window. Earlier records (slice route 9, top route 12) averaged the whole run
(7,210 ``clk`` cycles, with reset, the table loads and phase one), which read
28.17 mW a slice and 131.4 mW at the top.

=====================  ==========  ============  ============================
level                  power, run  of it, SRAMs  run
=====================  ==========  ============  ============================
slice (``acp_slice``)  31.50 mW    17.90 mW      slice route 10
top (``acp``)          152.3 mW    four slices   top route 13
                                   at 31.5 mW
                                   and three
                                   SRAMs
=====================  ==========  ============  ============================

=====================  =======================  ========  =====================
SRAM                   instances                stated    as sign-off counts it
=====================  =======================  ========  =====================
``fakeram_256x128``    three a slice            2.5 mW    stated plus the kit
                                                          view's own
``fakeram7_256x32``    one a slice              1.0 mW    same
``fakeram_256x64``     three in the spine       1.5 mW    same
=====================  =======================  ========  =====================

Each SRAM is to carry exactly its stated power (2.5 mW for each
``fakeram_256x128``, 1.5 mW for each ``fakeram_256x64``, 1.0 mW for each
``fakeram7_256x32``). Sign-off adds the stated power to what the kit's SRAM
views already charge, about 2.3 mW an instance, so the macro power above and
every drop below read high by that amount (Waterbuck-ACP design review,
case 9).

Budget
------

Static drop scales with current, so 3% at 1.25 times the virus power is 2.4%
at the virus power. The top takes 2.0% of it, from the bumps to the slices'
M7 pins and the spine's cells, and each slice 0.4%, from its M7 pins to its
cells (Waterbuck-ACP specification, section IR budget). The two add because a
slice's cells draw their current through the slice's grid from the same feed
points through which the top's grid delivers it, so the drop at a slice cell
is the top's drop at the feed point plus the slice's own.

Before the fixes
----------------

The slice's before-fixes run (``make slice-ir-before``) has M5 and M6 pairs
every 5.4 um, the M6 pairs ending wherever they meet a reserved band. Its
drop lies in horizontal bands, the worst under the middle of the three M6
bands that the slice keeps free for the top's buses, toward the east edge.
There, rows reach the M7 pins only through M5 pairs 5.4 um apart and the
0.018 um M2 rails, and the east 2 um carry no M5 at all, since the signal
pins leave on M3 and M4 there. The root clock buffers stood in that band in
the first routed slice too, where two BUFx24 side by side made the worst VDD
node (slice route 1).

.. image:: ../runs/slice_route_10_ir_before.png

Slice before the fixes, VDD left and VSS right, 1 um bins, full scale
5.65 mV (slice route 10).

The top's before-fixes run (``make top-ir-before``) has its first grid of
M8 and M9, 1.6 um pairs every 10 um, fed by the bump list of that grid (two
straps a pad, 132 points a rail). Its drop is worst at the spine's west edge
(x 201.3 um), west of the column of map and CQ SRAMs, at the event steering's
registers on VDD (``u_event_steering.slice_evt_data[136]``) and a wire buffer
on VSS (``wire1025``), the same nodes as after the fixes. The run loads each slice as one figure on its
single supply terminal, so the slices show no drop of their own here.

.. image:: ../runs/top_route_13_ir_before.png

Top before the fixes, VDD left and VSS right, 1 um bins, full scale 9.7 mV
(top route 13).

Fixes
-----

Each fix is a step of the grid scripts, and each before-fixes run rebuilds the
grid without it on the final database, so that cells, routes and currents are
those of the final layout and only the supply wires differ.

=====  ==================================================  ===========================
level  fix                                                 script
=====  ==================================================  ===========================
slice  M5 pairs every 1.8 um instead of 5.4 um             flow/acp_slice/pdn.tcl
slice  M6 pairs no more than 5.4 um apart in each gap      flow/acp_slice/pdn.tcl
       between reserved bands, the outer two against the
       bands
slice  M7 pins every 5.4 um instead of 10.8 um, so that    flow/acp_slice/pdn.tcl
       the top's M8 meets them twice as often
slice  clock tree of BUFx12 instead of BUFx24, half the    flow/acp_slice/backend.mk
       power a buffer, so that no two large buffers stand
       side by side
top    M8 and M9 straps 1.45 um wide every 2.5 um,         flow/acp/pdn.tcl
       alternating VDD and VSS, instead of 1.6 um pairs
       every 10 um; each bump feeds four VDD or three
       VSS straps
=====  ==================================================  ===========================

The M7 pitch and the clock buffers are part of both of the slice's runs here,
since the feed points and the placement must stay those of the final slice.
Their effect was measured when they were made, on the 150 um slice, whose
first routed run dropped 1.75% on VDD and 1.40% on VSS. Re-solved on that
database, M7 every 5.4 um alone read 1.70% and 1.34%, and the whole set
0.38% and 0.24% (slice route 2, grid trials). The trials' worst node was
then a pair of BUFx24 clock buffers at a band's edge, which the BUFx12 tree
removed.

After the fixes
---------------

.. image:: ../runs/slice_route_10_ir_after.png

Slice after the fixes, full scale 5.65 mV as before (slice route 10).

.. image:: ../runs/top_route_13_ir_after.png

Top after the fixes, full scale 9.7 mV as before (top route 13).

=====  ====  ===================================  ===================================  =====
level  rail  before                               after                                limit
=====  ====  ===================================  ===================================  =====
slice  VDD   0.804% (5.63 mV), east edge, middle  0.178% (1.24 mV), at the link SRAM   0.4%
             band
slice  VSS   0.740% (5.18 mV), east edge, middle  0.228% (1.60 mV), a clock buffer    0.4%
             band                                 beside the link SRAM
top    VDD   1.384% (9.69 mV), spine's west edge  0.998% (6.98 mV), same place         2.0%
top    VSS   1.368% (9.57 mV), spine's west edge  1.087% (7.61 mV), same place         2.0%
=====  ====  ===================================  ===================================  =====

Both levels pass sign-off's IR check after the fixes (slice route 10, top
route 13). The before-fixes runs are ``make slice-ir-before`` and ``make
top-ir-before`` on the same final databases; the slice's read 31.46 mW
there, 0.04 mW under its sign-off run, since its grid and so its extracted
coupling differ. After the fixes both of the slice's worst nodes lie at the
link SRAM (x 131 to 145 um), where its largest feed currents enter; the east
strip, where the pins stand and M5 ends 2 um short of the edge, reads
1.55 mV on VSS there, next to the worst.

Summed drop
-----------

Sign-off's top run loads each slice as one power figure on its single supply
terminal, and its solver splits that power equally over the terminal, so it
can't show the drop at the slice's densest feed points. This stays open as a
``tool:`` row in signoff/pending. ``make check-ir-sum`` stands in for it: the
top's own IR run with every feed point of every slice drawing the largest
current that any feed point takes in the slice's run, each on a one-pin load
of its own, added to the slice's drop and scaled by 1.25 (Waterbuck-ACP
specification, section IR budget). Because the grid is linear, equal currents
no smaller than the real ones bound the drop at every node.

====  ===========  ==============  ============  ===========  ==================
rail  slice        top bound       sum x 1.25    sign-off's   top with exported
                                                 top run      currents
====  ===========  ==============  ============  ===========  ==================
VDD   0.179%       4.043%          5.277%        0.998%       0.986%
VSS   0.229%       6.200%          8.036%        1.087%       1.111%
====  ===========  ==============  ============  ===========  ==================

The bound fails the 3% limit on both rails (top route 13, slice route 10).
It is loose by construction: the largest feed current, at the link SRAM, is
5.79 (VDD) and 8.03 (VSS) times the mean of the slice's 740 and 703
feed points, and the bound puts it on all of them. With the exported
currents applied as they are, the sum at 1.25 times would be 1.46% and
1.68%, but that figure is
no bound (it read 4.7% below the joined grids in a small case) and is not
judged. The summed drop is therefore not shown to meet the limit, and stays
open in signoff/pending.
