# MKLU map-key lookup unit

MKLU is the map-key lookup unit of a columnar scan accelerator: 12 lanes and
12 hash banks in six hardened partitions (`mklu_part`) about a horizontal
spine, with the top (`mklu`) holding unpack, offset decode, scheduler,
crossbars, reorder buffer, resolver and AXI4-Lite registers. It targets
ASAP7 at a 1.35 GHz core clock. The specification is `doc/spec.rst`, the
ports and registers `doc/interface.rst`, the units `doc/microarchitecture.rst`
and the review table `doc/design_review.rst`.

![placed partition](doc/images/mklu_part_placed.png)

The picture is the partition after placement (run r02; its cells are not drawn yet, only the outline and macros): bucket RAMs at the
east and west edges, register files along the north edge, logic between.

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,928 | r04 |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | r04 |
| Bench runs | all pass | 12 of 12 | r08 |
| Mutants, main draw / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | r08 |
| Partition placed WNS at SS, OCV | -37 ps or better | +22.9 ps | r02 |
| Partition global-route overflow | 0 | 0 tracks, +12.8 ps (158.976 um wide for the spine) | r06 |
| Top cells | 76,000 planned (114,000 ceiling) | 179,918 (open) | r09 |
| Top placement | placed within 5% of the period, no overflow | placed; global route -281 ps, overflow 8,966 tracks (open) | r07 |
| Sign-off of either level | SIGNOFF PASS | not run whole (open) | none |

## Closed and open

Closed: the RTL of both levels at full size, the reference model and the
self-checking bench, constraints by mode, synthesis of both levels, the
partition's floorplan, grid, rules and placement, the early constraint runs
of both levels, and the partition's equivalence proof.

Open: the top's own logic is far larger than planned; with the spine widened
to 158.4 um the top places but still overflows by 8,966 tracks and misses
setup by 281 ps in two deep logic paths (r07);
the partition's typical and fast timing views, clock trees, routing and the
whole sign-off are not done. `signoff/pending` lists each open sign-off item.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, partition synthesis, placement, early run,
floorplan check and equivalence, then top synthesis, early run and floorplan.
`make model` runs the Murphi protocol models (not in CI).

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, Verilator, Python 3, GNU make, rumur for `make model`, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.
