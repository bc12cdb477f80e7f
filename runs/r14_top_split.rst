===================================================
r14 to r17: the top after the split, and sign-off
===================================================

r14: the top after the reorder split (87786bb)
==============================================

With the reorder columns in the partitions and the shorter offset decode,
unpack and scheduler paths, the top synthesized to 107,325 cells and 19,936
flops (179,918 and 34,667 before). It now fits a sign-off level of this
machine (about 110,000 cells), and stays above the specification's 76,000.
Judged at global route after placement:

==========================  ==============  ==============  ==============
Figure                      r07             r14             r15 (LVT)
==========================  ==============  ==============  ==============
top cells                   179,918         107,325         109,708
overflow, tracks            8,966           908             1,079
WNS                         -281.0 ps       -163.1 ps       -76.0 ps
TNS                         -410,035 ps     -136,925 ps     -18,280 ps
==========================  ==============  ==============  ==============

The worst r14 paths were the result valid, gated by the reset synchronizer
in the southwest corner (-163 ps), and the resolver's take position into
partition 5 (-142 ps). The result port now has a synchronizer of its own and
each partition its own copy of the read position (b15367b). Synthesis then
mapped the logic to LVT alone (r15). Of the endpoints of r15, 114 are under
-37 ps: 69 in the unpack (the key register into partition 5, -76 ps, and the
offset decode's base selects, -66 ps), 25 in the scheduler, 10 at partition
5's inputs and 8 in control.

r16: the top's first clock tree (b15367b)
=========================================

The stock tree builder, run on the placed top with the partitions as
macros, gave a latency of 459 to 745 ps and a skew of 286 ps, against the
specification's 640 ps and 120 ps, and global route then stopped on
congestion near (14.8, 92.3) um, in the west channel of the registers and
clock root::

  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can
  fill, up to 174% near (14.8, 92.3) um.

The trunk from the southwest corner along the spine has to be built by
script, as the plan says, with the partitions' own insertion (150 to 230 ps)
balanced into it. That is the next work for the top.

r17: the partition's first whole sign-off (b15367b)
===================================================

``signoff run signoff/mklu_part.toml`` took 19 minutes with 4 cores. Of 27
checks, 24 passed, setup and hold at the slow and fast corners among them,
and three failed:

* gatesim: the top's check that one partition at most sends a cancel fired
  in the first cycle, before any reset had reached the partitions' power-up
  state. The check now waits for a reset.
* drc: 164 markers of M4.S.2 at a register file's pins, between the pin
  and the supply bar that the LEF puts 24 nm from it. Macros that have no
  GDS are now left empty in the stream, as their own layout replaces them.
* ir: 2.70% on VDD and 2.74% on VSS, at a carry file in the north-east,
  against the partition's share of 1%. The grid needs more metal from M6
  down to the register files; this is open.

r18: the unpack and offset decode withdrawn (d76f145)
=====================================================

The mutant check simulates the RTL as synthesis reads it before it draws
any mutant. With the shorter unpack and offset decode of f4e4683 that base
run failed the contention and offsets runs, while the same RTL passed in
the simulator::

  error run: with no mutant on, run test=contention of mklu_tb does not pass
  on the RTL as Yosys reads it: BENCH ERROR [queued probes] cycle 2000:
  row 1: extra pair slot 1890

Putting back the earlier unpack and offset decode alone cured contention
and offsets; the scheduler was not the cause. The cause inside the two
units was not found. Both units, and the control unit whose hold timing
the new unpack relied on, went back to their earlier form, with the cfg
reset fix kept in control. The top's figures of r15 come from the withdrawn
units; the top's timing at placement must be judged again.

The same base run then failed the resets_random run (LOAD_INSERTED read as
0x12f against 0x12b), first with the counters' cfg_clk copies and, once
those were taken out, with the seed register of the partition; with both
taken out it passes. The partition figures of r15 come from the netlist
with the seed register.

r22: the cause of the r18 failures
==================================

The offset decode of f4e4683 chose the other of its two slots with
``used_next[~s]``, where ``s`` is an ``int`` loop index. ``~s`` is -1 or -2,
outside the two-bit vector. The simulator reads such a select as 0, and
synthesis turned it into a defined 1 for slot 0. At cycle 1938 of the
contention run both slots were freed at a probe's last beat while the skid
held a beat, and the synthesis reading copied the skid beat into both
slots (``join_slot`` 11 against 10). ``s_off_tready`` then differed, the
lane queues received row tags one apart from cycle 1943, and a duplicate
was not cancelled, which is the extra pair of r18. The simulator's lint
gives no warning for the select, even with all warnings on.

With ``used_next[1 - s]`` the shorter unpack and offset decode and the
control unit of f4e4683 return. All 12 bench runs pass, the mutant check's
base run passes, and the runs also pass from a random and an all-ones start.
The counter copies and the seed register, put back on top of the fixed RTL
in a scratch copy, passed the base run twice; their off-by-four failure of
r18 was not reproduced, so its cause is not shown.

r20: mutants of the current RTL (5cdc597)
=========================================

The main draw caught 26 of 30 (bar 26) once the bench checked that
``cfg_clk_out`` is held low under both resets, which caught the divider's
reset mutant; the control draw caught 19 of 20. The survivors are listed as
weaknesses of the bench, not yet given a better test:

* 8: the load-insert count takes lane 6's second response port as valid
  whenever its load outcome reads inserted.
* 12: a bank's response sequence bit 4 loads without its compare valid.
* 13: a bank's compare clock gate is always enabled (power only).
* 28: bit 3 of a cancel target written into partition 2's reorder column
  held at 1.
* 102 (control): the allocation of buffer position 30 inverted in the beat
  load condition.

r23: the partition's second whole sign-off (331fd99)
====================================================

With every unit's checks waiting for a first reset and macros without GDS
left empty, gatesim and the earlier M4.S.2 markers pass. Two new failures
came up, and IR drop was still open::

  fail slew/func/SS: 4 pins over; worst hold15406/Y 0.4226 ns (at most 0.32)
  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
       at (151.07, 5.80) in mklu_part; stock blocks have none

The four BUFx2 hold buffers of the global route stage drive a register
file's tied write-mask pins, which their estimated wires hid. The ECO stage
now repairs slew and load on extracted wires before timing (3099589), and
the route check reads the final violator report. The V0 marker sat under a
7 nm M1 patch that the router had added beside an OAI21x1 pin; with routing
started at M2 the partition has no M1 patch, and the deck passes on two
draws of its windows (d4b444e).

r24: the top's scripted clock trunk (7466960)
=============================================

The trunk runs from a root buffer at the clock mux to the spine centre and
splits into 16 placed taps; partition pins are clocked about 200 ps early,
which is their own tree. At the top's global route, partitions' trees
included:

=====================  ==================  ==================
Clock, corner          r16, stock tree     r24, scripted
=====================  ==================  ==================
core_clk, slow         459 to 745 ps       639.0 ps, skew 93.5
core_clk, fast         not read            391.3 ps, skew 71.6
scan_clk, slow         not read            681.1 ps, skew 95.1
cfg_clk, slow          not read            504.6 ps, skew 15.0
=====================  ==================  ==================

Global route completes, with no hard overflow. Detailed route stopped at
about 13,600 violations after seven iterations, 11,428 of them spacing at
partition pins: the abstract blocked M1 to M5 with one rectangle a layer
over every pin, 23 nm past the outline. With the pins cut free in a scratch
abstract, 4,316 violations were left after three passes, 4,309 at the
partition edges. The abstract is the next fix. Shift-mode insertion is
41 ps over its limit.

r25: top timing with the restored units (1253a2b)
=================================================

With the seed registered in the partition, the shorter unpack and offset
decode, and STATUS and the counters moving only between cfg_clk edges, the
worst setup at global route went from -127.6 ps (r21) to -84.9 ps. Six
placements of nearly the same netlist gave -85 to -165 ps and 521 to 9,187
overflowing tracks, always in the spine column near x = 324 um. The worst
paths left are wires: lane keys into partitions 2 and 5 (-63.9 ps), the
seed into partition 2 (-57 ps), the row tag select (-42.8 ps), the result
packer (-59.4 ps) and the scan outputs (-84.9 ps).

r26: the partition's grid and clock gate buffers (758ff6c)
==========================================================

Each register file draws 13.4 mA, and the north-east carry files hung on
one VDD strap with twelve single-cut vias. With M6 pin groups every 40
tracks, narrow M5 straps over every SRAM and two cuts from the core straps
to M6, the static drop fell from 2.70% and 2.74% to 0.656% and 0.619%
against the 1% share. A buffer in front of each clock gate took the last
48 clock trunk shapes below M5 away. The whole sign-off passed 26 checks.
It failed the stale pending row of ir and the missing record row. Four
runs with small grid and tree changes gave setup from -5.5 to +4.9 ps, so
the partition's timing closure is narrow.

r28: RTL freeze (d06e2c4)
=========================

The RTL is frozen at d06e2c4, after the row tag, packer and seed changes
that the top's global route called for (r25). All 12 bench runs pass with
8,982 entries per 1,000 cycles. Coverage of all runs together is 99.86% of
lines and 99.65% of branches at the top and 100% of both in the partition.
The lines not reached are the scheduler's check-only arm of
``pop_below_base``, which only a fault reaches, and the offset decode's arm
for a released beat without entries and without tlast, which the unpack
never releases. CI runs coverage from here on. The top's timing is not
closed at freeze: lane keys into the east partitions and the scan outputs
still miss at global route, and they will need layout fixes or an RTL
change with a reason from a report.

r30: the top's function checks after freeze (2c4d772)
=====================================================

``signoff run signoff/mklu.toml`` with the checks that need no layout:

==================  =============================================================
Check               Result
==================  =============================================================
size                113,680 cells, buffers and ties aside, at most 114,000: pass
gatesim, synthesis  12 of 12 runs pass on the netlist, from three random starts
                    and from all ones
mutants             27 of 30 (bar 26) and 19 of 20 in control (bar 14)
rtl, structure,     not run: they read the routed top, which does not exist yet
crossings, equiv
==================  =============================================================

The size check passing with 320 cells to spare, the pending row mklu:size
was taken out. The surviving mutants are 8 (the reorder buffer's
arrive_valid of lane 13 stuck at 1 in the inserted count), 12 (a bank's
resp_seq bit 4 held at 1 while its compare is not valid), 13 (a bank's
compare clock gate always enabled) and 102 (the beat load condition of
buffer position 30 inverted). No legal input reaches them: 8 differs only
at the first edge of a core reset, 12 only while the response is not
valid, which the response crossbar never writes, 13 only in power, and 102
only in the cycle after an allocation that follows a mode change, two edges
before the first reader. In the partition's own draw (r27 and later),
mutant 91 (the reorder column's alloc_taken without reset) needs a reset
pulse of one edge at the partition, which the top never gives.

r31: the top routed to GDS (84d2761)
====================================

With the partition's abstract notched at its pins, the reserved M6 track
along its pin edge blocked, the trunk nets held to M5-M7 and rerouting
around the last markers, the top at the frozen RTL routes with no router
violation. Its final stage reads, on extracted wires:

==========================  ==========================  ===================
Item                        Result                      Limit
==========================  ==========================  ===================
router violations           0                           0
setup, slow                 -73.50 ps (open)            0
hold, both corners          +1.98 ps                    0
design area                 117,497 um2, 65%
conformance                 reserve and padding pass,   none
                            3 trunk shapes on one net
                            below M5, each 0.297 um
scan shift                  88 of 88 chains             all
==========================  ==========================  ===================

Flat timing across both levels (``make flat-timing``, each partition read
with its own SPEF) gave:

============  ============  ===========  =================  ================
Corner, mode  Setup         Hold         Insertion, core /  Skew, core /
                                         divided            divided
============  ============  ===========  =================  ================
slow, func    -554.2 ps     +25.3 ps     564.1 / 520.3 ps   435.5 / 11.8 ps
slow, shift   +416.6 ps     -107.3 ps    573.1 / 564.4 ps   435.5 / 11.8 ps
fast, func    +46.1 ps      +5.3 ps      377.8 / 281.8 ps   296.4 / 7.5 ps
fast, shift   +574.7 ps     -114.2 ps    384.5 / 312.0 ps   296.4 / 7.5 ps
============  ============  ===========  =================  ================

Insertion meets its limits in every mode and corner. Three findings are
open. The seed's two-cycle exception names the partitions' seed pins,
which flat timing reads as hierarchical pins and rejects (768 warnings),
so the seed paths are timed in one cycle there, and they make most of the
setup miss. The core skew counts the divider register, which the trunk
clocks from its root at about 110 ps, so that cfg_clk starts early; its
output is a clock, and the skew among the other sinks is not yet read
apart from it (87 ps in the flow's own estimate). One shift-mode hold path
misses by about 110 ps at both corners and is not yet diagnosed.

r32: CI from a clean clone (84d2761)
====================================

``.ci/run`` on a clean clone with an empty HOME passed 21 of 21 steps in 29
minutes, with both levels taken to GDS. The partition's final DEF is
identical to the working tree's. The top differs: its netlist came out at
110,468 cells against 114,159 in r31, because the top's synthesis reads
the partition's timing view and the working tree had kept a netlist made
against the view of r27 (the make rule now depends on the view). On the
clean clone's top the final stage reads setup -110.75 ps and hold
+10.39 ps on extracted wires, with 0 router violations and the same three
trunk shapes below M5. The flat timing and the partial sign-off of r31 ran
on the working tree's top, not on this one.
