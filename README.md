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
The partition's sign-off figures come from its recorded run of r44 (layout of
r41, b816473). The top's figures come from run r44 (69f0106,
tree balanced by measurement, rows clear of the south edge), with its
whole sign-off on that layout, and the bench's from the bench run of
ae095aa.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,982 | ae095aa |
| Probe result back in lane order, contention-free beat | 16 cycles | 16 (derived from the first result beat, see below) | ae095aa |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | ae095aa |
| Bench runs | all pass | 12 of 12 (16 of 16 sign-off items) | r44 |
| Line and branch coverage, top / partition | 90% | 99.86% and 99.66% / 100% and 100% | ae095aa |
| Mutants, main draw / control, top | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | ae095aa |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, figures recorded (also r27, r33, r40, r41) | r44 |
| Partition cells | 57,000 | 28,316 | r41 |
| Partition setup / hold at sign-off, SS and FF | 0 ps | +1.6 ps / +11.1 ps | r41 |
| Partition static IR drop | 1% | 0.66% VDD, 0.63% VSS | r41 |
| Top cells at synthesis | 228,000 | 110,961 | r44 |
| Top setup / hold on extracted wires, flow's final stage | 0 ps | -1.48 ps (5 endpoints, listed) / +12.62 ps | r44 |
| Top router violations | 0 | 0 | r44 |
| Top static IR drop, sign-off, partitions drawing their own power | 2% | not judged on r44's grid with the partitions' power (the run counted them at no power, see below: 1.46% VDD, 1.27% VSS); 1.33% VDD, 1.46% VSS on the same grid with their power | r44, r43 |
| SLVT share of cells, top / partition / unit | 25% | 15.5% / 0% / 6.0% | r44 |
| Starting utilization, partition / die | 63% | 60.4% (listed miss, set by the spine) / 58.4% | r44 |
| Conformance of the routed levels | no violation | all four rules pass at both levels, GDS within the outline | r44 |
| Floorplan and scan targets, partition / top | all | 27 of 28 (starting utilization listed) / 26 of 26 checks | r44 |
| Scan shift, partition / whole unit | every chain | 10 of 10 / 88 of 88 | r44 |
| Routed partition / top equal to RTL | proved | proved / proved (36 s) | r43 / r44 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | r44 |
| Flat setup / hold, slow func / fast func | 0 ps | -1.7 ps (2 endpoints inside the top, listed) / +3.0 ps | r44 |
| Clock insertion, flat, core_clk / behind the divider | 640 ps / 765 ps | 593.9 ps (slow shift) / 580.7 ps (slow shift) | r44 |
| Clock skew, flat | 120 ps | 62.8 ps | r44 |
| Sign-off of the top | SIGNOFF PASS | not signed off: 27 checks pass, drc, lvs, clocks, electrical, routing, gatesim and mutants among them; slack open (setup -8.4 ps at SS in func, output hold -5.1 ps at FF in shift); levels and record failed | r44 |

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
partition from floorplan to GDS and views, signed off whole (r41, and again
inside make signoff of 564b8ed) with its own checks passing, and the top
from floorplan to GDS with no router violation, the three manufacturability
rules and the outline rule met at both levels (the top's rows now leave one
row free at its south edge, so no shape leaves the outline), its scan
chains shifting through every partition, flat insertion delay and skew
within their limits, both levels proved equal to their RTL in CI, the SLVT
share measured, and its views for the chip. The top's clock tree is
balanced by measurement to the partitions' registers (run r44), which
brought flat setup on the input ports from -24.7 ps to passing and flat
skew from 87.9 ps to 62.8 ps. The top's whole sign-off on the layout of
r44 (`runs/r44_mklu_signoff.txt`) passed 27 checks, drc, lvs, clocks,
electrical, routing, gatesim, mutants and equivalence among them. It failed
levels, because the partition's own run had judged an earlier copy of the
partition's GDS, which the merge rewrites with a new timestamp, and so it
also drew the partitions at no power in IR drop and power. It failed record
on the new latency figure, which the next recorded run writes. The
partition's sign-off on its current GDS then passed again and recorded its
figures (r44); the top's IR drop, power and levels have not been run
against it yet. CI passed from a clean clone with an
empty HOME in 35 minutes (24 of 24 steps) at ac59719, and its top layout
came out byte-identical to run r44's.

Open, each in `signoff/pending` with its figure: the top's setup at the
slow corner in func (-8.4 ps on 33 input-port endpoints of the offset
decode, whose taps came out 26 ps earlier than the eastern ones once
routed), the top's output hold in shift at the fast corner (-5.1 ps on six
AXI4-Lite outputs, whose registers take the scan clock through a delay
chain that runs ahead of the trunk at that corner), the flow's final setup
(-1.48 ps), flat setup (-1.7 ps on two paths inside the top), and the
partition's starting utilization (60.4% against 63%, set by the spine).
A second try at the balance (run r45) halved the top's spread but missed
flat hold on an input port and was not kept. Mutants 8, 11, 12 and 102 of
the top and 91 of the partition survive: none changes a port in any state
that the unit reaches, so no bench check catches them. The 16-cycle
latency figure is derived from the first result beat, since the bench may
not look inside the unit. A single CTRL write of MODE with CLEAR lets the
core take the new mode while the clear runs (STATUS reads 0x7), where
specification section 1.6 says the clear runs first; a scratch case showed
it, the bench does not yet check it, and the RTL is frozen. The top is not
signed off.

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
