Slice placement 2: open strip above the SRAM pair
=================================================

Run 2 repeats run 1 on the same netlist with one change: a soft placement
blockage over the strip above context bank 1 and the event SRAM, from 2 um
west of the bank to 2 um east of the event SRAM and up to the die edge.

.. image:: slice_place_2.png

The trial global route still reported congestion, but in 21 cells instead of
3,323, each over capacity by one track, all in the open strip (x 49 to 83 um,
y 84 to 98 um). Setup after the trial route met by 0.6 ps::

    [WARNING GRT-0115] Global routing finished with congestion.
            comment: capacity:22 usage:23 overflow:1
            bbox = (49.0200, 90.0600) - (49.5900, 90.6300) on Layer -
    worst slack max 0.63

The picture shows the cause of what is left. The free list moved east
beside the ports, but part of the bucket table now sits in the top of the
pipeline band, west of the SRAM pair, so its nets to the filing logic still
cross. The filing band holds about 2,000 registers, the context datapath in
the pipeline band about 700, yet both bands were 30 um wide.

Run 3 narrows the pipeline band to 22 um and widens the filing band to
36 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS at placement
     - +176 ps
     - +191 ps
   * - setup WNS after trial global route
     - -77 ps
     - +0.6 ps
   * - congested global-route cells
     - 3,323
     - 21
   * - placed wirelength (HPWL)
     - 217,208 um
     - 222,511 um
