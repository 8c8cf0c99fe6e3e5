Slice placement 1: congestion over the SRAM pair
================================================

The slice RTL of commit 97d8817 was synthesized (29,733 cells, 3,852 um2 of
standard cells, 5,307 flops, 18.1% SLVT) and placed on the plan's floorplan,
with a 30 um band for the context pipeline, 30 um for the filing and batch
logic and 26 um for the ports. The run was ``make slice-place
slice-congestion slice-image``. Setup is timed at SS with scan flops, 5% OCV
(10% on the SRAMs), 35 ps of uncertainty and ideal clocks. Wire-based timing
comes from a trial global route with the clock net left out.

.. image:: slice_place_1.png

At placement every endpoint met setup, the worst by 176 ps. The trial global
route did not converge, and with its parasitics the slice missed by 77 ps::

    [WARNING GRT-0115] Global routing finished with congestion.
    violation type: Horizontal congestion
            comment: capacity:6 usage:7 overflow:1
            bbox = (60.9900, 55.8600) - (61.5600, 56.4300) on Layer -
    worst slack max -77.22
    tns max -3844.95

All 3,323 congested cells were horizontal and lay over context bank 1 and the
event SRAM, or in the strip above them. The SRAMs block M1 to M4, so a route
over them has only M6, and the reserved bands take a third of that. In the
picture the strip above the SRAMs, which the plan keeps as the open band for
east-west routes, is full of bucket-table and free-list registers. The
filing band was too narrow for the bucket table, so its overflow went to the
strip and to the top of the pipeline band, and 670 nets crossed the SRAM
pair.

The fix in run 2 keeps the strip above context bank 1 and the event SRAM
free of logic with a soft placement blockage, so that repair buffers may
still use it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - setup WNS at placement
     - +176 ps
   * - setup WNS, TNS after trial global route
     - -77 ps, -3,845 ps
   * - congested global-route cells
     - 3,323
   * - cell area (scan flops, buffers, taps)
     - 4,292 um2
   * - utilization
     - 60.2%

Utilization is 60.2% against the target of 53%, and no floorplan setting
changes that, so it stands in the pending list. Hold was read at SS with
ideal clocks only. The FF corner, the clock tree and detailed routing were
not run.
