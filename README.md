# MKLU map-key lookup unit

MKLU is the map-key lookup unit of a columnar scan accelerator: 12 lanes and
12 hash banks in six hardened partitions (`mklu_part`) about a horizontal
spine, with the top (`mklu`) holding unpack, offset decode, scheduler,
crossbars, the reorder buffer's beat state, resolver and AXI4-Lite
registers. Each partition holds two lanes, their banks and their reorder
columns. It targets ASAP7 at a 1.35 GHz core clock. The specification is
`doc/spec.rst`, the ports and registers `doc/interface.rst`, the units
`doc/microarchitecture.rst`, the integration notes `doc/integration.rst`
and the review table `doc/design_review.rst`.

![routed partition](doc/images/mklu_part_routed.png)

The picture is the routed partition of run r15 (signal and clock wires,
supply left out; drawn by `make picture-part`): bucket RAMs at the east and
west edges, register files along the north edge, the logic between them,
pins along the spine edge to the south.

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run, and
the figures below come from commits b15367b and later; layout figures of r15
and r17 predate the withdrawal of r18 and r19.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,928 | r20 (5cdc597) |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | r20 (5cdc597) |
| Bench runs | all pass | 12 of 12 | r20 (5cdc597) |
| Mutants, main draw / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | r20 (5cdc597) |
| Partition cells | 84,000 | 28,155 | r21 |
| Partition routed, extracted setup / hold at SS and FF | 0 ps | +3.64 ps / +10.60 ps | r21 |
| Partition router violations | 0 | 0 | r21 |
| Partition sign-off slack, both corners | SIGNOFF PASS | slack check passes; gatesim, drc, ir failed | r17 |
| Partition static IR drop | 1% | 2.70% VDD, 2.74% VSS (open) | r17 |
| Conformance of the routed partition | no violation | reserve and padding pass; 48 clock trunk shapes below M5 (open) | r21 |
| Scan shift through every partition chain | all chains | 10 of 10 | r21 |
| Routed partition equal to RTL | proved | proved | r21 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | b15367b |
| Top cells | 76,000 | 114,798 (open) | r21 |
| Top placement judged at global route | within 5% of the period | -127.6 ps, overflow 4,920 tracks (open; -76.0 ps in r15 with the withdrawn units) | r21 |
| Top clock tree | 640 ps insertion, 120 ps skew | 459 to 745 ps, 286 ps skew (open) | r16 |
| Sign-off of the top | SIGNOFF PASS | not run whole (open) | none |

## Closed and open

Closed: the RTL of both levels at full size, the reference model and the
self-checking bench, constraints by mode, synthesis of both levels, the
partition's floorplan, grid, rules, placement, clock tree, routing, ECO
stage, GDS and timing views at three corners, the partition's routed
equivalence proof and scan shift, and the four-state reset run.

Open: the partition's IR drop and clock trunk shapes below M5;
the top's size (the plan's split puts most logic at the top), its timing at
placement (-127.6 ps at global route in r21), its
clock trunk, which must be built by script from the southwest corner, and
its routing and whole sign-off. A shorter unpack and offset decode were
withdrawn because the RTL as synthesis reads it failed two bench runs that
the simulator passed (r18); that difference is not found yet, and the top's
timing must be judged again with the earlier units. `signoff/pending` lists each open item with
its figure. The design is not signed off.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, the partition from synthesis to GDS with
its early run, route check, conformance report, scan shift, routed
equivalence and views, the four-state reset run, then the top's synthesis,
early run and placement, and the floorplan check of both levels. `make model`
runs the Murphi protocol models (not in CI).

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make,
rumur for `make model`, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.
