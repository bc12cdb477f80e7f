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

Release 1.0 is commit b51d2bc. Both levels are signed off: `make signoff`
from a clean clone gave SIGNOFF PASS at `mklu_part` and at `mklu` (run r47),
and so did `signoff run --release` at each level. Flat timing across both levels misses hold by 1.4 ps at the fast corner on
one input register, and the partition starts at 60.4% utilization against
63%; both stay open in `signoff/pending` (see Closed and open).

![routed top](doc/images/mklu_routed.png)

The picture is the routed top of run r47, drawn by `make picture-top`: the
six partitions as their abstracts in two rows, the spine between them with
the crossbars' wires, the column inputs on the west edge and the results on
the east edge (supply left out). The routed partition is shown in the
specification, section 5.2.

## Targets and results

Each figure names its run, and `runs/runs.csv` gives the commit of each run.
All figures below come from run r47, `make signoff` from a clean clone of
b51d2bc, which rebuilt both levels, ran the sign-off command on each with
`--record` and ran every own check (`runs/r47_make_signoff.rst`). The view
check and the `mode_clear` run read the same layout and RTL in the working
build. The partition's layout is that of r41, unchanged since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 25/10 ps uncertainty: partition setup / hold (hold at FF) | 0 ps | +1.6 ps / +11.1 ps | r47 (layout of r41) |
| core_clk, same: top setup / hold | 0 ps | +1.9 ps / +12.3 ps | r47 |
| cfg_clk and cfg_clk_out (AXI4-Lite), same: top setup / hold | 0 ps | +141.7 ps / +8.7 ps | r47 |
| scan_clk in shift, same: top setup / hold (partition in its own run) | 0 ps | +6,195 ps / +3.5 ps | r47 |
| Flat across both levels, slow func setup / fast func hold / fast shift hold | 0 ps | +2.6 ps / -1.4 ps (1 endpoint, listed) / +2.9 ps | r47 |
| Column inputs, 300 ps budget: input setup / hold, output setup / hold | 0 ps | +1.9 / +12.3 / +90.5 / +70.2 ps | r47 |
| Results, 370 ps budget: input setup / hold, output setup / hold | 0 ps | +7.9 / +15.2 / +69.7 / +47.4 ps | r47 |
| AXI4-Lite, 600 ps budget from cfg_clk_out: input setup / hold, output setup / hold | 0 ps | +272.9 / +8.7 / +141.7 / +107.3 ps | r47 |
| Clock insertion, flat, core_clk / behind the divider | 640 ps / 765 ps | 621.5 ps (slow shift) / 608.3 ps (slow shift) | r47 |
| Clock skew, flat | 120 ps | 71.0 ps (slow), 67.2 ps (fast) | r47 |
| Cells, partition / top / whole unit (routed) | 57,000 / 228,000 at synthesis | 28,316 / 110,955 at synthesis; 44,520 / 169,778 / 436,898 routed (18,212 hold buffers in the top) | r47 |
| SRAM macros; lanes per partition | 48; 1 to 2 | 48 (12 fakeram_256x128, 36 fakeregfile_128x64); 2 | r47 |
| Outline, die (3:2) / partition | 182,160 um2 / 15,110 um2 | 522.72 x 348.48 um (182,157 um2) / 158.976 x 95.04 um (15,109 um2) | r47 |
| Starting utilization, partition / die | 63% | 60.4% (listed miss, set by the spine) / 58.4% (specification, section 5.3.1) | r47 |
| Routing layers, partition / top / supply | M1-M6 / M1-M7 / M8-M9 | signals to M5 and clock on M6 / M1-M7 / M8-M9 straps | r47 |
| Static IR drop, partition / top (partitions at their own power) | 1% / 2% | 0.66% VDD, 0.63% VSS / 1.51% VDD, 1.43% VSS | r47 |
| Static IR drop summed along one path, per rail | 3% | 2.17% VDD, 2.06% VSS | r47 |
| Top power at sign-off, partitions at their own runs' power | no limit | 658.2 mW (TT, sustained workload) | r47 |
| SLVT share of cells, top / partition / unit | 25% | 15.3% / 0% / 5.9% | r47 |
| Manufacturability rules (reserved tracks, padding, clock trunks) and GDS within the outline | no violation | all four rules pass at both levels | r47 |
| Floorplan and scan targets, partition / top | all | 27 of 28 (starting utilization listed) / 26 of 26 | r47 |
| Scan shift, partition / whole unit | every chain | 10 of 10 / 88 of 88 | r47 |
| Routed partition / top equal to RTL | proved | proved / proved | r47 |
| Four-state reset, top control outputs | none unknown | 11 of 11 known | r47 |
| Sustained probe rate | 8,000 entries per 1,000 cycles | 8,982 | r47 |
| Probe result back in lane order, contention-free beat | 16 cycles | 16 (derived from the first result beat, see below) | r47 |
| First result of a contention-free beat | 24 cycles after acceptance | 24 | r47 |
| Bench runs, sign-off bench / mode_clear | all pass | 16 of 16 items / fails (open, see Release 1.0) | r47 / a947d19 |
| Line and branch coverage, top / partition | 90% | 99.86% and 99.66% / 100% and 100% | r47 |
| Mutants caught, main draw / control, top / partition | 85% / 70% | 27 of 30 / 19 of 20, 30 of 30 / 19 of 20 | r47 |
| Hand-off views read back against each level's timing | agree within 3 ps | partition: all corners; top: all ports but the two resets (open), the AXI4-Lite ports with the chip's multicycle paths (`mklu_view_axil.sdc`) | r47 |
| Sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 27 checks / SIGNOFF PASS, 28 checks; with `--release` 29 / 30 checks | r47 |

The bench cannot see inside the unit, so the 16-cycle figure is the
transfer of a beat's first result less the eight edges from its last
response to the result port (specification, section 3). It is not a
measurement independent of the 24-cycle one.

## Release 1.0

Release 1.0 is commit b51d2bc, judged by run r47. From a clean clone,
`make signoff` rebuilt both levels from the RTL to GDS, built the hand-off
views (`make handoff`), gave SIGNOFF PASS at `mklu_part` (27 checks) and at
`mklu` (28 checks) and recorded their figures in `runs/signoff.csv`. Every
own check passed except flat timing, and the floorplan check passed with
the partition's starting utilization listed as open. `signoff run
--release` gave SIGNOFF PASS at the partition (29 checks,
`runs/r47_mklu_part_release.txt`) and at the top (30 checks,
`runs/r47_mklu_release.txt`), both on the layouts of that rebuild. The
top's release run needs the machine to itself (194 minutes, 23.7 GB), and
a first attempt beside the top's sign-off was ended by the kernel for lack
of memory.

Open at the release, each with its figure and cause:

* Flat hold at the fast corner in func, -1.4 ps on one endpoint
  (`s_off_tdata[57]` into `u_unpack.u_offset_decode.slot_high[0][1]`), in
  `signoff/pending`. Flat timing counts the input budgets from the mean of
  all the unit's registers, which at the fast corner comes 14.5 ps before
  the top's own, since the partitions' trees gain more than the top's wired
  trunk. Sign-off reads the endpoint at +12.3 ps.
* The partition's starting utilization, 60.4% against 63%, in
  `signoff/pending`: the spine needs 158.4 um of width for its wires.
* The bench run `mode_clear` (`make test-mode-clear`) fails: a single CTRL
  write of MODE with CLEAR lets the core take the new mode while the clear
  runs (STATUS reads 0x7), where specification section 1.6 says the clear
  runs first. The streams stay held until the clear ends, so only STATUS
  shows it. The integration notes, section 8, give it as the release's
  known deviation with the software sequence that avoids it.
* The top's timing views relate the AXI4-Lite ports to `core_clk`, not to
  `cfg_clk_out` at half its rate, and read the resets optimistically
  (integration notes, section 4.1). After the release, the top's hand-off
  gained `mklu_view_axil.sdc`, the multicycle paths that the chip adds on
  the AXI4-Lite pins, with which the view agrees with the netlist there
  within 1.03 ps. The resets stay open, and the chip times them from the
  netlist.

Commits after b51d2bc add run records and documents, the bench run
`mode_clear`, the record of a trial change for it (r48) and the chip's
constraints for the top's timing view. None changes the RTL, the unit's
own constraints or the layout scripts, and CI from a clean clone of
475fc5d rebuilt the same layouts byte for byte.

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
the self-checking bench; constraints by mode; synthesis, scan, floorplan,
power grid, placement, clock tree, routing and ECO stages of both levels;
the sign-off of both levels from one clean rebuild (run r47), with DRC, LVS,
IR drop, power, clocks, electrical, routing, slack in both modes at the
slow, typical and fast corners, the bench, gate-level simulation, mutants
and equivalence among its checks; the three manufacturability rules and
the outline rule at both levels; scan shift through every chain; both
routed levels proved equal to their RTL in CI; the SLVT share; and the
views for the chip (`make handoff`), read back against each level's own
timing (`make check-views`). The top's clock is balanced at the clock tree
stage and again on the routed wires, where the partition columns round
their count of delay buffers down, so that no partition is clocked after
the latest tap (run r47). CI passed from a clean clone with an empty HOME in
36 minutes (24 of 24 steps) at 475fc5d, and rebuilt the layouts of r47 byte for byte.

Open, beside the items of the release above: mutants 8, 11, 12
and 102 of the top and 91 of the partition survive. By a reading of the RTL
(runs/r14_top_split.rst, runs/r34_top_repair.rst; neither proved nor
simulated), none changes a port in any state that the unit reaches, so no
bench check catches them. The
16-cycle latency figure is derived from the first result beat, since the
bench may not look inside the unit. The fix for `mode_clear` is known (the
core must not take a change in the cycle in which a clear command arrives),
but it changes the RTL of the top. Its trial rebuild (run r48,
`runs/r48_mode_clear_trial.rst`) passed the bench with the MODE-with-CLEAR
steps and missed setup at the flow's final stage by 23.99 ps (TNS -985.5
ps), mostly on the offset decode's paths from `s_key_tkeep`, which
synthesis built 22 ps slower than for release 1.0, and on the seed's load
enable (-16.2 ps). The fix stays out of the RTL of record. It needs an ECO
on the release's routed database or a shorter input path in the offset
decode, and then a new sign-off of the top.

## Use

The test command is `make ci` (what `.ci/run` runs): the function checks and
mutants under the sign-off command, the partition from synthesis to GDS with
its early run, route check, conformance report, scan shift, routed
equivalence and views, the four-state reset run, then the top's synthesis,
early run, placement, clock trunk, global and detailed routing with its
route check, routed equivalence and conformance report, the SLVT share with
its self-test, and the floorplan check of both levels.
`make signoff` rebuilds both levels to GDS and runs the sign-off command at
each level and every own check (flat timing with `make flat-timing`, the
floorplan check, the SLVT share and the equivalence of both routed levels
among them); `SIGNOFF_RECORD="mklu_part mklu"` writes the figures of both
levels anew. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and
SDC of each level, and `make check-views` reads those views back against
each level's own timing (`make check-views-selftest` shows it failing on a
faulty view). `make test-mode-clear` runs the bench's thirteenth run, which
fails on the current RTL (see Release 1.0). `make model` runs the
Murphi protocol models (not in CI).

Tools needed: the `signoff` command (the project's sign-off), Yosys,
OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make,
rumur for `make model`, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.
