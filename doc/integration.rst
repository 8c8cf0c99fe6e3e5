Waterbuck-ACP integration notes
===============================

Waterbuck-ACP is delivered as one hardened block, ``acp``, of 550 x 200.032 um.
It contains four placed copies of the hardened slice ``acp_slice``, each
200 x 100 um, and the spine logic, 150 um wide, between them. The chip sees
only the top's ports, which are given in Waterbuck-ACP interface. The
floorplan, clocking and power plan behind these notes are in Waterbuck-ACP
specification.

Views
-----

The Makefile builds every view from a clean checkout. The slice views are
used to build the top and are handed over with it so that the top can be
timed flat.

=================  =================================  =========================
view               ``acp``                            ``acp_slice``
=================  =================================  =========================
layout             GDS                                GDS
abstract           not built                          LEF
timing model       not built                          Liberty, slow, typical
                                                      and fast
netlist            Verilog                            Verilog
parasitics         SPEF for each corner               SPEF for each corner
constraints        SDC for ``func``, ``shift`` and    SDC for ``func``,
                   ``bist``                           ``shift`` and ``bist``
IR reports         before and after the fixes         before and after the
                                                      fixes
=================  =================================  =========================

Each timing model is written in a session with only its own corner loaded,
from an SDC without a driving cell. With several corners loaded the fast view
would get the slow clock-to-output, and a driving cell on the clock port would
be counted into every arc. Both would hide hold misses at the level above.

The SRAM timing in every view comes from the kit's typical-only SRAM models,
derated by 10%. SRAM timing and power figures are therefore estimates.

The slice of 200 x 100 um is signed off (slice route 10), and so is the
block of 550 x 200.032 um built on it (top route 13). The figures below are
those of top route 13.

Clocks and resets
-----------------

=============  ================================================================
port           what the chip provides
=============  ================================================================
``clk``        1.25 ns (800 MHz) in functional use and BIST, 10 ns in scan
               shift
``pclk``       10 ns, with no phase or frequency relation to ``clk``, may stop
               while STATUS.busy is 0
``rst_n``      active low, asserted asynchronously, any pulse length
``presetn``    active low, asserted asynchronously, any pulse length
=============  ================================================================

The two resets may be asserted in any order and alone. Both are released
through synchronizers inside the block, and the ``clk`` reset is stretched to
64 cycles inside, so the chip needs no reset sequencer for this block. The
behaviour after each reset, including the cycles for which ``evt_ready`` stays
0, is given in Waterbuck-ACP interface, section Resets.

``evt_ready``, ``cpl_valid`` and ``crd_valid`` are each the AND of a port
register and the output of the ``rst_n`` synchronizer, and ``apb_ready`` is
the output of the ``presetn`` synchronizer. They fall as soon as their reset
is asserted, between clock edges. Logic on the chip that samples them must be
in reset at the same time, or must treat a fall at an arbitrary time as
asynchronous.

After BIST every SRAM reads 0, so the contexts, the map and the CQ contexts
must be loaded again over APB before traffic resumes.

Port timing
-----------

The chip's share of each port path is the outside share in Waterbuck-ACP
specification, section Timing budgets, counted from the mean clock arrival at
the block's port registers. The block is timed with a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output, and with a minimum delay of 0 on
both. Every functional port is registered inside the block, and ``evt_ready``
does not depend on ``evt_valid`` or ``evt_data`` in the same cycle.

The block's ``clk`` insertion delay is the mean clock arrival at its own
registers, given below for each corner. The chip's tree must deliver ``clk``
to the block's clock pin early by that amount, so that the block's port
registers see the chip's mean arrival. In top route 13 the mean arrival of ``clk`` at the block's 11,028 own registers was 430.1 ps
at the slow corner, 330.6 ps at the typical and 236.0 ps at the fast (flat
timing, late arrivals at slow and typical, early at fast). The slices'
registers came 22 to 41 ps after them at the slow corner (means of 452.2 to
471.4 ps a slice).

The test ports are timed only in ``shift``, with 4 ns outside on the shift
clock. In functional use ``scan_en`` and ``test_mode`` must be tied to 0.

Placement and pins
------------------

The block's outline is a whole number of 50 um bump pitches, 11 by 4, and it
must be placed so that its lower left corner lies on a pitch line of the
chip's bump grid. The block's 44 bumps then sit at x = 25 + 50i and
y = 25 + 50j in its own frame, with VDD where i + j is even.

Events enter on the west edge and completions and credits leave on the east
edge, all on M6. APB, clocks and resets are on the north edge of the spine,
and the test ports on its south edge. The block routes signals up to M7 and
uses M8 and M9 for its power grid, so the chip routes no signal over it.

Inside the block the slices are placed as follows. The mirrored copies are
placed on track, so that every copy sees the same routing grid.

============  ==============  ===========
instance      origin (um)     orientation
============  ==============  ===========
``u_slice0``  (0, 100.032)    R0
``u_slice1``  (0, 0)          R0
``u_slice2``  (350, 100.032)  MY
``u_slice3``  (350, 0)        MY
============  ==============  ===========

The spine runs from x = 200 to 350 um. The upper slices stand 0.032 um above
the pitch line, so that their M4 pins fall on the top's tracks.

Supply
------

The block has one supply, VDD, and one ground, VSS, both fed by the bumps
over it, with VDD and VSS bumps alternating in a checkerboard at a 50 um
pitch. Each bump pad is 16 um square and lands on the block's M9 straps. The
slices' supply pins are their M7 straps, which the top's M8 straps join.

Static IR drop is limited to 3% per rail at 1.25 times the power-virus power,
which is 2.4% at the virus power. The top's share is 2.0% from the bumps to
the slices' M7 pins and the spine's cells, and each slice's share is 0.4%
from its M7 pins to its cells, both at the typical corner. The chip must feed
the block's bumps directly, because none of the 3% is left for drop ahead of
the bumps.

The two shares add correctly only if both runs see the same current at the
same places. The slice's virus run is fed only at the points where the top's
M8 straps cross its M7 straps, and it exports the current drawn at each of
those points. The top's sign-off IR run spreads each slice's power over the
slice's one supply terminal instead, which would understate the drop near the
context banks, where the current is densest. The summed drop is therefore
bounded by the feed-point bound of ``make check-ir-sum``, as given in
Waterbuck-ACP specification, section IR budget.

In top route 13 the drop at virus power, over the virus window, was 0.998%
on VDD and 1.087% on VSS in the top's sign-off run, and 0.178% and 0.228% in
the slice's (slice route 10). The feed-point bound of the sum at 1.25 times
reads 5.28% and 8.04% and does not show the 3% limit met. The runs, the grid fixes and the maps are in Waterbuck-ACP
static IR record.

Each SRAM instance is to carry a fixed power in both runs, 2.5 mW for each
256x128, 1.5 mW for each 256x64 and 1.0 mW for each 256x32 (estimates), and
nothing more. The sign-off power of slice route 10 and top route 13 adds these
figures to the power of the kit's SRAM views (about 2.3 mW an instance), so
its power and IR figures are high by that amount (Waterbuck-ACP design review,
case 9).

Test
----

The block has 20 scan chains, 16 in the slices and 4 in the top, one of which
is on ``pclk``. Chain assignment is given in Waterbuck-ACP interface, section
Test. Each chain holds a single clock domain, so the chains need no lockup
latch, and the scan ports are unregistered inside the block. Memory BIST is
run from APB with the BIST_RUN command.
