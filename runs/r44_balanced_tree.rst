=====================================================
r44: the top's clock tree balanced to the partitions
=====================================================

Cause
=====

The port budgets count from the mean clock arrival at the registers. The
top's own sign-off takes the mean over the top's registers, and flat timing
over every register of the unit, 72% of which sit in the partitions behind
trees of their own. Until r43 the top's trunk gave the partition columns
their clock about 200 ps ahead of the top's registers, so that the
partitions' registers came out close to the top's, but not with them: read
flat in run r38, the top's registers arrived at 468.8 ps on average and the
partitions' at 511.5 ps. Flat timing then counted the input budgets from a
mean 31 ps later than the top's own run did, and the input ports into the
unpack missed setup by up to 24.7 ps on 296 endpoints (make signoff of
564b8ed), while the top's own run met them.

Fix
===

The clock tree stage now balances by measurement (69f0106). Once the leaf
trees are built, each of the 16 taps, each partition column and the
``cfg_clk`` tree is held back by BUFx2 delay buffers until its mean register
arrival at the slow corner, on placement estimates, meets that of the
latest group. A partition's registers count at its clock pin plus the
middle of the earliest and latest tree delay of its timing view. The first
buffers of a group count as 37 ps each, and later ones as much as the
group's earlier ones gave, so that a chain that the legalizer moves away
from its driver does not overshoot. The stage printed::

   cts: balance round 1, clock_tap_6        454.5 ps, step 37.0 ps, 2 delay buffers
   cts: balance round 1, clock_part_east    537.2 ps, step 37.0 ps, 0 delay buffers
   ...
   cts: balanced to 537.2 ps, groups within 28.1 ps

The same run moved the top's rows one row height above its south edge
(e320b14), so that no rail or strap via reaches past the outline, and the
conformance report now holds each level's GDS to its outline (556cb67).

Result
======

The flow's stages read, on the same netlist:

======================  ==========  ==========  ==========
Stage                   Setup       TNS         Hold
======================  ==========  ==========  ==========
clock tree              -82.76 ps   -43.7 ns    +1.71 ps
global route            -29.72 ps   -189 ps     +15.00 ps
final, extracted        -1.48 ps    -5.65 ps    +12.62 ps
======================  ==========  ==========  ==========

The clock tree stage's repair gave up on the input and output paths (it
took back its own changes as worse) and inserted 9,691 hold buffers, most
of which the later stages removed again: the top ends with 168,010 cells
against 166,263 in r42. The routed top holds 16,507 hold buffers, 5,194 of
them in the fan-out of the 1,991 data inputs (streams, result ready and
AXI4-Lite), counted from the final netlist. The netlist of r42 was not
kept, so the count before the balance is not known. The router left no violation, and the routed top
is proved equal to its RTL (``make equiv-top-final``, 36 s).

Flat timing of the routed levels (``make flat-timing``) gave the mean
arrival of each group of registers at the slow corner in func:

==================================  ===============  ===============
Registers                           Run r38          Run r44
==================================  ===============  ===============
top, unpack and result packer       468.7 ps         520.3 ps
top, all (20,650)                   468.8 ps         523.7 ps
partitions (52,434)                 511.5 ps         503.7 ps
all core registers (73,084)         499.5 ps         509.4 ps
insertion, slow func                577.8 ps         581.0 ps
skew, slow func                     97.3 ps          62.8 ps
flat setup, slow func               -36.4 ps         -1.7 ps
flat hold, fast func                +11.4 ps         +3.0 ps
==================================  ===============  ===============

Flat setup now misses on two endpoints inside the top
(``u_resolver.u_packer.entry_valid[1]`` to ``u_control.seed``, -1.7 ps),
which the flow read at -1.5 ps, and no longer on any port. The three other
flat runs pass. The partitions' trees came out 20 ps earlier on extracted
wires than the balance estimated from their timing view, so the top's
registers now follow the partitions' by 20 ps.

A partial sign-off (slack and electrical) on this layout read::

   FAIL  slack  fail output_hold/shift/FF: -0.005145 ns, u_registers.s_axil_rdata[26] to s_axil_rdata[26];
                6 of 774 endpoints miss
                fail setup/func/SS: -0.008401 ns, s_key_tkeep[40] to
                u_unpack.u_offset_decode.near_base[2][3]/D; 33 of 47562 endpoints miss
   PASS  electrical  13 of 13 items passed

The failing setup path carries no hold buffer. Its capture register is
clocked 37 ps before the register nearest the mean. Within each tap the
registers' arrivals spread by 2 to 9 ps, but across the taps they spread by
26 ps once routed: the five western taps arrive at 512 to 516 ps and the
eastern ones at up to 538 ps, where the placement estimate had put all of
them within 16 ps. In shift mode the ``cfg_clk`` registers take
``scan_clk`` through their own delay chain of BUFx2 cells, which at the
fast corner runs 57 ps ahead of the trunk, so the AXI4-Lite outputs missed
hold against the mean.

Not checked in this run: the whole sign-off of the top (started on this
layout, see below), the partition, which did not change.

Second try (run r45, not kept)
==============================

The balance of r44 read the trunk at the resistance of single-width M5,
while it routes at double width and spacing. The placement estimate then
put the partitions' registers, behind 176 um of arm and 78 um of column
wire, 40 ps later than routed, and the top was held back to them. Run r45
assigned the trunk's routing rule before the balance, so that the estimate
used it, gave a group that had no buffer after the first round a step of
18.5 ps instead of 37, added an ECO step that holds back any tap more than
9 ps before the top's mean on extracted wires (none was), and asked the
flow for 25 ps of hold in hand on the AXI4-Lite outputs for shift mode.

============================================  ==================  ==================
Figure                                        r44                 r45
============================================  ==================  ==================
top registers, slow, spread of mid arrivals   34.0 ps             19.8 ps
top / partition registers, mean, flat         523.7 / 503.7 ps    521.7 / 511.3 ps
global route setup                            -29.72 ps           -3.45 ps
final setup / hold, flow                      -1.48 / +12.62 ps   -2.92 / +9.55 ps
flat setup, slow func                         -1.7 ps             -0.3 ps
flat hold, fast func                          +3.0 ps             -3.0 ps
flat skew, slow func                          62.8 ps             66.1 ps
============================================  ==================  ==================

The top's registers now come 10 ps after the partitions' instead of 20,
and its own spread halved (5,443 hold buffers in the inputs' fan-out), but the partition columns came out 31 ps apart
at their pins, and flat hold at the fast corner missed by 3.0 ps on an
input port (``s_val_tdata[265]`` into ``u_unpack.lane_in_value``), because
flat timing counts the input budgets from a mean that the partitions pull
earlier than the top's. The flow's final miss moved to ``m_res_tready``
into the result packer (-2.92 ps). No sign-off run judged this layout, and
it was not kept: r44 stays the layout of record, and its whole sign-off
below decides the next step.

Whole sign-off of the top
=========================

The top's whole sign-off on the layout of r44 took 185 minutes
(``runs/r44_mklu_signoff.txt``). It passed 27 checks, among them drc on the
rows that now clear the south edge, lvs, clocks, electrical, routing, bench
(16 of 16), gatesim (24 of 24), mutants and both equivalence checks. Slack
stayed open on the two listed misses, setup -8.4 ps at SS in func and
output hold -5.1 ps at FF in shift, as the partial run had read. It failed
two checks::

   FAIL  levels  mklu_part: no run of its own has judged this GDS
   FAIL  record  fail listed: bench_probe_latency_cycles is not in runs/signoff.csv
                 fail power_mw: 106.6, recorded as 658.02

The partition's layout has not changed since r41, but its GDS was merged
again in this build, and the merge writes a new timestamp into the stream.
The partition's own run had judged the earlier copy, so the top's run took
no power from it. Power (106.6 mW) and IR drop (1.46% VDD, 1.27% VSS, both
at a leaf buffer of the west channel) therefore count the partitions at no
power, and do not judge the grid. The partition's sign-off was started
again on the current GDS. The new bench figure is written by the next run
with ``--record``.

The partition's whole sign-off on the current GDS then passed 28 checks
but failed record, on the new bench figure ``bench_probe_latency_cycles``.
Run again with ``--record`` it gave SIGNOFF PASS (28 checks) and wrote the
partition's figures, the same as in r41 with the new one added
(``runs/r44_mklu_part_signoff.txt``). The top's run of IR drop, power and
levels against this partition run is not done in this session.
