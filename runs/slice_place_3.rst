Slice placement 3: bands sized to their registers
=================================================

Run 3 keeps the open strip of run 2 and moves 8 um from the pipeline band
to the filing band, which gives 22 um beside the context banks, 36 um
between the event SRAM and the link SRAM and 30 um for the ports. The
netlist is that of runs 1 and 2. This floorplan is the one in the flow, and
``make ci-slice-place`` from an empty build folder gave the same figures.

.. image:: slice_place_3.png

The trial global route converged with no overflow, and setup after it met by
90 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              256578        122536           47.76%             0 /  0 /  0
    M4              274417         92794           33.81%             0 /  0 /  0
    M6              161288         58261           36.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 333024 um
    worst slack max 90.25

The context datapath (window, base, counters) now fills the band between
the banks, and the bucket table, free list and batch former stay east of
the event SRAM. The batch payload registers of the context pipeline still
settle in the filing band, near the batch former that fills them and the
FIFOs that take the records. Setup at placement fell from +191 ps to
+136 ps, because the wider filing band puts the event SRAM's address pins
farther from the bucket heads. After the trial route that path is no longer
the worst.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup WNS at placement
     - +176 ps
     - +191 ps
     - +136 ps
   * - setup WNS after trial global route
     - -77 ps
     - +0.6 ps
     - +90 ps
   * - congested global-route cells
     - 3,323
     - 21
     - 0
   * - placed wirelength (HPWL)
     - 217,208 um
     - 222,511 um
     - 217,440 um
   * - utilization
     - 60.2%
     - 60.2%
     - 60.2%

Worst setup paths after the trial route, by the modules that start and end
them (``build/acp_slice/reports/4_congestion_modules.rpt``):

.. list-table::
   :header-rows: 1

   * - start, end
     - endpoints
     - worst slack
     - worst endpoint
   * - u_batch_former, u_bucket_table
     - 128
     - +90 ps
     - ``nonempty[13]``
   * - u_batch_former, u_event_ram
     - 9
     - +96 ps
     - SRAM ``addr_in[6]``
   * - u_event_buffer, u_bucket_table
     - 1,202
     - +98 ps
     - ``head_qp_high[17]``
   * - u_batch_former, slice registers
     - 8
     - +100 ps
     - ``read_address_q[2]``
   * - u_context_pipeline, u_context_pipeline
     - 91
     - +233 ps
     - ``c4_window[36]``

Every worst path starts in the batch former's bucket select or in the event
buffer's head, and ends in the bucket table or on the read address of the
SRAMs. These paths carry the least margin when the clock tree and detailed
routing are added.

The checks of the placed slice were each seen to fail once on a bad input in
``tests/cases/slice_flow``, and pass on this database:

.. list-table::
   :header-rows: 1

   * - bad input
     - check that failed
     - line reported
   * - ``slice_sdc_unmatched.sdc`` after ``func.sdc``
     - SDC objects all found
     - ``[WARNING STA-0366] port 'evt_vaild' not found.``
   * - ``slice_sdc_unconstrained.sdc`` after ``func.sdc``
     - check_setup
     - ``There is 1 input port missing set_input_delay. crd_credit``
   * - ``slice_macro_overlap.tcl``
     - macros legal
     - ``u_link_ram.u_ram overlaps u_event_ram.u_ram``
   * - ``slice_supply_cut.tcl``
     - VSS grid, supply pins on a net
     - ``[ERROR PSM-0025] VSS does not contain any terminals``
   * - ``slice_floorplan_bad.tcl``
     - check_floorplan
     - ``context bank 1 orientation MY, wants R0``
   * - ``slice_config_bad.mk``
     - check_floorplan
     - ``setting MAX_ROUTING_LAYER M7, wants M6``

The SDC inputs go in with ``make ci-slice-place SLICE_CHECK_SDC="..."``, the
damaged databases with ``SLICE_PLACED=build/acp_slice/bad/NAME.odb``, and
the bad settings as the second argument of ``scripts/check_floorplan.py``.
``check_placement`` alone did not flag the overlapping SRAMs, so the macro
check of ``flow/common/check_place.tcl`` is what catches that case.

From an empty build folder ``make ci-slice-place`` took 6.0 minutes,
``make early-slice`` 0.8 minutes (SIGNOFF PARTIAL, five checks passed) and
``make check-floorplan`` 4 seconds, with 8 threads. Utilization stays open
at 60.2%. Hold at FF, the clock tree, routing and IR drop were not run.
