# Waterbuck-ACP

Waterbuck-ACP is the batched acknowledgment and completion processor of an RDMA NIC. It files acknowledgment, NAK and
completion events by queue pair into four identical hardened slices (`acp_slice`), applies them in batches of up to
four events to a 128-bit context per queue pair, and merges completion records and credit updates into one stream
each. The top (`acp`) holds the event steering, the two merges with the queue-pair-to-CQ map and CQ context, the APB
registers and the memory BIST of all 19 SRAMs. It is built in ASAP7 at 800 MHz.

The outline fixed at RTL freeze is 200 x 100 um a slice (four by two bump pitches), which makes the die
550 x 200.032 um; the locked limits hold the slice to it (`die_area_um2` = 20,000). At that outline nothing is signed
off yet. The slice is placed and routed (runs/slice_route_8.rst: 46.4% utilization routed, its last ECO stage still
routing when it was recorded) and the top is placed (runs/top_place_3.rst) and globally routed on views of the
slice before its ECO (runs/top_route_11.rst, no overflow); neither has been through `signoff run` at this outline.
The last sign-offs, SIGNOFF PASS at both levels, were of the 150 x 100 um slice in the 450 um die: the slice's seventh
run (runs/slice_route_7.rst) and the top's tenth (runs/top_route_10.rst). Those layouts no longer meet the slice's
locked outline. Three items stand in signoff/pending: the slice's utilization (no whole-pitch outline reaches 53%), a
`tool:` row (sign-off's IR run of the top loads each slice as one power figure, not as currents at its feed points),
and the summed IR with the project's own feed-point bound standing in for that row, which fails on the 450 um die's
layouts (8.66% VDD, 13.67% VSS at 1.25 times against 3%). The RTL is frozen, with one change since for a routing
report (runs/rtl_freeze.rst).

![top place 3: the 550 um die, four 200 x 100 um slice abstracts around the 150 um spine](runs/top_place_3.png)

## Targets and results

Figures from slice route 7 and top route 10 are of the 150 x 100 um slice in the 450 um die, the last layouts signed
off; the others name their run at the 200 x 100 um outline.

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
| both levels' IR at 1.25 times virus power | 3% | with the top's feed-point bound: 8.66% VDD, 13.67% VSS (open); largest feed current 4.16 and 6.28 times the mean; 450 um die | `make check-ir-sum` on top route 10 and slice route 7 (ab27122) |
| slice utilization, routed | 53% (+/- 1 point) | 200 x 100 um: 46.4% routed, 44.0% at placement (open); 150 x 100 um read 62.7% | runs/slice_route_8.rst (b7aa0bb), runs/slice_route_7.rst |
| SLVT share of cells | at most 25% | 11.1% in the final slice, 7.1% in the final top, 10.2% over the chip | runs/top_route_10.rst (9f98b72) |
| plain channels | at most 12 um | 2.16 um in the slice | same |
| slice DRC and LVS | clean | clean (no deck marker, no short, no router marker) | runs/slice_route_7.rst (d44ced9) |
| flat timing, both final netlists | met at SS and FF | setup +7.3 ps at SS; hold +3.0 ps at FF; slices' registers 30 to 41 ps after the top's at SS | runs/top_route_10.rst (9f98b72) |
| mutants caught | as the locked limits set | top 28 of 30 with the extra bench `bist_fault` (27 without it), control 100%; slice 29 of 30, control 18 of 20 | `signoff run --only mutants` (8cceb22, 205099f) |
| line and branch coverage | 90% | 99.3% and 98.4% | `signoff run --only coverage` (7d087ae) |
| slice pins over the slew limit | none over 320 ps | none (third ECO round) | runs/slice_route_7.rst (d44ced9) |
| top routing, GDS, sign-off | see doc/spec.rst | run 10: SIGNOFF PASS; setup +33.4 ps, hold +3.0 ps in every mode and corner; no router or deck marker, LVS clean, no pin over the slew limit | runs/top_route_10.rst (9f98b72) |
| buses over the slices (550 um die) | 320 ps slew limit, port budgets | event 156 ps, completion 209 ps, credit 354 ps at its port (BUFx2 before repair); all paths met on the trial route | runs/top_place_3.rst (7c21039) |
| top hold buffers | repair only what the cause leaves | 2,475 after the tree, 2,068 at global route (450 um die: 2,647 and 2,118); 943 of 1,219 endpoints after the tree lie between the spine's own registers, none from the top into a slice | runs/top_route_11.rst (f74c9b5) |

Open items stand in signoff/pending with their figures. Mutants that no test at the ports can catch are listed in
doc/verification.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It
also needs OpenROAD-flow-scripts (in /opt/orfs), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Rumur
(for `make model`) and Python 3 with pytest.

## Use

- `bash .ci/run` is the test command that CI runs. It checks the lock, design, bench and mutants of both levels and
  the top's coverage, runs the model tests, takes the slice through global placement and checks its floorplan, and runs the early
  sign-off checks of both levels.
- `make slice-final` builds the slice to GDS, `make top-route` routes the top, `make top-hold` repairs hold on its
  extracted nets by threshold-voltage swaps alone (no cell moves, no wire changes), and `make top-final` makes its GDS
  from that (`TOP_FINAL_INPUT=5_route` makes it from the routing stage's database, `TOP_FINAL_INPUT=5_eco` from the
  routed ECO of `make top-eco`),
  `make model` runs the Murphi models, and `make own-checks` and `make gate-sims` run the project's own layout
  checks (SLVT share, utilization, channels, flat timing with the insertion delay of both levels, the summed IR drop
  with the top's feed-point bound, the bump list) and gate-level simulations. `make signoff` builds every level from a clean checkout and runs all of these with
  each level's `signoff run`. `make slice-feed-points` writes the slice's IR feed points for sign-off, and `make bumps` the top's bump list
  from its die. `make handoff` gathers both levels' views, parasitics, constraints and IR reports in one folder with a
  manifest.

Documents are in doc/: the specification, the interface, the design review, the models, verification and integration
notes. Run records are in runs/, with one table of all runs in runs/runs.csv.
