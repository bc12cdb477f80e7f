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

The picture is the routed partition of run r27 (signal and clock wires,
supply left out; drawn by `make picture-part`): bucket RAMs at the east and
west edges, register files along the north edge, the logic between them,
pins along the spine edge to the south.

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run.
The partition's sign-off figures come from e8410c4 (run r40; r33 at 47d13b9
gave the same slack and IR drop), the top's layout figures
from run r39 (d6507e5), the top's sign-off from db042fa (run r36) and from
r38 for the IR drop, and the bench's from 4ab249e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,982 | r36 |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | r36 |
| Bench runs | all pass | 12 of 12 (16 of 16 sign-off items) | r36 |
| Line and branch coverage, top / partition | 90% | 99.86% and 99.66% / 100% and 100% | r36 |
| Mutants, main draw / control, top | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | r36 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (also r27, r33) | r40 |
| Partition cells | 84,000 | 28,316 | r40 |
| Partition setup / hold at sign-off, SS and FF | 0 ps | +9.1 ps / +10.0 ps | r40 |
| Partition static IR drop | 1% | 0.61% VDD, 0.43% VSS | r40 |
| Top cells, buffers and ties aside | 114,000 (1.5 times the planned 76,000) | 113,680 | r30 |
| Top setup / hold on extracted wires, flow's final stage | 0 ps | +2.39 ps / +14.04 ps | r39 |
| Top router violations | 0 | 0 | r39 |
| Top static IR drop, sign-off | 2% | 1.21% VDD, 1.09% VSS | r38 |
| Conformance of the routed levels | no violation | all three rules pass at both levels | r39 |
| Floorplan and scan targets, partition / top | all | 27 of 27 / 25 of 25 checks | r39 |
| Scan shift, partition / whole unit | every chain | 10 of 10 / 88 of 88 | r39 |
| Routed partition equal to RTL | proved | proved | r27 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | r36 |
| Flat setup / hold, slow corner, func | 0 ps | see `signoff/pending` | r36 |
| Clock insertion, flat, core_clk / behind the divider | 640 ps / 765 ps | see `signoff/pending` | r36 |
| Clock skew, flat | 120 ps | see `signoff/pending` | r36 |
| Sign-off of the top | SIGNOFF PASS | not signed off: the whole run on r36 passed 22 checks, slack in every mode and corner among them; it failed ir (3.75%, passes on r38), electrical port buffers (kept from r39 on, not yet re-judged), clocks port skew of the divider register (now listed as clocked apart), drc (4 M5.S.2 markers at partition pins), levels and record | r36 |

## RTL freeze

The RTL was frozen at commit d06e2c4 (run r28). From there on an RTL change
needs a reason from a report, a review or a failing test, and CI measures
coverage. Since freeze, the result port got a two-entry output buffer and
the release logic fewer levels (e274536, from the paths of run r32), the key
and value streams are accepted independently with registered readies
(9831e9f, Design Review R18, from run r35), and the forwarded clock has a
select of its own (9831e9f, from the top's sign-off of r31). The outline of
both levels, derived in section 5.3.1 of the specification, is fixed with
the freeze.

## Closed and open

Closed: the RTL of both levels at full size, with the reference model and
the self-checking bench, constraints by mode, synthesis of both levels, the
partition from floorplan to GDS and views, signed off whole (r27 and r33)
with its own checks passing, and the top from floorplan to GDS (r39) with
setup and hold met on extracted wires, no router violation, the three
manufacturability rules met at both levels, its scan chains shifting
through every partition, flat insertion delay and skew within their limits,
and its views for the chip. `make handoff` collects both levels' views, the
rule script and the conformance reports. CI passed from a clean clone in
30 minutes (21 of 21 steps) at 508df57, giving the r38 figures again.
The whole sign-off of the top on r36 is in `runs/r36_mklu_signoff.txt`.

Open, each in `signoff/pending` with its figure: the top's sign-off drc
(four M5 tip-to-tip markers at the north row's pins on r36; r39 not yet run
through drc), the sign-off items fixed since r36 but not yet judged again
(port buffers, the divider's port skew, levels, record), flat setup at the slow corner in func (-36.4 ps on input
ports, r38), and the routed top's equivalence (inconclusive). The top is
not signed off.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, the partition from synthesis to GDS with
its early run, route check, conformance report, scan shift, routed
equivalence and views, the four-state reset run, then the top's synthesis,
early run, placement, clock trunk and global route, and the floorplan check
of both levels. `make model` runs the Murphi protocol models (not in CI).
`make signoff` rebuilds both levels to GDS and runs the sign-off command at
each level and every own check (flat timing with `make flat-timing`), and
`make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of each
level.

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make,
rumur for `make model`, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.
