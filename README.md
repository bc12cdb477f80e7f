# MKLU map-key lookup unit

MKLU is the map-key lookup unit of a columnar scan accelerator: 12 lanes and
12 hash banks in six hardened partitions (`mklu_part`) about a horizontal
spine, with the top (`mklu`) holding unpack, offset decode, scheduler,
crossbars, the reorder buffer's beat state, resolver and AXI4-Lite
registers. Each partition holds two lanes, their banks and their reorder
columns. It targets ASAP7 at a 1.35 GHz core clock. The specification is
`doc/spec.rst`, the ports and registers `doc/interface.rst`, the units
`doc/microarchitecture.rst`, the integration notes `doc/integration.rst`
and the review table `doc/design_review.rst`. The partition is signed
off. The top is not: its sign-off misses setup by 1.9 ps on one path
(run r46, see Closed and open).

![routed top](doc/images/mklu_routed.png)

The picture is the routed top of run r46, drawn by `make picture-top`: the
six partitions as their abstracts in two rows, the spine between them with
the crossbars' wires, the column inputs on the west edge and the results on
the east edge (supply left out). The routed partition is shown in the
specification, section 5.2.

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run.
The partition's figures come from its recorded sign-off of r46 (layout of
r41, GDS merged without timestamps, 93525ab). The top's figures come from
run r46 (79f959b: tree balanced again on the routed wires, port references
by corner, input skew) and its recorded whole sign-off on that layout
(c13c447), and the bench's from the bench run of ae095aa.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,982 | ae095aa |
| Probe result back in lane order, contention-free beat | 16 cycles | 16 (derived from the first result beat, see below) | ae095aa |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | ae095aa |
| Bench runs | all pass | 16 of 16 sign-off items (12 of 12 runs in make test of ae095aa) | r46 |
| Line and branch coverage, top / partition | 90% | 99.86% and 99.66% / 100% and 100% | ae095aa |
| Mutants, main draw / control, top | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | ae095aa |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, figures recorded (also r27, r33, r40, r41, r44) | r46 |
| Partition cells | 57,000 | 28,316 | r41 |
| Partition setup / hold at sign-off, SS and FF | 0 ps | +1.6 ps / +11.1 ps | r41 |
| Partition static IR drop | 1% | 0.66% VDD, 0.63% VSS | r46 |
| Top cells at synthesis / routed | 228,000 | 110,961 / 169,385 (17,868 hold buffers) | r46 |
| Top setup / hold on extracted wires, flow's final stage | 0 ps | +1.78 ps / +12.23 ps | r46 |
| Top router violations | 0 | 0 | r46 |
| Top static IR drop, sign-off, partitions drawing their own power | 2% | 1.51% VDD, 1.43% VSS | r46 |
| Static IR drop summed along one path, top and partition | 3% | 2.17% VDD, 2.06% VSS | r46 |
| SLVT share of cells, top / partition / unit | 25% | 15.3% / 0% / 5.9% | r46 |
| Starting utilization, partition / die | 63% | 60.4% (listed miss, set by the spine) / 58.4% | r46 |
| Conformance of the routed levels | no violation | all four rules pass at both levels, GDS within the outline | r46 |
| Floorplan and scan targets, partition / top | all | 27 of 28 (starting utilization listed) / 26 of 26 checks | r46 |
| Scan shift, partition / whole unit | every chain | 10 of 10 / 88 of 88 | r46 |
| Routed partition / top equal to RTL | proved | proved / proved (38 s) | r46 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | r46 |
| Flat setup / hold, slow func / fast func | 0 ps | -0.3 ps (2 input endpoints, listed) / +8.2 ps | r46 |
| Clock insertion, flat, core_clk / behind the divider | 640 ps / 765 ps | 618.7 ps (slow shift) / 612.9 ps (slow shift) | r46 |
| Clock skew, flat | 120 ps | 56.7 ps (fast), 49.1 ps (slow) | r46 |
| Top setup / hold at sign-off, SS and FF, both modes | 0 ps | -1.9 ps (1 endpoint, listed) / +4.2 ps | r46 |
| Top power at sign-off, partitions at their own runs' power | no limit | 658.2 mW | r46 |
| Sign-off of the top | SIGNOFF PASS | not signed off: 27 checks pass, drc, lvs, clocks, electrical, routing, ir, power, gatesim and mutants among them; slack misses by 1.9 ps on one path; levels and record failed only on stale pending rows, since removed | r46 |

The bench cannot see inside the unit, so the 16-cycle figure is the
transfer of a beat's first result less the eight edges from its last
response to the result port (specification, section 3). It is not a
measurement independent of the 24-cycle one.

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
partition from floorplan to GDS and views, signed off whole (r46 on a GDS
that the merge now writes without timestamps, and earlier r27 to r44) with
its own checks passing, and the top from floorplan to GDS with no router
violation, the three manufacturability rules and the outline rule met at
both levels, its scan chains shifting through every partition, flat
insertion delay and skew within their limits, both levels proved equal to
their RTL in CI, the SLVT share measured, and its views for the chip
(`make handoff`). The top's clock is balanced at the clock tree stage and
again on the routed wires (run r46), and the flow now counts the port
budgets from the same reference registers as sign-off. The top's whole
sign-off on r46 (`runs/r46_mklu_signoff.txt`) passed 27 checks, IR drop
with the partitions' power (1.51% VDD, 1.43% VSS) and power among them;
the input ports' setup (-8.4 ps in r44) and the AXI4-Lite output hold in
shift (-5.1 ps in r44) now pass. CI passed from a clean clone with an empty
HOME in 37 minutes (24 of 24 steps) at c13c447 and rebuilt the layouts of
r46 byte for byte.

Open, each in `signoff/pending` with its figure: the top's setup at the
slow corner in func (-1.9 ps on one path from a west partition's request
output to the request crossbar on the east side, which the flow read at
+7.7 ps), flat setup (-0.3 ps on two input endpoints of the offset decode),
and the partition's starting utilization (60.4% against 63%, set by the
spine). `make signoff` has not been run end to end from a clean clone: in
r46 its parts ran one by one in the working build (both sign-offs, flat
timing and every own check). The hand-off views are built but not yet read
back against each level's own timing. Mutants 8, 11, 12 and 102 of the top
and 91 of the partition survive: none changes a port in any state that the
unit reaches, so no bench check catches them. The 16-cycle latency figure
is derived from the first result beat, since the bench may not look inside
the unit. A single CTRL write of MODE with CLEAR lets the core take the new
mode while the clear runs (STATUS reads 0x7), where specification section
1.6 says the clear runs first; a scratch case showed it, the bench does not
yet check it, and the RTL is frozen. The top is not signed off.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, the partition from synthesis to GDS with
its early run, route check, conformance report, scan shift, routed
equivalence and views, the four-state reset run, then the top's synthesis,
early run, placement, clock trunk, global and detailed routing with its
route check, routed equivalence and conformance report, the SLVT share with
its self-test, and the floorplan check of both levels.
`make model` runs the Murphi protocol models (not in CI). `make signoff`
rebuilds both levels to GDS and runs the sign-off command at each level and
every own check (flat timing with `make flat-timing`, the floorplan check,
the SLVT share and the equivalence of both routed levels among them), and with
`SIGNOFF_RECORD=mklu` it writes the top's figures anew. `make handoff`
collects GDS, LEF, Liberty, netlist, SPEF and SDC of each level.

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make,
rumur for `make model`, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.
