Top route 12: the 550 um die on the signed-off slice
====================================================

The top at 550 x 200.032 um, built on the views of the slice of slice route 9
(``build/acp11``, synthesis kept from top route 10), through routing and the
threshold-voltage hold ECO, then judged by ``signoff run signoff/acp.toml
-D layout=build/acp11 -D slice=build/s200 -D slice_signoff=build/signoff/s200
-j 8 --record``. Commands: ``make top-final TOP=build/acp11 SLICE=build/s200
TOP_THREADS=12``, and the final stage again with ``TOP_FINAL_INPUT=5_hold``
once the slice's last ECO stage had changed its GDS (commits b70a5b2 and
470ca7c).

Verdict::

    SIGNOFF FAIL acp (not signed off): 26 passed; failed: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passed on the slice's SIGNOFF PASS of slice route 9. The
three misses stand in signoff/pending.

.. image:: top_route_12_final.png

The final database: the four slice abstracts, and the spine with the map and
CQ SRAMs in a column at its west edge.

Views and clock tree
--------------------

The slice's views were written from its final database, one corner a
session, and were the same byte for byte before and after its last ECO stage
(the top's views compared with a fresh set, ``build/viewcheck``)::

    views: 535 port registers, clock arrival mean 227.9 ps, 221.0 to 232.5   (slow)
    views: 535 port registers, clock arrival mean 179.3 ps, 173.1 to 183.7   (typical)
    views: 535 port registers, clock arrival mean 151.4 ps, 145.6 to 155.9   (fast)
    clock trunk: 1 delay buffers ahead of the registers, slices' registers -14.2 ps from the top's

Hold endpoints under 10 ps after the tree, by class::

    input_port        32 endpoints, worst -74.5 ps
    top_to_slice       0 endpoints
    slice_to_top      12 endpoints, worst 3.3 ps
    scan_shift       231 endpoints, worst -26.5 ps
    spine            943 endpoints, worst -41.5 ps

As in top route 11, the spine's own registers make the largest class, and no
endpoint from the top into a slice is under the margin. Hold buffers: 2,474
after the tree and 2,060 at global route (top route 10: 2,647 and 2,118).

Routing and ECO
---------------

::

    global route    no overflow, setup +58.1 ps, hold +9.2 ps (flow)
    detailed route  20539 3379 2741 80 19 17 17 0 markers, 58 min on 12 threads, 502,618 um
    after routing   setup +29.4 ps, hold -13.6 ps (flow, extracted)
    hold ECO        45 threshold-voltage swaps; hold -1.30 ps at one endpoint, -0.23 ps at
                    another, the next at +3.04 ps

The routed ECO (``5_eco``) was then set to follow the swaps with a hold
margin of 1 ps and route only changed nets. It added 97 cells and resized 19
(its slew and hold repairs), routed 784 nets again, met a pin without access
(DRT-1231) on ``u_completion_merge.u_output...q[56]/SE`` and routed its row
again, and stood at 7,734 and then 3,608 markers after its router's first two
passes of that round, at about 12 minutes a pass, when it was killed for
memory while sign-off, CI and the slice's ECO ran beside it. The final stage
was therefore taken from the swap ECO's database (``TOP_FINAL_INPUT=5_hold``).
The flow's default is now ``5_eco``; it has not yet finished.

Sign-off
--------

::

    FAIL  slack        62 of 66 items passed
          fail hold/func/FF: -0.000228 ns, ...g_slice[0].u_fifo.g_entry[1].u_entry.q[84]/QN to ...g_entry[0].u_entry.q[12]/SI
          fail hold/shift/SS: -0.00125 ns, scan_in[18] to u_producer_index.g_row[124].u_row.q[10]/SI
          fail hold/shift/FF: -0.000555 ns, the same; 2 of 23910 endpoints miss
          fail hold/bist/FF: -0.000228 ns, as func
    FAIL  electrical   10 of 19 items passed
          fail slew/func/SS: 1 pins over; worst wire3261/A 0.4011 ns (at most 0.32), and at TT 0.3525, FF 0.3279
    FAIL  drc          3 of 4 items passed
          fail rule/M7.S.2: 16 of 'Min. vertical spacing between M7 : 40nm' at (187.18, 100.00) in acp, (187.18, 100.03) in acp,
          (186.14, 100.00) in acp and 13 more; stock blocks have none
          note: the deck ran on 231 of the die's 1155 windows

.. list-table::
   :header-rows: 1

   * - figure
     - top route 10 (450 um die)
     - this run (550 um die)
   * - setup, worst mode and corner
     - +33.4 ps
     - +29.6 ps
   * - hold, worst mode and corner
     - +3.0 ps
     - -1.25 ps (3 endpoints under 0)
   * - clock latency, skew, port skew at SS
     - 414, 94, 30 ps
     - 417, 85, 46 ps
   * - power over the virus window (TT)
     - 131.3 mW
     - 131.4 mW (slices and SRAMs 124.0 mW)
   * - static IR, worst rail (limit 2.0%)
     - 1.36%
     - 0.874%
   * - wire length, vias
     - 485,406 um, 456,801
     - 502,619 um, 460,410
   * - router markers, DRC rules, LVS
     - 0, 0, clean
     - 0, M7.S.2 (16 in the sampled windows), clean
   * - pins over the slew limit
     - 0
     - 1 (401 ps at SS)
   * - mutants, all and control
     - 28 of 30 with ``bist_fault``
     - 93.3%, 100%

The slew miss is the load of the input ``evt_data[32]``, a BUFx16f at
x 204 um that the port reaches across ``u_slice0`` on the M6 band. Its SPEF
gives the net 51.8 fF, against 18.6 to 35.4 fF for ``evt_data[28]`` to
``[34]`` with about the same 2.5 kOhm. It runs between ``evt_data[30]`` and
``[33]`` on neighbouring M6 tracks across the band, with 23.2 and 22.9 fF of
coupling to them and 5.5 fF to ground, and timing counts the coupling as
grounded; ``evt_data[31]`` has no neighbour and 18.8 fF. Wider spacing for
the bus nets across the slices (a non-default rule) would take the coupling
off. The DRC miss lies at the seam between the lower and upper slices,
where each slice's M7 supply pins run to its edge and the two slices stand
32 nm apart; a bridge of the pin's own net across the seam would close it.
The hold misses are those that the threshold-voltage ECO left.

Static IR before and after the grid fixes
-----------------------------------------

``make top-ir-before`` rebuilt the top's first grid of M8 and M9 (1.6 um
pairs every 10 um) on a copy of the final database, with the bump list of that
grid (``scripts/bumps.py ... first``: 11 x 4 pads, 132 points a rail, two
straps a pad), and ran sign-off's power and IR groups on it (131.4 mW). Maps
at one full scale of 8.10 mV, VDD left and VSS right:

.. image:: top_route_12_ir_before.png

.. image:: top_route_12_ir_after.png

::

    before  VDD 8.10 mV (1.16%) at clkbuf_4_8_0_clk_regs     VSS 7.63 mV (1.09%)
    after   VDD 6.12 mV (0.87%) at clkbuf_4_8_0_clk_regs     VSS 6.09 mV (0.87%)

Both runs feed each slice as one load on its single supply terminal (the
``tool:`` row). The drop is worst at the spine's west edge, beside the column
of map and CQ SRAMs, where the spine's clock buffers stand; the slices show
only their terminal. The straps every 2.5 um take a quarter off the worst
drop of each rail.

Summed drop
-----------

``make check-ir-sum`` (build/checks/r12)::

    feed  VDD  740 points a slice carry 40.241 mA; largest 0.3450 mA, mean 0.0544 mA, largest/mean 6.34
    feed  VSS  703 points a slice carry 40.241 mA; largest 0.5045 mA, mean 0.0572 mA, largest/mean 8.81
    top   VDD  4 slices x 740 feed points: worst drop 27.80 mV with each at the largest current, 6.07 mV with each at its own
    top   VSS  4 slices x 703 feed points: worst drop 42.60 mV with each at the largest current, 7.45 mV with each at its own
    rail  VDD  acp_slice 0.174% (1.22 mV at 28.2 mW) + acp bound 3.971% (27.80 mV) = 4.146%, x 1.25 = 5.182%
    rail  VSS  acp_slice 0.210% (1.47 mV at 28.2 mW) + acp bound 6.086% (42.60 mV) = 6.296%, x 1.25 = 7.870%
    FAIL  check-ir-sum  VDD 5.182%, VSS 7.870% at 1.25 times virus power, over 3.0% on VDD and VSS

On the 450 um die with the first grid the bound read 8.66% and 13.67%. With
the exported currents applied as they are, the top reads 0.867% and 1.064%,
which with the slice's drop gives 1.30% and 1.59% at 1.25 times; that figure
is no bound and is not judged. The largest feed currents stand at x 143 to
144 um of the slice, at the link SRAM, where the largest-to-mean ratio is
6.3 on VDD and 8.8 on VSS.

Own checks
----------

On the final netlists and sign-off's SPEF of both levels (build/checks/r12,
build/gls12)::

    PASS  check-slvt      acp_slice 11.5% (9.4% by area), acp 8.0% (4.7% by area), chip 10.7% (8.0% by area)
    PASS  check-channels  5 plain channels, widest 2.160 um, at most 12 um
    PASS  check-spef acp_slice  SS/TT/FF 32811 D_NET, 0 zero-cap, 46.842 pF; 32811 nets to annotate, 0 missing, 0 extra
    PASS  check-spef acp        SS/TT/FF 40756 D_NET, 0 zero-cap, 86.494 pF; 40756 nets to annotate, 0 missing, 0 extra
    OPEN  check-utilization  46.4% of the core, target 53% +/- 1 (acp_slice_utilization)
    FAIL  check-ir-sum  VDD 5.182%, VSS 7.870% at 1.25 times virus power
    PASS scan-sim: 20 chains, 3931 shift cycles
    PASS xprop-sim: 0 unknown of 21227 control samples over 6531 clk cycles after reset
    PASS bist-sim: 19 SRAMs, fail bits 00000, 2904 clk cycles from command to result
    PASS bist-fault-sim: u_slice2.u_link_ram bit 7 stuck at 1 found, fail bits 00200, 2904 clk cycles, 1 errors

Flat timing, every mode and corner (setup and hold in ps, no unannotated
driver with a load)::

    mode   corner     setup ps    hold ps  unannotated
    func   slow           33.6       22.4            0
    func   typical       130.8       12.8            0
    func   fast          178.2       -0.2            0
    shift  slow         4983.7       22.4            0
    shift  typical      5264.0       12.8            0
    shift  fast         5418.6        3.9            0
    bist   slow           33.6       22.4            0
    bist   typical       130.8       12.8            0
    bist   fast          178.2       -0.2            0

The flat run's one miss is the FIFO's scan input at the fast corner, the
same endpoint that sign-off reads at -0.23 ps. In flat timing the slices'
registers now sit 3 to 11 ps after the top's at SS (mean 449.9 ps over the
top's 11,028 registers, 451.3 to 460.9 ps over each slice's 5,035); in top
route 10 they sat 30 to 41 ps after. Sign-off's SPEF of each level is the
same file at SS, TT and FF, since the kit has one set of extraction rules.
