Top route 13: the top built again with the mended APB slave and the M7 seam bridges
==================================================================================

The top at 550 x 200.032 um built again from synthesis on a new machine, at
commit 7f3bd8b and after, with three changes against top route 12: the APB
slave that ends every write meeting a ``pclk`` reset with ``apb_slverr``,
M7 bridges across the seam between the lower and upper slices in the grid
stage, and 15 ps (was 10 ps) of extra hold margin on paths from input ports at
global route. Commands: ``make top-hold TOP=build/acp
SLICE_VIEW_DB=build/slice_early/5_route.odb TOP_THREADS=12`` up to the
threshold-voltage ECO; then, with the final slice's views, ``make top-vt``,
``make top-buffer TOP_THREADS=6`` and ``make top-final
TOP_FINAL_INPUT=5_buffer TOP_THREADS=6`` (commit 3b54daa; each with ``-o``
on the stage before it, so that the new views did not rebuild the top from
its floorplan). Result: SIGNOFF PASS.

The slice's ECO stages take hours, so the top was started on views of slice
route 10's routed database before those stages (``5_route.odb`` with the
first ECO round's extraction beside it), one corner a session. Their clock
arrivals lie within 0.6 ps of the final slice's views in top route 12::

    views: 535 port registers, clock arrival mean 227.5 ps, 220.6 to 231.9   (slow; 227.9 in top route 12)
    views: 535 port registers, clock arrival mean 178.8 ps, 172.6 to 183.2   (typical; 179.3)
    views: 535 port registers, clock arrival mean 150.8 ps, 145.1 to 155.3   (fast; 151.4)

The stages from ``5_vt`` on, and sign-off, read views of the final slice. A
clean ``make`` places and routes the top on the final slice's views instead,
so it does not repeat this run cell for cell.

Grid and seam
-------------

Each slice's M7 supply pins run to its north and south edges, and the upper
slices stand 32 nm above the lower ones, so in top route 12 facing pins of one
net ended 32 nm apart against the 40 nm M7 spacing (16 M7.S.2 markers). The
grid stage now joins each facing pair with an M7 strip of the pins' own net,
0.2 um into each pin::

    seam: 148 M7 bridges

The first version of the step found 592, four for each pair, because each pin
has two boxes; the step now makes each bridge once.

Bus spacing, tried and taken out
--------------------------------

The slew miss of top route 12 came from coupling between neighbouring bus
nets on the M6 bands across a slice. A non-default rule of 0.16 um spacing on
M6 for the 294 bus port nets was tried on a trial top (views of the slice's
global routes, ``build/acp_try``). The global router reported gcells on the
bands at a capacity of 4 against a usage of 303, gave up the rule on 212 of
the nets (``GRT-0273 Disabled NDR (to reduce congestion)``) and was still
removing overflow after its iterations, where the same database without the
rule stood at 65 overflow after 5 iterations. The rule was taken out before
this run (commit 7f3bd8b).

Clock tree and global route
---------------------------

::

    clock trunk: 2 delay buffers ahead of the registers, slices' registers -2.0 ps from the top's
    hold classes after the tree: 1032 endpoints under 10 ps
      input_port 36 (worst -69.7 ps), top_to_slice 0, slice_to_top 60 (-8.4 ps),
      scan_shift 304 (-47.0 ps), spine 632 (-58.0 ps)
    hold buffers    1,876 after the tree, 3,314 at global route (top route 12: 2,474 and 2,060)
    global route    no overflow, 568,685 um; setup +22.6 ps, hold +9.5 ps (flow)

Setup at global route is 36 ps below top route 12's (+58.1 ps). The worst
path is the output ``cpl_data[37]`` from the completion buffer's front
register, across ``u_slice2``, with 110 ps in one BUFx12f driving the wire.
The global route placed 1,254 more hold buffers than in top route 12, with
15 ps more margin on paths from input ports; which paths took them was not
read.

Routing and threshold-voltage ECO
---------------------------------

::

    detailed route  22177 4173 3307 259 71 3 3 0 markers, 1 h 25 min on 12 threads, 508,501 um,
                    473,464 vias (top route 12: 20539 3379 2741 80 19 17 17 0 in 58 min)
    after routing   setup -3.76 ps, hold -12.01 ps (flow, extracted)
    hold ECO        10 swaps (5 for slew, 5 for hold); 1,557 endpoints under its 3 ps margin
                    (15 ps from ports) and no swap left for most; setup -3.76 ps, hold -2.28 ps

The setup miss is the output ``cpl_data[35]`` (required 965.0 ps, arrival
968.8 ps at SS), on the same kind of path from the completion buffer as the
worst one at global route. The hold miss is
``u_producer_index.g_row[124].u_row.q[10]/SI``, the endpoint that missed in
top route 12 too, so the 5 ps more port margin at global route did not reach
it. The routed ECO (``5_eco``, 1 ps hold margin, setup repair on extracted
nets) was started after the swaps and stopped after a few minutes, to leave
the machine to the slice's last stage; it has still not run to its end on
any top.

Final stage and sign-off, first reading
---------------------------------------

The final stage first took the threshold-voltage ECO's database
(``TOP_FINAL_INPUT=5_hold``), after the slice's views had been written again
from its final database (227.9, 179.3 and 151.4 ps, 0.4 to 0.6 ps over the
views that the top was built on), and sign-off ran only the groups that top
route 12 failed (``--only drc,slack,electrical -j 6``)::

    FAIL  slack        63 of 69 items passed
            fail output_setup/func/SS: -0.00665 ns (at least 0), u_completion_merge.u_output.front_q$_SDFFE_PN0P_/QN to cpl_data[35]; 1 of 208 endpoints miss
            fail output_setup/bist/SS: the same
            fail hold/shift/FF: -0.000191 ns (at least 0), scan_in[18] to u_producer_index.g_row[124].u_row.q[10]$_DFF_P_/SI; 1 of 23910 endpoints miss

No pin was over the slew limit. The drc group was stopped before it finished.

Threshold-voltage ECO by sign-off's modes
-----------------------------------------

The flow's threshold-voltage stage had read that setup path at -3.76 ps and
had left the hold miss; it times with both corners loaded and the flow's
constraints. A new stage (``make top-vt``, ``flow/common/mode_vt_stage.tcl``) times one
mode at one corner in a process of its own, as sign-off does, on the
extracted nets of the routed database, and swaps cells for their
threshold-voltage twins, so that no cell moves and no wire changes::

    mode_vt func:slow:setup:5: before: setup -6.65 ps at cpl_data[35]
    mode_vt func:slow:setup:5: round 1: 7 endpoints under 5 ps, 1 swaps
    mode_vt func:slow:setup:5: after: setup 6.63 ps at cpl_data[35], 1 swaps
    swap: u_completion_merge.u_output.front_q  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL

It read sign-off's -6.65 ps to the hundredth. Its first run read the shift
mode's worst hold at FF as +4.20 ps elsewhere, not sign-off's -0.19 ps: the
kit's clock gates carry their clock arc only ``when (ENA) + (!ENA * SE)``, so
sta passes no edge through a gate held open by ``test_mode`` and the
producer-index rows behind such gates went untimed. Sign-off's own copies of
the sequential libraries lack that condition. The stage now writes such
copies, and then read -0.19 ps at ``scan_in[18]`` too. Its one remedy there,
the capturing flop to RVT, read +1.39 ps at FF but -1.09 ps at SS, where the
LVT flop reads +0.28 ps; every cell ahead of the flop (``input179``,
``wire2866``, ``wire2865``) is RVT already. So the stage runs setup jobs
only, and the hold miss stays.

The same gap was in the project's flat-timing check, which read the shift
mode at fast on the ``5_vt`` database as +4.2 ps; with the copies it reads
+3.0 ps there (commit c9182f8).
Flat timing does not show the -0.19 ps either: its port delays follow the
mean arrival of all registers, the slices' included, where sign-off's follow
the top's view.

The final stage and a whole sign-off on this database (``TOP_FINAL_INPUT=5_vt``,
``signoff run signoff/acp.toml -j 8 --record``, saved as ``build/acp_A``) read::

    FAIL  slack        65 of 68 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row: remove the row
            fail pending/output_setup/bist/SS: the same
            fail hold/shift/FF: -0.000191 ns (at least 0), scan_in[18] to u_producer_index.g_row[124].u_row.q[10]$_DFF_P_/SI; 1 of 23910 endpoints miss
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M7.S.2: nothing fails under the pending row acp:drc:rule/M7.S.2: remove the row
            note: the deck ran on 231 of the die's 1155 windows; --seed draws others
    SIGNOFF FAIL acp (not signed off): 27 passed; failed: drc, slack

Setup held at +6.64 ps (func and bist, SS), and the drc group found no M7.S.2
marker in its 231 sampled windows, where top route 12 had 16 at the seam, so
the bridges clear the rule there. Every other group passed, LVS, power and IR
among them. The stale pending rows (both output setup rows and M7.S.2) were
removed.

Hold buffer
-----------

The stage ``make top-buffer`` (``flow/common/hold_buffer.tcl``) puts a
BUFx2 RVT ahead of the named pin on the routed ``5_vt`` database, legalises
it with every other cell locked, and routes again only the changed nets and
those of the cells that abut it in its row::

    hold_buffer: hold_buffer_1 (BUFx2_ASAP7_75t_R) ahead of u_producer_index.g_row[124].u_row.q[10]$_DFF_P_/SI on net2861
    hold_buffer: hold_buffer_1 at 296.946 111.78
    hold_buffer: 11 signal nets routed again
    hold_buffer: round 1: no access point on u_event_steering.g_slice\[0\].u_fifo.g_entry\[2\].u_entry.q\[38\]$_DFF_P_/D; 19 nets routed again
    hold_buffer: round 2: no access point on u_event_steering.g_slice\[1\].u_fifo.g_entry\[2\].u_entry.q\[109\]$_DFF_P_/SE; 30 nets routed again
    detailed route (round 3)  645 399 390 17 2 2 0 markers, 508,527 um

The router found no access point on two kept flops' pins (DRT-1231) that lie
away from the buffer, as the routed ECO had on earlier tops; each round
routed the nets of that flop's row neighbours again. The stage took 1 h 52 min
on 6 threads, the last part at low priority beside sign-off.

Final stage and whole sign-off
------------------------------

The final stage took this database (``make top-final TOP_FINAL_INPUT=5_buffer
TOP_THREADS=6``; ``5_buffer`` is now the default), and sign-off ran whole,
with the slice's report of slice route 10 (``signoff run signoff/acp.toml -j 8
--record --out build/signoff/acp_B``, moved to ``build/signoff/acp`` after)::

    PASS  slack        66 of 66 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed   152.3 mW on the run test=virus, mode func, corner TT
            note: activity is counted from 7263 to 8263 ns of the run's 9014.5
            note: each acp_slice counts with the 31.5 mW of its own run
    PASS  ir           2 of 2 items passed
            drop/VDD 0.998% (at most 2), 6.98 mV at u_event_steering.slice_evt_data[136]$_DFF_P_ (201.339, 64.53)
            drop/VSS 1.087% (at most 2), 7.61 mV at wire1025 (201.258, 129.06)
    PASS  lvs          7 of 7 items passed   0 shorts, 0 of 41664 nets open
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed   258 rules on 231 of the die's 1155 windows
    PASS  mutants      2 of 2 items passed   28 of 30 (93.3%), control 20 of 20
    PASS  coverage     3 of 3 items passed   lines 99.5%, branches 98.6%
    PASS  gatesim 24 of 24, bench 16 of 16, and every other group
    SIGNOFF PASS acp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of each mode and corner (ps; sign-off's timing views of the slice):

======  =====================  =====================  =====================
mode    SS setup / hold        TT setup / hold        FF setup / hold
======  =====================  =====================  =====================
func    +9.45 / +27.3          +87.9 / +15.8          +127.8 / +1.28
bist    +9.45 / +27.3          +87.9 / +15.8          +127.8 / +1.28
shift   +5045 / +27.3          +5298 / +15.8          +5436 / +1.28
======  =====================  =====================  =====================

The worst setup path is still the output ``cpl_data[35]`` from the
completion buffer's front register, now SLVT. The shift endpoint behind the
new buffer reads +35.1, +27.2 and +21.4 ps at SS, TT and FF (it read +0.28,
+1.45 and -0.19 ps). The worst hold, +1.28 ps at FF, is
``u_event_steering.slice_evt_data[243]/D``, which read +3.05 ps on the
``5_vt`` database; whether its nets were among those that the hold buffer
stage routed again was not read. The drc group found no M7.S.2 marker in its windows, where top route 12
had 16 at the seam, so the bridges clear the rule there. No pending row names
the top any longer; the rows for the summed IR drop stay (below).

.. image:: top_route_13_final.png

The final top (``make top-final-image``): the four slices, the spine's
three SRAMs (dark) at its west side, its registers by module, gates grey and
fill palest grey.

Power and IR on the virus window
--------------------------------

Top route 12's figures were means over the whole virus run. On the window
(7,263 to 8,263 ns), with each slice at slice route 10's 31.5 mW, the top
draws 152.3 mW against 131.4 mW. Before the grid fixes (``make
top-ir-before TOP_THREADS=4 NUM_CORES=4``, the first M8 and M9 grid on the
final database) and after (sign-off above):

====  ===========================  ===========================  =====
rail  before                       after                        limit
====  ===========================  ===========================  =====
VDD   1.384% (9.69 mV)             0.998% (6.98 mV)             2.0%
VSS   1.368% (9.57 mV)             1.087% (7.61 mV)             2.0%
====  ===========================  ===========================  =====

Both worst nodes stand at the spine's west edge (x 201.3 um), as in top
route 12. The ``5_vt`` database read the same four figures.

.. image:: top_route_13_ir_before.png

.. image:: top_route_13_ir_after.png

Before the fixes above, after them below; VDD left and VSS right, 1 um
bins, full scale 9.7 mV (``flow/common/ir_map.py``).

Own checks and gate-level runs
------------------------------

``make own-checks CHECK_THREADS=4 TOP_SIGNOFF=build/signoff/acp_B`` on this
run and slice route 10's sign-off::

    PASS  check-slvt  acp_slice 11.5%, acp 7.5%, chip 10.6% of cells (at most 25%)
    OPEN  check-utilization  46.4% of the slice's core, target 53% +/- 1; pending as acp_slice_utilization
    PASS  check-channels  5 plain channels, widest 2.160 um
    PASS  check-flat-timing  every mode and corner; worst setup +26.0 ps (func and bist, slow),
          worst hold +1.3 ps (every mode, fast), all drivers with a load annotated
    FAIL  check-ir-sum  VDD 5.277%, VSS 8.036% at 1.25 times virus power, over 3.0% on VDD and VSS
          (acp bound 4.043% and 6.200%, slice 0.179% and 0.229%)
    PASS  check-spef  acp_slice 32,811 nets, acp 41,647 nets; SS/TT/FF byte-identical
    PASS  check-bumps

Flat timing puts the slices' registers 22 to 41 ps after the top's own at the
slow corner (means of 452.2 to 471.4 ps a slice against 430.1 ps), where top
route 12 read 3 to 11 ps.

The first ``check-ir-bound``, on the ``5_vt`` database, stopped on the
seam's M7 bridges (PSM-0069), which join nothing once the slices are taken
out of the bound's grid; the check now removes them first (commit c9182f8).
The summed bound still fails, as in top route 12, and stays open in
signoff/pending with the ``tool:`` row for sign-off's single load a slice,
tried again in this run with signoff 1.6d ("each acp_slice counts with the
31.5 mW of its own run").

``make gate-sims GLS_THREADS=4`` on this run's and slice route 10's final
netlists::

    PASS scan-sim: 20 chains, 3931 shift cycles
    PASS xprop-sim: 0 unknown of 21227 control samples over 6531 clk cycles after reset (RTL and netlists)
    PASS bist-sim: 19 SRAMs, fail bits 00000, 2904 clk cycles from command to result
    PASS bist-fault-sim: u_slice2.u_link_ram bit 7 stuck at 1 found, fail bits 00200

``make handoff HANDOFF_RUN="top route 13 and slice route 10"`` gathered 40
files and read each delivered SDC on its own. Its first run failed on every
SDC: the step that reads them runs from a scratch folder and was given paths
relative to the project; they are now made absolute first (commit 98df413).
With a BIST file that sources ``func.sdc`` from its own folder the step still
fails (``couldn't read file "func.sdc"``).
