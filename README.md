# Waterbuck-ACP

Waterbuck-ACP is the batched acknowledgment and completion processor of an RDMA NIC. It files acknowledgment, NAK and
completion events by queue pair into four identical hardened slices (`acp_slice`), applies them in batches of up to
four events to a 128-bit context per queue pair, and merges completion records and credit updates into one stream
each. The top (`acp`) holds the event steering, the two merges with the queue-pair-to-CQ map and CQ context, the APB
registers and the memory BIST of all 19 SRAMs. It is built in ASAP7 at 800 MHz.

Both levels read SIGNOFF PASS. The slice (`acp_slice`): its seventh run (runs/slice_route_7.rst), routed with a
three-round ECO on changed nets, in every mode and corner (setup +8.6 ps, hold +15.3 ps, no router or deck marker, LVS
clean, no pin over the slew limit, IR 0.31%). The top (`acp`): its tenth run (runs/top_route_10.rst), against the
slice's views and GDS, in every mode and corner (29 groups passed: setup +33.4 ps, hold +3.0 ps, no router or deck
marker, LVS clean, IR 1.36% worst rail against 2%). The project's flat timing across both final netlists, its scan,
unknowns and BIST runs, SLVT share, channels and summed IR pass. Two items stay open in signoff/pending: the slice's
utilization, 62.7% against the 53% target, and a `tool:` row, since sign-off's IR run of the top loads each slice as one
power figure, not as currents at its feed points. The RTL is frozen, with one change since for a routing report
(runs/rtl_freeze.rst).

![top route 10, final database: four slice abstracts around the 150 um spine, the producer-index array in its middle](runs/top_route_10_final.png)

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| events per 1,000 cycles | at least 990 | 1000 | bench, `signoff run signoff/acp.toml --only design,bench` (7d087ae) |
| batch selection to context write | at most 7 cycles | 6, held by an assertion in every bench run | same |
| slice setup at placement, SS | no worse than -62 ps | +176 ps (second grid) | runs/slice_route_2.rst (652f052) |
| top setup at placement, SS | no worse than -62 ps | -13.6 ps | runs/top_cts_3.rst (784b564) |
| top setup and hold after the clock tree | met | +0.14 ps, hold +10.0 ps (flow estimate, SS and FF) | runs/top_cts_3.rst (784b564) |
| slice setup and hold after routing, every mode and corner | met | setup +8.6 ps (func SS), hold +15.3 ps (FF) | runs/slice_route_7.rst (d44ced9) |
| slice static IR drop at virus power | 0.4% | 0.31% (2.19 mV, worst rail) at 28.2 mW, fed where the top's M8 crosses M7 | runs/slice_route_7.rst (d44ced9) |
| top static IR drop at virus power | 2.0% | 1.36% (9.5 mV, VDD) at 131.0 mW, 36 bumps | runs/top_route_10.rst (9f98b72) |
| both levels' IR at 1.25 times virus power | 3% | 2.10% (VDD), `make check-ir-sum` | runs/top_route_10.rst (9f98b72) |
| slice utilization, routed | 53% | 62.7% (open); 200 x 100 um would read 47.0% | runs/slice_route_7.rst, runs/rtl_freeze.rst |
| SLVT share of cells | at most 25% | 11.1% in the final slice, 7.1% in the final top, 10.2% over the chip | runs/top_route_10.rst (9f98b72) |
| plain channels | at most 12 um | 2.16 um in the slice | same |
| slice DRC and LVS | clean | clean (no deck marker, no short, no router marker) | runs/slice_route_7.rst (d44ced9) |
| flat timing, both final netlists | met at SS and FF | setup +7.3 ps at SS; hold +3.0 ps at FF; slices' registers 30 to 41 ps after the top's at SS | runs/top_route_10.rst (9f98b72) |
| mutants caught | as the locked limits set | top 27 of 30 (90%), control 100%; slice 29 of 30 (53b7de5) | `signoff run --only mutants` (7d087ae) |
| line and branch coverage | 90% | 99.3% and 98.4% | `signoff run --only coverage` (7d087ae) |
| slice pins over the slew limit | none over 320 ps | none (third ECO round) | runs/slice_route_7.rst (d44ced9) |
| top routing, GDS, sign-off | see doc/spec.rst | run 10: SIGNOFF PASS; setup +33.4 ps, hold +3.0 ps in every mode and corner; no router or deck marker, LVS clean, no pin over the slew limit | runs/top_route_10.rst (9f98b72) |

Open items stand in signoff/pending with their figures. Mutants that no test at the ports can catch are listed in
doc/verification.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It
also needs OpenROAD-flow-scripts (in /opt/orfs), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Rumur
(for `make model`) and Python 3 with pytest.

## Use

- `bash .ci/run` is the test command that CI runs. It checks the lock, design, bench, mutants and coverage of both
  levels, runs the model tests, takes the slice through global placement and checks its floorplan, and runs the early
  sign-off checks of both levels.
- `make slice-final` builds the slice to GDS, `make top-route` routes the top, `make top-hold` repairs hold on its
  extracted nets by threshold-voltage swaps alone (no cell moves, no wire changes), and `make top-final` makes its GDS
  from that (`TOP_FINAL_INPUT=5_route` makes it from the routing stage's database, `TOP_FINAL_INPUT=5_eco` from the
  routed ECO of `make top-eco`),
  `make model` runs the Murphi models, and `make own-checks` and `make gate-sims` run the project's own layout
  checks (SLVT share, utilization, channels, flat timing with the insertion delay of both levels, the summed IR drop)
  and gate-level simulations. `make signoff` builds every level from a clean checkout and runs all of these with
  each level's `signoff run`. `make slice-feed-points` writes the slice's IR feed points for sign-off.

Documents are in doc/: the specification, the interface, the design review, the models, verification and integration
notes. Run records are in runs/, with one table of all runs in runs/runs.csv.
