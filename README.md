# Waterbuck-ACP

Waterbuck-ACP is the batched acknowledgment and completion processor of an RDMA NIC. It files acknowledgment, NAK and
completion events by queue pair into four identical hardened slices (`acp_slice`), applies them in batches of up to
four events to a 128-bit context per queue pair, and merges completion records and credit updates into one stream
each. The top (`acp`) holds the event steering, the two merges with the queue-pair-to-CQ map and CQ context, the APB
registers and the memory BIST of all 19 SRAMs. It is built in ASAP7 at 800 MHz.

The outline fixed at RTL freeze is 200 x 100 um a slice (four by two bump pitches), which makes the die 550 x 200.032
um; the locked limits hold the slice to it (`die_area_um2` = 20,000). At that outline both levels are signed off
(SIGNOFF PASS from the `signoff` command), with the specification's 5 ns tester share in the slice's shift mode and
power and IR taken over the virus window: the slice in slice route 10 (runs/slice_route_10.rst, SIGNOFF PASS, its
die-area goal included) and the top in top route 13 (runs/top_route_13.rst, SIGNOFF PASS). Top route 13 holds the
mended APB slave and M7 bridges across the slices' seam; it was placed and routed on views of the routed slice before
the slice's ECO stages, and its last stages and sign-off read the final slice's views (a clean `make` places and
routes the top on the final slice's views). Two items stay open beside sign-off, in signoff/pending: the slice's
utilization (46.4% against 53%; no whole-pitch outline reaches it), and the summed IR drop of both levels, which
sign-off's top run can't judge since it loads each slice as one power figure on one supply terminal (a `tool:` row),
and which the project's own feed-point bound, standing in for it, fails (5.28% VDD and 8.04% VSS at 1.25 times against
3%).

![top route 13: the 550 um die, four 200 x 100 um slices around the 150 um spine](runs/top_route_13_final.png)

## Targets and results

Figures name their run. Slice routes 9 and 10 and top routes 12 and 13 are at the frozen outline; slice route 7 is of
the 150 x 100 um slice in the 450 um die. Figures of runs before slice route 10 take power over the whole virus run, not
its window.

| target | limit | measured | run (commit) |
|---|---|---|---|
| events per 1,000 cycles | at least 990 | 1000 | bench, `signoff run signoff/acp.toml --only design,bench` (7d087ae) |
| batch selection to context write | at most 7 cycles | 6, held by an assertion in every bench run | same |
| slice outline | 20,000 um2 (200 x 100 um) | 20,000 um2, goal met | runs/slice_route_10.rst (c89772f) |
| slice setup and hold, every mode and corner | met | setup +34.9 ps (func SS), +4.70 ns in shift with 5 ns outside; hold +12.6 ps (shift FF) | runs/slice_route_10.rst (c89772f) |
| top setup and hold, every mode and corner | met | setup +9.45 ps at the output `cpl_data[35]` (func and bist SS), hold +1.28 ps (func and bist FF); the shift endpoint that missed by 0.19 ps reads +21.4 ps (FF) behind its hold buffer | runs/top_route_13.rst (3b54daa) |
| slice static IR drop at virus power | 0.4% | 0.178% VDD, 0.228% VSS at 31.5 mW in the window (0.804% and 0.740% before the grid fixes) | runs/slice_route_10.rst, doc/ir.rst |
| top static IR drop at virus power | 2.0% | 0.998% VDD, 1.087% VSS at 152.3 mW in the window (1.384% and 1.368% before the grid fixes) | runs/top_route_13.rst, doc/ir.rst |
| both levels' IR at 1.25 times virus power | 3% | with the top's feed-point bound: 5.28% VDD, 8.04% VSS (open); largest feed current 5.79 and 8.03 times the mean | `make check-ir-sum` on top route 13 and slice route 10 |
| slice utilization, routed | 53% (+/- 1 point) | 46.4% (open); 150 x 100 um read 62.7% | `make check-utilization` on slice route 10, runs/slice_route_7.rst |
| SLVT share of cells | at most 25% | 11.5% in the slice, 7.5% in the top, 10.6% over the chip | `make check-slvt` on slice route 10 and top route 13 |
| plain channels | at most 12 um | 2.16 um | `make check-channels`, same |
| pins over the slew limit | none over 320 ps | slice none; top none (top route 12: one, 401 ps at SS) | runs/slice_route_10.rst, runs/top_route_13.rst |
| DRC and LVS | clean | slice clean (slice route 10); top clean, LVS clean, no M7.S.2 marker at the slices' seam (top route 12: 16) | runs/slice_route_10.rst, runs/top_route_13.rst |
| flat timing, both final netlists, every mode and corner | met | setup +26.0 ps (slow), hold +1.3 ps (fast), all nets annotated; slices' registers 22 to 41 ps after the top's at SS | `make check-flat-timing` on top route 13 |
| SPEF of both levels | every net annotated | slice 32,811 of 32,811 nets, top 41,647 of 41,647; SS, TT and FF byte-identical | `make check-spef`, same |
| scan shift, unknowns after reset, BIST on the final netlists | pass | 20 chains in 3,931 shift cycles; 0 unknown of 21,227 control samples; 19 SRAMs, fail bits 0, 2,904 cycles; with bit 7 of `u_slice2.u_link_ram` stuck, fail bits 00200 | `make gate-sims` on top route 13 |
| mutants caught | as the locked limits set | top 28 of 30 (93.3%) with the extra bench `bist_fault`, control 100%; slice 29 of 30, control 18 of 20 | top route 13, slice route 10 |
| line and branch coverage | 90% | 99.5% and 98.6% | top route 13 sign-off |
| top hold buffers | repair only what the cause leaves | 1,876 after the tree, 3,314 at global route (top route 12: 2,474 and 2,060), and one more after routing for a shift input that no threshold-voltage swap could mend | runs/top_route_13.rst |

Open items stand in signoff/pending with their figures. Mutants that no test at the ports can catch are listed in
doc/verification.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It
also needs OpenROAD-flow-scripts (in /opt/orfs), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Rumur
(for `make model`) and Python 3 with pytest.

## Use

- `bash .ci/run` is the test command that CI runs. It checks the lock, design, bench and mutants of both levels and
  the top's coverage, runs the model tests, takes the slice through global placement and checks its floorplan, and
  runs the early sign-off checks of both levels.
- `make slice-final` builds the slice to GDS, its ECO stages included. `make top-route` routes the top, `make
  top-hold` repairs hold on its extracted nets by threshold-voltage swaps, `make top-vt` swaps threshold voltages again
  by sign-off's modes, one mode and corner a session, `make top-buffer` puts hold buffers ahead of named pins and
  routes the changed nets again, and `make top-final` makes the GDS from that (`TOP_FINAL_INPUT` names another
  stage's database). `make top-final-image` draws the final top for the run records. `make top-eco`, the routed ECO
  that repairs the whole top on extracted nets (flow/common/eco.tcl, which the slice's ECO stages use), is no longer
  in the top's chain; it runs at commit 3b54daa with `TOP_FINAL_INPUT=5_eco`, and has not been run to its end on any
  top.
- `make own-checks` runs the project's own layout checks: SLVT share, utilization, channels, flat timing of both
  levels in every mode and corner, the SPEF of both levels against their netlists, the summed IR drop with the top's
  feed-point bound, and the bump list. `make gate-sims` runs the scan shift, unknowns, BIST and stuck-bit BIST simulations on the final
  netlists. `make signoff` builds every level from a clean checkout and runs all of these with each level's `signoff
  run`.
- `make slice-ir-before` and `make top-ir-before` run sign-off's power and IR groups on the final databases with each
  level's grid as it was before its fixes, for the tables in doc/ir.rst.
- `make slice-feed-points` writes the slice's IR feed points for sign-off, `make bumps` the top's bump list from its
  die, and `make handoff` gathers both levels' views, parasitics, constraints and IR reports in one folder with a
  manifest. It fails if a file is missing or if a delivered SDC does not read in sta on its own, from an empty folder
  with the delivered netlist; each level's BIST file holds its functional constraints and then the select.
- `make model` runs the Murphi models.

Documents are in doc/: the specification, the interface, the design review, the models, verification and integration
notes, and the static IR record. Run records are in runs/, with one table of all runs in runs/runs.csv.
