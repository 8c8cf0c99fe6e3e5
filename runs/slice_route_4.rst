Slice route 4: the fixed ECO, every net routed again
====================================================

The slice's run 3 database (``runs/slice_route_3.rst``) with the ECO of
commit ddff8f9 (extraction in a process of its own, resized cells padded),
``make slice-final NUM_CORES=8`` on the flow of commit b4a9fc8. Placement,
the tree, global route and the routing stage repeated run 3 to the figure.

The ECO stage
-------------

On the extracted nets it buffered three nets for slew, repair_design added 36
buffers and resized 12 cells, and repair_timing met setup on the link SRAM's
address (-2.2 to +16.2 ps); 39 cells added and 13 resized in all. With
``ECO_REROUTE=all`` it then took a full global route (new guides for every
net) and routed every signal net again. Markers after each pass::

    27118 9842 8119 3220 2347 2233 1944 1775 1590 1310 938 938 694 604 604 516 429 1943 948 ...

against 11 after the routing stage's 20 passes on the flow's own guides. The
stage ran to the end and the GDS was written.

Sign-off
--------

``signoff run signoff/acp_slice.toml -j 6 --record`` on that final database:
SIGNOFF FAIL. 22 groups passed, among them IR, power, clocks, equivalence,
gate-level simulation, bench, mutants, coverage, crossings and parasitics.
Open: routing (4 of 30 items passed), drc (3 of 7), lvs (6 of 7), slack (52
of 54), electrical (1 of 19); failed: record (0 of 1, no committed record to
compare with).

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
   * - setup_slack_ns
     - -0.193
   * - hold_slack_ns
     - 0.013
   * - power_mw
     - 28.17
   * - cell_area_um2
     - 4,589.6
   * - wire_length_um
     - 273,256

Not read
--------

The setup figure is 209 ps from the ECO's own +16.2 ps on the nets before the
reroute. The run's slack, DRC and LVS reports were lost with the machine
before they were read, so the paths behind -193 ps, and the markers, are not
known. Its record file was not committed.

What followed (commit ffbe558): the ECO's global route is incremental in both
modes, so that the nets of cells that stay keep the flow's guides, as they do
where only changed nets are routed again. Slice route 5 runs that stage.
