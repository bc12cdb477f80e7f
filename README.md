# MKLU map-key lookup unit

MKLU is the map-key lookup unit of a columnar scan accelerator: 12 lanes and
12 hash banks in six hardened partitions (`mklu_part`) about a horizontal
spine, with the top (`mklu`) holding unpack, offset decode, scheduler,
crossbars, the reorder buffer's beat state, resolver and AXI4-Lite
registers. Each partition holds two lanes, their banks and their reorder
columns. It is built for ASAP7 at a 1.35 GHz core clock. The specification
is `doc/spec.rst`, the ports and registers `doc/interface.rst`, the units
`doc/microarchitecture.rst`, the integration notes `doc/integration.rst`
and the review table `doc/design_review.rst`.

Release 1.1 mends three faults of release 1.0 (b51d2bc) in the top's
control, reorder buffer and offset decode, and the top was laid out again
(run r50, layout of r49). Both levels are signed off: the sign-off command gave SIGNOFF PASS at `mklu_part` (28 checks) and at `mklu` (29 checks) on the layouts of r50, and every own check of `make signoff` passed. `make signoff` from a clean clone of d59dd2b repeated both verdicts and every own check with the same figures (run r51). Flat timing
across both levels passes at both corners in both modes, and the partition starts at 60.4%
utilization against 63%, listed in `signoff/pending` (see Closed and open).

![routed top](doc/images/mklu_routed.png)

The picture is the routed top of run r50, drawn by `make picture-top`: the
six partitions as their abstracts in two rows, the spine between them with
the crossbars' wires, the column inputs on the west edge and the results on
the east edge (supply left out). The routed partition is shown in the
specification, section 5.2.

## Targets and results

Each figure names its run, and `runs/runs.csv` gives the commit of each run.
The figures of r50 come from the sign-off command on each level with
`--record` and from every own check, run one by one in the working build at
d8b133d, the partition's sign-off at 4a92291 with the same RTL and bench
(`runs/r50_signoff.rst`). The partition's layout is that of r41,
unchanged since and rebuilt byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold at SS (setup) and FF (hold), 5% OCV, 25/10 ps uncertainty: partition | 0 ps | +1.6 ps / +11.1 ps | r50 (layout of r41) |
| Same, top, func mode | 0 ps | +2.0 ps / +13.6 ps | r50 |
| Same, top, shift mode (partition in its own run) | 0 ps | +6,153.6 ps / +4.1 ps | r50 |
| Flat across both levels, slow func setup / fast func hold / fast shift hold | 0 ps | +5.2 ps / +5.9 ps / +10.0 ps | r50 |
| Column inputs, 300 ps budget: input setup / hold, output setup / hold | 0 ps | +2.0 / +19.1 / +87.2 / +91.3 ps | r50 |
| Results, 370 ps budget: input setup / hold, output setup / hold | 0 ps | +6.2 / +21.0 / +49.8 / +55.9 ps | r50 |
| AXI4-Lite, 600 ps budget from cfg_clk_out: input setup / hold, output setup / hold | 0 ps | +208.7 / +30.8 / +271.7 / +113.7 ps | r50 |
| Clock insertion, flat, core_clk / behind the divider | 640 ps / 765 ps | 636.1 ps (slow shift) / 629.8 ps (slow shift) | r50 |
| Clock skew, flat | 120 ps | 64.6 ps (slow), 60.4 ps (fast) | r50 |
| Cells, partition / top / whole unit (routed) | 57,000 / 228,000 at synthesis | 28,316 / 110,052 at synthesis (the sign-off's count; the synthesis report gives 110,058); 44,520 / 167,738 / 434,858 routed (20,246 hold buffers in the top) | r50 |
| SRAM macros; lanes per partition | 48; 1 to 2 | 48 (12 fakeram_256x128, 36 fakeregfile_128x64); 2 | r50 |
| Outline, die (3:2) / partition | 182,160 um2 / 15,110 um2 | 522.72 x 348.48 um (182,157 um2) / 158.976 x 95.04 um (15,109 um2) | r50 |
| Starting utilization, partition / die | 63% | 60.4% (listed miss, set by the spine) / 58.4% (specification, section 5.3.1) | r50 |
| Routing layers, partition / top / supply | M1-M6 / M1-M7 / M8-M9 | signals to M5 and clock on M6 / M1-M7 / M8-M9 straps | r50 |
| Static IR drop, partition / top (partitions at their own power) | 1% / 2% | 0.66% VDD, 0.63% VSS / 1.40% VDD, 1.43% VSS | r50 |
| Static IR drop summed along one path, per rail | 3% | 2.06% VDD, 2.06% VSS (worst of each level added) | r50 |
| Top power at sign-off, partitions at their own runs' power | no limit | 658.3 mW (TT, sustained workload) | r50 |
| SLVT share of cells, top / partition / unit | 25% | 14.1% / 0% / 5.5% | r50 |
| Manufacturability rules (reserved tracks, padding, clock trunks) and GDS within the outline | no violation | all four rules pass at both levels | r50 |
| Floorplan and scan targets, partition / top | all | 27 of 28 (starting utilization listed) / 26 of 26 | r50 |
| Scan shift, partition / whole unit | every chain | 10 of 10 / 88 of 88 | r50 |
| Routed partition / top equal to RTL | proved | proved / proved | r50 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | r50 |
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,982 | r50 |
| Probe result back in lane order, contention-free beat | 16 cycles | 16 (derived from the first result beat, see below) | r50 |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | r50 |
| Bench runs of the sign-off, with the checks of the three mended faults as parts | all pass | 16 of 16 items | r50 |
| Line and branch coverage, top / partition | 90% | 99.863% and 99.656% / 100% and 100% | r50 |
| Mutants caught, main draw / control, top / partition | 85% / 70% | 27 of 30 / 19 of 20, 30 of 30 / 19 of 20 (one more equivalent) | r50 |
| Hand-off views read back against each level's timing | agree within 3 ps | partition: all corners; top: all ports but the two resets (open), the AXI4-Lite ports with the chip's multicycle paths (`mklu_view_axil.sdc`) | r50 |
| Sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 checks / SIGNOFF PASS, 29 checks; the same from a clean clone with `make signoff` | r50, r51 |

The bench cannot see inside the unit, so the 16-cycle figure is the
transfer of a beat's first result less the eight edges from its last
response to the result port (specification, section 3). It is not a
measurement independent of the 24-cycle one.

## Release 1.1

Release 1.1 is commit d8b133d for the RTL, bench, constraints and scripts,
judged by run r50; the commits after it add records and documents. Against
release 1.0 it mends three faults of the top's RTL, each with a bench check that fails
on release 1.0 and passes now:

* A change of CTRL.MODE or SEED was taken in the cycle before `hold`
  stopped the key port and beside a clear command, so a key beat could be
  taken at the edge of the change and a clear written with MODE could run
  after the change (bench run `registers`, parts `change_race` and
  `mode_clear`).
* The reorder buffer flagged every complete beat of a row longer than 32
  beats for emission in part, not only the oldest (`long_rows`, part
  `partial_emit`).
* Offset decode dropped the clamp level at the count of a stored tlast beat
  between passes, so an empty tlast beat lost rows whose offsets were
  repaired across offset beats (`offsets`, part `empty_tlast`).

To close timing on the new netlist, offset decode's near registers select
on the port's offset test last and form the next base plus each count ahead
of the count, the top's hold repair keeps a 20 ps setup margin, and the
top's synthesis takes the partition without its timing view (run r49,
`runs/r49_rtl_mends_layouts.rst`). The specification and interface
documents were brought into line with the unit at the same time (ready
timing after a core reset, the phase of `cfg_clk_out`, read timing, BUSY,
when a written MODE or SEED applies, unlisted bits).

`make signoff` from a clean clone of d59dd2b gave SIGNOFF PASS at both levels, passed every own check and rebuilt both layouts byte for byte (run r51, `runs/r51_make_signoff.rst`), and `signoff run --release` passed at the partition (29 checks, `runs/r51_mklu_part_release.txt`).

Open at the release: the partition's starting utilization, 60.4% against 63%, listed in `signoff/pending` (the spine needs 158.4 um of width for its wires), the top's `signoff run --release`, which was not run (it needs about three hours with the machine to itself), and the items under Closed and open.

## RTL freeze

The RTL was frozen at commit d06e2c4 (run r28). From there on an RTL change
needs a reason from a report, a review or a failing test, and CI measures
coverage. Since freeze, the result port got a two-entry output buffer and
the release logic fewer levels (e274536, from the paths of run r32), the key
and value streams are accepted independently with registered readies
(9831e9f, Design Review R18, from run r35), the forwarded clock has a
select of its own (9831e9f, from the top's sign-off of r31), and the three
faults above were mended (2513607, Design Review R19 to R21) with the
timing changes of 9d411e2 and 4a92291. The outline of both levels, derived
in section 5.3.1 of the specification, is fixed with the freeze.

## Closed and open

Closed: the RTL of both levels at full size, with the reference model and
the self-checking bench; constraints by mode; synthesis, scan, floorplan,
power grid, placement, clock tree, routing and ECO stages of both levels;
the sign-off of both levels (run r50), with DRC, LVS, IR drop, power, clocks, electrical, routing, slack in both modes at the slow, typical and fast corners, the bench, gate-level simulation, mutants and equivalence among its checks; flat timing across both levels at both corners in both modes; the three manufacturability rules and
the outline rule at both levels; scan shift through every chain; both
routed levels proved equal to their RTL; the SLVT share; and the
views for the chip (`make handoff`), read back against each level's own
timing (`make check-views`). CI from a clean clone of d59dd2b with an empty HOME passed 24 of 24 steps in 42 minutes (run r51) and rebuilt the layouts of r50 byte for byte.

Open: mutants 8, 11, 12 and 102 of the top and 91 of the partition survive. By a reading of the RTL
(runs/r14_top_split.rst, runs/r34_top_repair.rst; neither proved nor
simulated), none changes a port in any state that the unit reaches, so no
bench check catches them. The 16-cycle latency figure is derived from the
first result beat, since the bench may not look inside the unit. The top's
timing views read the two resets optimistically (+512.01 ps slow, +400.00
ps typical, +338.63 ps fast), so the chip times them from the netlist and
SPEF (integration notes, section 4.1); the chip's constraints for the
AXI4-Lite pins (`mklu_view_axil.sdc`) have not been tried in a chip's own
timing run. The flow's result on the same netlist and scripts has varied
by 10 ps between two runs (r49, trials a and b), for a reason not found;
trial n repeated the layout of record exactly.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, the partition from synthesis to GDS with
its early run, route check, conformance report, scan shift, routed
equivalence and views, the four-state reset run, then the top's synthesis,
early run, placement, clock trunk, global and detailed routing with its
route check, routed equivalence and conformance report, the SLVT share with
its self-test, and the floorplan check of both levels.
`.ci/run` first checks the tools and stops when `build/` has less than
20 GB free.
`make signoff` rebuilds both levels to GDS and runs the sign-off command at
each level and every own check (flat timing with `make flat-timing`, the
floorplan check, the SLVT share and the equivalence of both routed levels
among them); `SIGNOFF_RECORD="mklu_part mklu"` writes the figures of both
levels anew. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and
SDC of each level, and `make check-views` reads those views back against
each level's own timing (`make check-views-selftest` shows it failing on a
faulty view). `make test-mode-clear` runs the part `mode_clear` of the
bench run `registers` alone. `make model` runs the
Murphi protocol models (not in CI).

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make,
rumur for `make model`, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.
