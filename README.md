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

The picture is the routed partition of run r41 (signal and clock wires,
supply left out; drawn by `make picture-part`): bucket RAMs at the east and
west edges, register files along the north edge, the logic between them,
pins along the spine edge to the south.

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run.
The partition's sign-off figures come from b816473 (run r41, and again in
make signoff of 564b8ed), the top's layout figures from run r42 (2c2f2cc),
the top's sign-off from make signoff of 564b8ed (run r43, layout of r42)
and its IR drop from a partial run on the grid of ded3621, and the bench's
from 4ab249e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,982 | r36 |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | r36 |
| Bench runs | all pass | 12 of 12 (16 of 16 sign-off items) | r36 |
| Line and branch coverage, top / partition | 90% | 99.86% and 99.66% / 100% and 100% | r36 |
| Mutants, main draw / control, top | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | r36 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (also r27, r33, r40) | r41 |
| Partition cells | 57,000 | 28,316 | r41 |
| Partition setup / hold at sign-off, SS and FF | 0 ps | +1.6 ps / +11.1 ps | r41 |
| Partition static IR drop | 1% | 0.66% VDD, 0.63% VSS | r41 |
| Top cells, buffers and ties aside | 228,000 | 113,680 | r30 |
| Top setup / hold on extracted wires, flow's final stage | 0 ps | +4.71 ps / +13.06 ps (+3.02 / +13.31 with the grid of ded3621) | r42, r43 |
| Top router violations | 0 | 0 | r42 |
| Top static IR drop, sign-off, partitions drawing their own power | 2% | 1.33% VDD, 1.46% VSS (2.87% and 3.12% before ded3621) | r43 |
| Conformance of the routed levels | no violation | all three rules pass at both levels | r42 |
| Floorplan and scan targets, partition / top | all | 27 of 27 / 25 of 25 checks | r42 |
| Scan shift, partition / whole unit | every chain | 10 of 10 / 88 of 88 | r43 |
| Routed partition equal to RTL | proved | proved | r43 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | r43 |
| Flat setup / hold, slow corner, func | 0 ps | -24.7 ps (296 input-port endpoints, listed) / +21.9 ps | r43 |
| Clock insertion, flat, core_clk / behind the divider | 640 ps / 765 ps | 588.2 ps / 554.6 ps (slow shift) | r43 |
| Clock skew, flat | 120 ps | 87.9 ps | r43 |
| Sign-off of the top | SIGNOFF PASS | not signed off: 26 checks pass, among them drc, lvs, clocks, electrical, levels and routing; setup -3.6 ps at SS in func on 18 input-port endpoints and IR drop (fixed since, see above) failed | r43 |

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
partition from floorplan to GDS and views, signed off whole (r41, and again
inside make signoff of 564b8ed) with its own checks passing, and the top
from floorplan to GDS with setup and hold met on extracted wires in the
flow, no router violation, the three manufacturability rules met at both
levels, its scan chains shifting through every partition, flat insertion
delay and skew within their limits, and its views for the chip.
`make handoff` collects both levels' views, the rule script and the
conformance reports. `make signoff` ran end to end from a clean clone of
564b8ed in 184 minutes (`runs/r43_mklu_signoff.txt`): the partition passed,
and the top passed 26 checks, drc, clocks, electrical and levels among
them, and wrote its figures to `runs/signoff.csv`. CI passed from a clean clone in 28 minutes (21 of 21 steps) at
ded3621, giving the top's flow figures of that grid again.

Open, each in `signoff/pending` with its figure: the top's setup at the
slow corner in func (-3.6 ps on 18 input-port endpoints of the offset
decode in make signoff, where the flow's own extraction read +4.71 ps, and
-2.9 ps on 12 endpoints in a partial run on the layout of ded3621),
flat setup at the slow corner in func (-24.7 ps on input ports), and the
routed top's equivalence (inconclusive). The top's IR drop failed in that
run (2.87% VDD, 3.12% VSS at the partitions, which an earlier partial run
had drawn at no power), and the top's grid has four M7 groups over the
partitions since ded3621, which a partial run passed at 1.33% and 1.46%; no
whole run has judged that layout yet. The top's rows begin on its south
edge, so its GDS reaches 23 nm below its outline there (see the
integration notes). The top is not signed off.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, the partition from synthesis to GDS with
its early run, route check, conformance report, scan shift, routed
equivalence and views, the four-state reset run, then the top's synthesis,
early run, placement, clock trunk, global and detailed routing with its
route check and conformance report, and the floorplan check of both levels.
`make model` runs the Murphi protocol models (not in CI). `make signoff`
rebuilds both levels to GDS and runs the sign-off command at each level and
every own check (flat timing with `make flat-timing`), and with
`SIGNOFF_RECORD=mklu` it writes the top's figures anew. `make handoff`
collects GDS, LEF, Liberty, netlist, SPEF and SDC of each level.

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make,
rumur for `make model`, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.
