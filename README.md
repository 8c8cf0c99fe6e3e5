# Waterbuck-ACP

Waterbuck-ACP is the batched acknowledgment and completion processor of an RDMA NIC. It files acknowledgment, NAK and
completion events by queue pair into four identical hardened slices (`acp_slice`), applies them in batches of up to
four events to a 128-bit context per queue pair, and merges completion records and credit updates into one stream
each. The top (`acp`) holds the event steering, the two merges with the queue-pair-to-CQ map and CQ context, the APB
registers and the memory BIST of all 19 SRAMs. It is built in ASAP7 at 800 MHz.

The design is not signed off. Both levels reach GDS and a full `signoff run` in every mode (SIGNOFF FAIL at both). The
slice's sixth run (runs/slice_route_6.rst) routes only changed nets again in a two-round ECO: no router marker, a
clean DRC deck and LVS, setup +9.2 ps and hold +15.8 ps in every mode and corner, IR 0.31%, and 22 sign-off groups
passed; its one open sign-off item is electrical (5 pins over the slew limit at SS, worst 576 ps, one driver 0.5 fF
over its capacitance limit). The top's seventh run (runs/top_route_7.rst) carries the fixes that the sixth run's
sign-off asked for (producer-index clock gates and tree taps, shift hold in the flow, an abstract that no longer
depends on the slice's routes) and reached detailed routing (357 markers, setup +5.8 ps and hold +8.9 ps at global
route); its ECO was still routing, and not converging, when the session's runs ended, so the top's last complete
sign-off is still the sixth run's (runs/top_route_6.rst): setup -1.0 ps, 108 nets broken by that run's ECO (since
fixed in the flow), so its netlist checks, gate-level runs, power and IR fail. The RTL is frozen, with one change since
for a routing report (runs/rtl_freeze.rst).

![top route 7 after global route: four slices (green) around a 150 um spine, the producer-index array (blue) in its middle](runs/top_route_7.png)

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| events per 1,000 cycles | at least 990 | 1000 | bench, `signoff run signoff/acp.toml --only design,bench` (7d087ae) |
| batch selection to context write | at most 7 cycles | 6, held by an assertion in every bench run | same |
| slice setup at placement, SS | no worse than -62 ps | +176 ps (second grid) | runs/slice_route_2.rst (652f052) |
| top setup at placement, SS | no worse than -62 ps | -13.6 ps | runs/top_cts_3.rst (784b564) |
| top setup and hold after the clock tree | met | +0.14 ps, hold +10.0 ps (flow estimate, SS and FF) | runs/top_cts_3.rst (784b564) |
| slice setup and hold after routing, every mode and corner | met | setup +9.2 ps (func SS), hold +15.8 ps (FF) | runs/slice_route_6.rst (f664910) |
| slice static IR drop at virus power | 0.4% | 0.31% (2.19 mV, worst rail) at 28.2 mW, fed where the top's M8 crosses M7 | runs/slice_route_6.rst (f664910) |
| slice utilization, routed | 53% | 62.6% (open); 200 x 100 um would read 47.0% | runs/rtl_freeze.rst |
| SLVT share of cells | at most 25% | 12.9% in the placed slice, 7.3% in the placed top | `scripts/checks/test_checks.sh` |
| plain channels | at most 12 um | 2.16 um in the slice | same |
| slice DRC and LVS | clean | clean (no deck marker, no short, no router marker) | runs/slice_route_6.rst (f664910) |
| flat timing, both final netlists | met at SS and FF | hold +0.2 ps at FF; setup -244.5 ps at SS, the slice's run 5 miss; slices' registers 1 to 3 ps after the top's at SS (not run on slice run 6: the top of run 7 has no final netlist) | runs/top_route_6.rst |
| mutants caught | as the locked limits set | top 27 of 30 (90%), control 100%; slice 29 of 30 (53b7de5) | `signoff run --only mutants` (7d087ae) |
| line and branch coverage | 90% | 99.3% and 98.4% | `signoff run --only coverage` (7d087ae) |
| slice pins over the slew limit | none over 320 ps | 5 at SS, worst 576 ps, on nets the ECO's second round routed again (open) | runs/slice_route_6.rst (f664910) |
| top routing, GDS, sign-off | see doc/spec.rst | run 6: GDS written; 454 router markers, 47 shorts; setup -1.0 ps (func SS), shift hold -117 ps; 108 nets broken by the ECO, so equivalence, gate-level runs, power and IR fail (open). Run 7: 357 router markers before its ECO, which did not finish | runs/top_route_6.rst (ffbe558), runs/top_route_7.rst (f664910) |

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
- `make slice-final` builds the slice to GDS, `make top-route` routes the top and `make top-final` makes its GDS,
  `make model` runs the Murphi models, and `make own-checks` and `make gate-sims` run the project's own layout
  checks (SLVT share, utilization, channels, flat timing with the insertion delay of both levels, the summed IR drop)
  and gate-level simulations. `make signoff` builds every level from a clean checkout and runs all of these with
  each level's `signoff run`. `make slice-feed-points` writes the slice's IR feed points for sign-off.

Documents are in doc/: the specification, the interface, the design review, the models, verification and integration
notes. Run records are in runs/, with one table of all runs in runs/runs.csv.
