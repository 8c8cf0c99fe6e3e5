# Waterbuck-ACP

Waterbuck-ACP is the batched acknowledgment and completion processor of an RDMA NIC. It files acknowledgment, NAK and
completion events by queue pair into four identical hardened slices (`acp_slice`), applies them in batches to a 128-bit
context per queue pair, and merges completion records and credit updates into one stream each. It is built in ASAP7 at
800 MHz. The design is not signed off.

![placed slice](runs/slice_place_3.png)

| target | limit | measured | run |
|---|---|---|---|
| events per 1,000 cycles | at least 990 | 1000 | `signoff run signoff/acp.toml --only design,bench` |
| batch selection to context write | at most 7 cycles | 6 (assertion in RTL) | same |
| slice setup slack at placement | no worse than -62 ps | +135 ps | runs/slice_place_3.rst |
| slice utilization | 53% | 60.2% at placement (open) | runs/slice_place_3.rst |
| setup and hold in every mode, IR drop, SLVT share, channels | see doc/spec.rst | not run yet | |

Tools: the project needs the `signoff` command, OpenROAD-flow-scripts, Yosys, Verilator and Python 3 as installed on
the build machine. Only SIGNOFF PASS is a sign-off.

Test command (what CI runs): `bash .ci/run`.

Documents are in doc/ (spec.rst, interface.rst, design_review.rst, integration.rst, verification.rst). Open items stand
in signoff/pending.
