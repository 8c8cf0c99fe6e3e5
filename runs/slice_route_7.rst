Slice route 7: a third ECO round; the slice signs off
===================================================

Slice run 6 (``runs/slice_route_6.rst``) ended with two ECO rounds and one
open sign-off item: 5 pins over the slew limit at SS behind the HB1xp67 wire
buffer ``wire8532``, on nets that the second round had routed again. This run
adds a third round on the second round's database (``5_eco3.odb``, commit
d44ced9; rounds 2 and 3 share one recipe in the Makefile).

Command: ``make slice-final NUM_CORES=8`` on run 6's build folder; the stages
up to routing were up to date and were not run again. The three ECO rounds
ran again, since ``flow/common/eco.tcl`` had changed; the first two repeated
run 6's rounds figure for figure (the same pin-access round on
``u_free_list.available[105]``, the same passes: 4616 689 480 46 36 35 35 4
4 1 ... 1 and 1416 194 98 30 30 2 2 1 ... 0). ``eco.tcl`` changed once more
after this build started (``ECO_END_ITERATION``, a setting that the slice
does not use; commit d44ced9), so a later ``make slice-final`` runs the three
rounds again on the same path through the script.

The third ECO round
-------------------

On the second round's extraction: setup +9.20 ps, hold +10.00 ps under the
shift constraints, and the five pins over the slew limit of run 6::

    _30076_/B2     320.00  576.11 -256.11 (VIOLATED)
    _30036_/B2     320.00  576.05 -256.05 (VIOLATED)
    wire8532/Y     320.00  558.25 -238.25 (VIOLATED)
    wire8529/A     320.00  336.42  -16.42 (VIOLATED)
    wire8507/Y     320.00  329.33   -9.33 (VIOLATED)

The round swapped ``wire8532`` and ``wire8507`` (HB1xp67) for BUFx4 and
repair_design added 4 buffers: 4 cells added, 2 resized; 6 cells moved or
changed, 16 with their row neighbours, so 29 signal nets routed again.
Markers after each pass (8 threads)::

    536 116 55 19 18 18 0

On its own extraction afterwards, no pin over the slew limit.

Sign-off
--------

``signoff run signoff/acp_slice.toml -D layout=build/slice_i -j 8 --out
build/signoff/slice_i --record``, where ``build/slice_i`` holds copies of
the final database, GDS, netlist and SPEF (``build/acp_slice/6_final.*``,
17:00). A first run with ``-j 4`` failed only on the pending row of
electrical, which had nothing left under it; the row is removed (commit
d44ced9), and the run above followed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup, worst of every mode and corner
     - +9.2 ps (func SS)
     - +8.6 ps (func SS, an event-buffer read pointer to the link SRAM's
       address)
   * - hold, worst of every mode and corner
     - +15.8 ps
     - +15.3 ps (FF, in the context pipeline)
   * - pins over the slew limit
     - 5 at SS (worst 576 ps), 3 at TT
     - none
   * - router markers / DRC deck / LVS shorts
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - static IR at virus power, worst rail
     - 0.31% (2.19 mV) at 28.17 mW
     - 0.313% VDD (2.19 mV), 0.29% VSS, at 28.17 mW
   * - clock latency / skew / port skew at SS
     - 269 / 76 ps
     - 270 / 76 / 12 ps
   * - cell area, utilization
     - 4,590.9 um2, 62.66%
     - 4,591.7 um2, 62.66%
   * - wire length
     - 271,411 um
     - 271,366 um

Verdict::

    SIGNOFF PASS acp_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The utilization (62.7% against the specification's 53%) stands apart in
signoff/pending: sign-off does not judge it, and the project's own check
reports it (``runs/rtl_freeze.rst`` gives the outline arithmetic).

The mutants group caught 29 of 30 over all modules and 18 of 20 in control
logic. Its three survivors are ``mbist_idle`` ignoring the command response,
the C3/C4 window marks loading while C2 is not valid, and
``c5_writes`` with ``!c56_batch.command`` held at 1 (a command batch writes
back the context word that it read); the verification notes list the first
two and, as "a context read writes its word back", the third.

.. image:: slice_route_7.png

The picture is the final database (``build/slice_i/6_final.odb``).
