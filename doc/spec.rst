==========================================
MKLU Map-Key Lookup Unit: Specification
==========================================

1 Function
==========

MKLU is the map-key lookup unit of one scan pipeline. It holds a build table
of 64-bit keys in 12 hash banks. In load mode it inserts the keys of the key
stream into the table. In probe mode it takes twelve entries per beat, each a
64-bit key and a 64-bit value, together with map offsets that divide the
entries into rows (maps). The unit looks up each key and, for each row,
emits the slot and value of the entries that hit the table. When a later
entry of a row hits the same slot as an earlier one, the later entry wins and
the earlier one is not emitted. Each row is closed by a row-end marker.

The unit has 12 lanes and 12 banks, and lane ``i`` takes entry ``i`` of a
beat. Each bank holds 256 buckets of two ways, so the table has 6,144 slots.
Lanes and banks are built as six identical hardened partitions
(``mklu_part``), each with ``LANES_PER_PART`` = 2 lanes and their banks. This
is the top of the parameter's range of 1 to 2. The top level (``mklu``) holds
the stream interfaces, the scheduler, both crossbars, the reorder buffer, the
resolver and the registers. The unit is built in ASAP7 for a core clock of
1.35 GHz. Ports and registers are specified in the Interfaces document, and
the units and their cycle timing in the Microarchitecture document.

1.1 Hash, bank, bucket and slot
-------------------------------

Each key is hashed with the 64-bit seed. All operations are on 64-bit
unsigned values, ``rotl(x, n)`` rotates left by ``n`` bits and ``^`` is XOR.

.. code-block:: text

   mix(x, a, b)  = x ^ rotl(x, a) ^ rotl(x, b)
   s0            = key ^ seed
   x1            = mix(s0 + rotl(s0, 13), 29, 47)
   x2            = mix(x1 + rotl(x1, 31), 11, 37)
   h             = mix(x2, 19, 53)
   bank          = (h[63:32] * 12) >> 32          (0 to 11)
   bucket        = h[7:0]                         (0 to 255)
   slot          = bank * 512 + bucket * 2 + way  (0 to 6,143)

Additions are modulo 2^64, and ``way`` is 0 or 1. Slot bits [12:9] hold the
bank, [8:1] the bucket and [0] the way.

1.2 Load mode
-------------

Each present entry of a key beat is a key to insert. Values and offsets are
not used in load mode, and ``s_val_tready`` and ``s_off_tready`` stay low.
Keys are inserted in stream order (beat order, then lane order), so of two
equal keys in one load the first is inserted and the second is a duplicate.
For each key the bank examines its bucket:

* If a valid way of the bucket holds the same key, the key is a duplicate.
  The table is unchanged and LOAD_DUPLICATE is incremented.
* Otherwise, if way 0 is free, the key is written to way 0, and else, if way
  1 is free, to way 1. LOAD_INSERTED is incremented.
* Otherwise both ways hold other keys and the key is rejected. The table is
  unchanged, LOAD_REJECTED is incremented and STATUS.REJECTED is set.

Rejection is a stated limit of the design. Each key has exactly one bucket,
so a random key set does not fill all slots. Loading 4,096 random keys
rejects about 16% of them, and loading 6,144 random keys about 27%, whatever
the seed. A second candidate bucket was not adopted, because it needs a
second bucket read per probe and halves the bank rate without reaching full
occupancy either.

A load ends with the key beat that has ``s_key_tlast`` set. Key beats
without a present entry are dropped in load mode, although one with
``s_key_tlast`` set still ends the load.

A table clear empties all ways. It runs after each core reset and after a
write of 1 to CTRL.CLEAR, and it resets the three load counters and
STATUS.REJECTED. It writes the 128 words of both carry memories of each bank,
one word per cycle, so STATUS.CLEARING is 1 for about 130 cycles. No key,
value or offset beat is accepted while it runs.

1.3 Probe mode
--------------

Each key beat pairs with the value beat of the same place in the value
stream. The two streams are accepted independently, one beat apart at most,
and a beat pair moves on once both of its beats are in. The entries of a
probe are numbered from 0 in stream order, counting present entries only. A
probe ends with the key beat that has ``s_key_tlast`` set.

Row offsets arrive on the offset stream, eight 32-bit offsets per beat, each
present where its ``tkeep`` bits are set. Offset ``o_r`` of a probe ends row
``r``, so row ``r`` holds entries ``o_(r-1)`` to ``o_r - 1`` (with
``o_(-1) = 0``). A row with ``o_r = o_(r-1)`` is empty. The offset beat with
``s_off_tlast`` set carries the last offsets of the probe, and it may carry
none. Entries after the last offset form one more row, which is closed at the
end of the probe. Offsets are taken at their own rate, because one key beat
can end more than eight rows and one offset beat can span many key beats.

Offsets that break these rules are repaired, and STATUS.OFF_ERROR is set:

* An offset smaller than its predecessor is taken as equal to it.
* An offset larger than the entry count of the probe is taken as that count.
* At most 15 offsets of a probe may have the same value (after the two rules
  above). Further offsets of that value are dropped.

The third rule limits the rows that end at one entry to 15, and the empty
rows before entry 0 to 15.

Each entry carries the row tag of its row. The row tag is the count, modulo
2^19, of the non-empty rows that began before the entry's own row since the
last core reset. All entries of one row have the same tag, and empty rows take
no tag.

For each entry the bank of its key compares both ways of its bucket, and the
entry hits when a valid way holds the key. Last wins within a row. The carry
record of each slot holds the row tag and the entry sequence (beat index
modulo 128 and lane) of the latest entry that hit it. When an entry hits
slot S and the record of S has the same row tag, the bank sends a cancel of
the entry that the record names. A cancel is applied only to an entry that

* is still in the reorder buffer, which means that its beat is allocated and
  holds exactly the beat index of the cancel,
* is older than the cancelling entry (an earlier beat, or the same beat and a
  lower lane),
* has responded, and has hit the same slot.

Any other cancel is dropped. The responses of a bank reach the reorder
buffer in bank order, so the genuine target of a cancel has always responded
before the cancel arrives, and a cancel whose target has not responded is
stale. A cancel applies only within the 32 beats of the reorder buffer (384
entries, and so at most 384 row tags), so the 19-bit row tag cannot alias
there. The carry records are not cleared when the tag wraps.

1.4 Results
-----------

Rows are emitted in probe order. The positions of a row are its winning
entries (hit and not cancelled) in entry order, each with pair valid set, its
slot and its value. The last position of a row has row end set. A row with no
winner, an empty row included, gives one position with only row end set.

Positions are packed into result beats of eight from position 0 upward, and
the positions after the last used one are idle. ``m_res_tlast`` marks the
result beat that holds the last row end of a probe, and a result beat never
holds positions of two probes. The position format is given in the
Interfaces document, section 1.3.

The reorder buffer holds 32 beats. A row that is still open when the buffer
holds 32 complete beats is emitted in part. The winners of the oldest beat
that belong to the open row are emitted with continued set and row end
clear, and the beat is freed. Continued is set only on these pairs, and the
part that finally closes the row is emitted normally, with continued clear
and its row end. Row end is never set together with continued. A later pair
of the same row and slot supersedes an earlier continued pair at the
receiver, because a cancel whose target has left the buffer is dropped.

1.5 Empty key beats
-------------------

A key beat without a present entry and without ``s_key_tlast`` is dropped.
An empty key beat with ``s_key_tlast`` ends the probe. If the last beat with
entries has not yet left the unpack, that beat takes over the tlast and the
empty beat leaves no trace. Otherwise the empty beat takes its own beat index
and reorder buffer entry. The rows that end at the last entry of the probe,
as far as the beat before could not yet count them, are given to the empty
beat as its count of rows before its entry 0 (its lead count).

A probe with no entries and no offsets gives no result beat. A probe with no
entries but with offsets gives one row-end position for each empty row.

If an empty tlast beat arrives after the positions of the probe's last row
have been packed, and no row is left for it, the probe is closed by a result
beat in which all positions are idle and ``m_res_tlast`` is set.

1.6 Mode, seed and clear
------------------------

CTRL.MODE and the SEED registers can be written at any time. The core takes
them over only at an idle point. An idle point is reached when the last
accepted key beat had ``s_key_tlast`` set (or no key beat was accepted since
the core reset), its value beat is in, and all entries and results in flight
have drained, the result port included. A change written in the middle of a
probe or load therefore waits for its tlast and for that drain. Key beats
after that tlast are held off until the change is taken, value beats too
once the value of that tlast beat is in, and so are offset beats once all
key beats of the probe have moved on. CTRL.CLEAR starts a table clear at the
next idle point. When a clear and a mode or seed change are both waiting,
whether written in one CTRL write or apart, the clear runs first and the
change is taken at the idle point after it. The first key beat that a write
holds off is given in the Interfaces, section 2.1.

2 Clocks and resets
===================

``core_clk`` runs at 1.35 GHz (740.7 ps) and clocks the lookup pipeline, the
counters and STATUS. ``cfg_clk`` is ``core_clk`` divided by two inside the
unit and clocks the AXI4-Lite registers. It is forwarded on ``cfg_clk_out``,
and the AXI4-Lite master is clocked from that pin. ``scan_clk`` (100 MHz)
clocks every register while ``test_mode`` is 1, and ``cfg_clk_out`` then
carries ``scan_clk`` too.

Both resets are active low. They are asserted asynchronously and released
synchronously inside the unit. Each must be held for at least 8 cycles of
``core_clk``, which covers the two synchronizer stages, the register stage
that distributes the core reset and the divider.

* ``core_rst_n`` alone resets the lookup pipeline, the counters, STATUS and
  the row tag, discards all entries and results in flight, and starts a
  table clear when it is released. The registers keep their values. The
  mode and seed in effect return to probe mode and 0, and the core takes
  CTRL.MODE and SEED again at the first idle point after the clear. During
  the reset and the clear, ``s_key_tready``, ``s_val_tready`` and
  ``s_off_tready`` are low, and ``m_res_tvalid`` is low.
* ``cfg_rst_n`` alone returns the registers to their reset values, and the
  AXI4-Lite ready and valid outputs are low while it is asserted. The lookup
  pipeline runs on. The counters and STATUS, which live in the core clock
  domain, are unchanged, and the core takes the reset values of MODE and
  SEED at its next idle point.
* The clock divider is reset only while both resets are asserted, so
  ``cfg_clk`` keeps running through either reset alone and ``cfg_clk_out``
  keeps its phase. A reset asserted less than two ``core_clk`` cycles after
  the other is released overlaps it, and ``cfg_clk_out`` may then restart
  in either phase. From the second ``core_clk`` rising edge at which both
  resets are asserted, and for as long as both stay asserted,
  ``cfg_clk_out`` is held low in functional mode. In test mode it carries
  ``scan_clk`` through the resets.

The release of each reset and the first transfers after it are given in the
Interfaces document, section 3.

3 Throughput and latency
========================

The peak is 12 entries per cycle. The result port carries at most 8
positions per cycle, so a stream in which more than two-thirds of the
entries win is bound by the result port.

The sustained workload loads 4,096 random keys, then probes with keys of
which half are loaded keys and half are absent, in rows of 1 to 16 entries
drawn uniformly. It must sustain two-thirds of the peak, which is 8,000
entries per 1,000 cycles. The testbench measures 8,982 entries per 1,000
cycles on this workload (``FIGURE entries_per_kcycle``, as recorded by the
sign-off of run r50).

Cancels pass between the partitions on one channel, and each partition has
it once every six cycles. A stream whose duplicates all fall in the lanes
of one partition is therefore bound to one cancel per six cycles. With one
duplicate pair in lanes 0 and 1 of every one-beat row, the probes of the
Design Review (R17) reached 2,209 entries per 1,000 cycles.

The latency below holds for a probe beat in which no two keys share a bank,
with the pipeline otherwise empty and ``m_res_tready`` high. All responses
of the beat are in the reorder buffer 16 cycles after the beat's acceptance
at the port, which is the acceptance of the later of its key and value
beats. This needs the offsets that end its rows to have been accepted at
least one cycle before the beat. A beat without tlast whose last row is
still open after the last offset of the probe waits in the unpack for the
next key beat, because its rows depend on where the probe ends. When the
rows of the beat end within it, its first result beat transfers at most 24
cycles after the beat's acceptance.

The testbench times every contention-free beat of its latency run and
measures 24 cycles to the first result beat and 16 cycles to the last
response (``FIGURE probe_latency_cycles``, the worst beat, as recorded by
the sign-off of run r50). The reorder buffer cannot be seen at the ports, so
the response time is taken as the transfer of the first result beat less
the eight edges from the last response to the result port
(Microarchitecture, section 1).

4 Size
======

The table below gives the sizes measured at synthesis beside the plan's
first estimates. The first synthesis (run r09 for the top) is shown beside
the one at RTL freeze (run r29 for the top, run r33 for the partition),
after the reorder buffer's lane columns moved into the partitions (Design
Review, R16). The cell ceilings of the sign-off limits are twice the
figures at RTL freeze.

==========================  ===========  ===============  =============  =========
Level                       Plan         First synthesis  RTL freeze     Ceiling
==========================  ===========  ===============  =============  =========
partition ``mklu_part``     42,000       17,907           28,300         57,000
top ``mklu``, own logic     38,000       179,918          114,000        228,000
whole unit                  290,000      287,000          283,800
==========================  ===========  ===============  =============  =========

The plan allowed the top up to 65,000 cells with two ports per bank.
``LANES_PER_PART`` stays at 2, the top of its range, and the design is not
padded to reach the planned size. The top holds far more than planned: the
unpack and offset decode (about 27,000 cells), both crossbars (about 21,000
each), the resolver (17,000) and the scheduler (16,000). It is near the
110,000 cells or so that one sign-off level fits on the build machine. The
top's logic stands in the spine between the partition rows, so the spine is
the binding constraint of the floorplan (section 5.3). The outlines of
section 5.3.1 are fixed with the RTL freeze, and their areas are goals of the
sign-off limits (at most 15,110 um2 for the partition and 182,160 um2 for the
die).

5 Floorplan and clocking
========================

5.1 Data flow
-------------

Keys, values and offsets arrive from the column decoder, which abuts the west
edge, and results go to the aggregator across the tile to the east. Each
entry crosses the unit twice between the top and the partitions. Its bank
number and request go out to the lane and bank partitions, and its response
returns to the reorder buffer. Both crossbars connect all six partitions, so
they are placed in a horizontal spine between two rows of partitions. The
spine runs from west to east in data-flow order: unpack and offset decode at
the west end, the scheduler and request crossbar in the middle, and the
response crossbar, reorder buffer and resolver toward the east end.

5.2 Partition
-------------

The partition holds two bucket RAMs (``fakeram_256x128``, 16.72 x 84 um) and
six register files (``fakeregfile_128x64``, 8.36 x 33.6 um), 4,494 um2 in
all. The bucket RAMs stand at the east and west edges with their pins facing
inward. The register files line the edge away from the spine, each lane's
carry files next to its bucket RAM and both value staging files in the
middle. The banks sit between the macros, and the lanes at the spine edge,
where all signal pins are placed. The clock pin is at the middle of the
spine edge. The partition is drawn as a top-row partition, so its pins are on
its south edge.

The height is set by the bucket RAM. Heights step by 8.64 um, which holds
whole pairs of rows, M4 pitches and groups of five M6 tracks. The 84 um RAM
takes ten steps, and one more step is kept below it for the lanes, which
gives 95.04 um. The width follows from the cell and macro area at a
utilization of 63%, in steps of 1.728 um.

The standard cell rows leave one row height (0.27 um) free at the north and
south edges, so the core is 158.976 x 94.5 um. A supply rail on the outline
itself, with the strap vias onto it, would reach 23 nm beyond the outline,
where the top's router cannot see it. The macros still reach the north edge.

The routed partition of run r41 is shown below (signal and clock wires,
supply left out, drawn by ``make picture-part``).

.. image:: images/mklu_part_routed.png
   :alt: routed partition

5.3 Top
-------

The die is a 3:2 landscape rectangle. The six partitions stand in two rows of
three about the horizontal spine. The top row is placed R0 with its pins on
the south edge, and the bottom row is mirrored (MX), so the pins of all
partitions face the spine. The channels between partitions and east of the
last are plain and at most 12 um wide. A west channel of at most 12 um between the
west die edge and the southwest partition holds the registers, the clock
divider, the clock muxes and the reset synchronizers. The clock and
AXI4-Lite pins enter at the southwest corner. Column inputs are on the west
edge of the spine and results on its east edge.

The width is three partitions and four channels, and the height two
partitions and the spine. The spine carries both crossbars and is the
tightest place for wires, so it is made as tall as the rules allow, which
gives the widest die whose channels stay within 12 um.

5.3.1 Outline
~~~~~~~~~~~~~

The outline of each level follows from the 63% starting utilization, the
3:2 die and the wires of the spine. The partition's cells take 4,633 um2 at
synthesis and its macros 4,494 um2. At 63% they need 14,487 um2, which at
the RAM-set height of 95.04 um gives a width of 153.792 um.

The spine carries the column buses and both crossbars along its length on
M2, M4 and M6, which give it 62 horizontal tracks a micron after the
reserved tracks and the router's margin of a quarter. In the top's global
route the busiest column of a 92.16 um spine asked for 7,900 tracks (138%
of its capacity), and that of a 158.4 um spine for 10,200 to 10,500 (103
to 106%, as the placement varies). The spine is therefore 158.4 um. A
partition W wide and H high gives a spine of 2/3 (3 W + 4 C) - 2 H, with C
the channel width of at most 12 um, so that spine needs partitions
158.976 um wide, wider than their logic needs. The partition's starting
utilization is then 60.4%, and the die's, with partitions counted whole,
is 58.4%. The table below gives the outline.

=================================  ===========================================
Item                               Outline
=================================  ===========================================
partition                          158.976 x 95.040 um (15,109 um2), 60.4%
die and core                       522.72 x 348.48 um (182,157 um2), 58.4%
spine height                       158.4 um, 62 tracks a micron
channels                           11.52 um, west channel 11.232 um
top cells in the spine             15,758 um2 at synthesis, 19% of the spine
=================================  ===========================================

The spine's height is set by its wires, not by its cells, which fill a
fifth of it at synthesis and about two fifths once placed with scan flops,
padding and repair. An earlier outline with partitions at 63% (126.144 um
wide, a 92.16 um spine and a 423.36 x 282.24 um die) did not route.

5.4 Layers and manufacturability rules
--------------------------------------

Partitions route on M1 to M6, and the top on M1 to M7. M8 and M9 carry
power. The manufacturability rules are applied to the stock kit as
tightenings by one script, which each layout stage reads:

* Every fifth track of M6 and M7 is reserved over the whole outline for chip
  nets, counted from the first track of each layer.
* Clock nets above the leaf buffers route only on M5 to M7 at the top, and on
  M5 to M6 inside partitions.
* Every cell with five or more signal pins, scan flops included, gets one
  site of padding on each side.

The mirrored bottom row is placed 0.032 um above the die edge, which puts the
reserved M6 tracks of its partitions on those of the top. The top row stands
on a multiple of five M6 tracks for the same reason.

5.5 Power
---------

Static IR drop is limited to 3% per rail. The partition has a share of 1%,
and the top a share of 2%, because the drops of the two levels add. The
analysis takes 3.0 mW for each ``fakeram_256x128`` and 2.0 mW for each
``fakeregfile_128x64``, which is 18 mW for the macros of one partition.

Between reserved tracks of M6 and M7 only minimum-width wires fit, so the
straps on those layers are groups of four minimum-width wires (VDD, VSS,
VDD, VSS). The partition's grid has rails on M1 and M2 and 0.12 um straps on
M5 at a pitch of 5.4 um. Its supply pins are narrow M6 groups every 40
tracks (2.56 um), which the M5 straps reach with two cuts. Each register
file draws about 13.4 mA (run r26), so every SRAM gets narrow M5 straps of
alternate nets every 0.48 um, which cross its M4 supply bars with a via at
each crossing and stay 2.16 um clear of its pin edge, and one more M6 group
in every 80 tracks. The top adds narrow straps on M6 in the spine and in every
channel beside the partitions, narrow straps on M7 over the whole die, and
wide straps of 0.48 um on M8 and M9 at a pitch of 10.24 um. Its supply pins
are on M9. Without M6 in the channels, the southwest channel's cells reached
M7 only through M5 straps running to the spine, and their drop was 3.75%
(sign-off of run r36).

5.6 Clocks
----------

The clocks, their sources and their timing settings are given in the table
below.

===============  =================================  ==========  ===========
Clock            Source                             Period      Mode
===============  =================================  ==========  ===========
``core_clk``     port ``core_clk``                  740.7 ps    func
``cfg_clk``      buffer after the divider register  1,481.4 ps  func
``cfg_clk_out``  port ``cfg_clk_out``               1,481.4 ps  func
``scan_clk``     port ``scan_clk``                  10 ns       shift
===============  =================================  ==========  ===========

``cfg_clk`` is ``core_clk`` divided by two in a divider register followed by
a buffer. The generated clock is defined on the buffer output, because a
generated clock on the register's own output pin stops the clock tree
builder. ``cfg_clk_out`` is a generated clock on the port, derived from
``cfg_clk``, and the AXI4-Lite budgets count from it. In shift mode
``test_mode`` is 1, and clock mux wrappers built from a kit AO22 cell and an
inverter pass ``scan_clk`` to all registers in place of ``core_clk`` and the
divider, and a third such mux passes it to ``cfg_clk_out``, which is then a
generated clock of ``scan_clk`` on the port. The partitions have
``core_clk`` as their only clock pin, which carries ``scan_clk`` in shift
mode.

Timing is checked in the modes ``func`` and ``shift``, at the slow corner
(SS, 0.63 V, 100 C) and the fast corner. Clock uncertainty is 25 ps for setup
and 10 ps for hold, and on-chip variation is 5%. The Liberty views of both
SRAM macros are typical only, so their arcs are derated by 10%, and timing
figures that rest on them are estimates.

The clocks enter at the southwest corner, where the chip's clock spine ends.
The insertion delay is at most 640 ps from the ``core_clk`` port, or 765 ps
for registers behind the divider, and the skew at most 120 ps. These budgets
balance the unit with the other scan pipelines.

The top's trunk is placed by script. It runs from a root buffer at the clock
mux to the middle of the spine on M5 to M7 and splits there into a balanced
tree of 16 taps (eight columns and two rows of BUFx16f buffers). The tree
builder grows only the leaf trees below the taps. Each column of partition
clock pins has its own branch, which reaches the pins ahead of the top's
registers by the insertion of the partition's own tree. The divider
register is clocked from the root. In shift mode ``scan_clk`` reaches the
``cfg_clk`` registers through their own mux, and a delay chain there holds
it back by the length of the trunk. Inside a partition every clock gate has
a buffer of its own in front of it, so that the nets above the leaf buffers
reach buffers only and route on M5 and M6.

The port budgets count from the mean clock arrival at the registers. The
top's own timing takes the mean over its own registers, and flat timing
over all registers of the unit, most of which are in the partitions. The
two means agree, and the port registers are clocked at both, only when the
top's registers are clocked with the partitions' registers. Once the leaf
trees are built, each group of registers (the tree of each tap, each column
of partitions and the ``cfg_clk`` tree) is therefore held back by BUFx2
delay buffers until its mean arrival at the slow corner meets that of the
latest group. A partition's registers count at its clock pin plus the middle
of the earliest and latest tree delay that its timing view gives. The table
below gives the mean arrival of each group of registers read flat at the
slow corner in ``func``, before the balance (run r38), after it (run r44),
after the balance on routed wires described below (run r46), with the
partitions rounded down (run r47), and on the layout of release 1.1 (run
r50).

==================================  ==========  ==========  ==========  ==========  ==========
Registers (count)                   Run r38     Run r44     Run r46     Run r47     Run r50
==================================  ==========  ==========  ==========  ==========  ==========
top, unpack and result packer       468.7 ps    520.3 ps    532.9 ps    532.9 ps    553.5 ps
top, all (20,650)                   468.8 ps    523.7 ps    534.4 ps    534.4 ps    551.6 ps
partitions (52,434)                 511.5 ps    503.7 ps    537.0 ps    525.3 ps    543.5 ps
all core registers (73,084)         499.5 ps    509.4 ps    536.3 ps    527.8 ps    545.8 ps
==================================  ==========  ==========  ==========  ==========  ==========

The balance at the clock tree stage works on placement estimates. Once
routed, the partitions' registers came 20 ps before the top's and the west
taps up to 26 ps before the east ones (run r44). A stage after detailed
routing therefore measures the same groups on extracted wires and holds
them back again by whole delay buffers, towards the latest group. A tap
or the ``cfg_clk`` tree takes the nearest whole count. A column of
partitions takes the count rounded down, so that it is never clocked after
the taps: every partition output ends on a register of the top, and these
paths have the least setup margin at the slow corner. With the count
rounded to the nearest, one column came 5 ps after the target and a tap
that it sends to 9 ps before it, and sign-off missed setup on that path by
1.9 ps (run r46). Run r50 holds 16 groups back by 22 buffers, and the
partitions' registers come 8 ps before the top's at the slow corner. Its
sign-off passes with the worst setup slack at +2.0 ps and the worst hold
slack at +4.1 ps. At the fast corner the delay buffers give less than the
partitions' own trees, so the mean over all registers comes before the
top's, and flat timing counts the input budgets from it. On this layout
flat timing passes hold at the fast corner by 5.9 ps.

Input registers whose setup path still comes within 10 ps of its limit
take their clock through one more buffer off their leaf net, which the flow
counts as 34 ps. A register is moved only where the paths that it launches
have 44 ps to give and its clock stays within 36 ps of the flow's mean
arrival. In run r50, 20 registers are behind 10 buffers. The sign-off's bound on
registers of port paths is 37 ps (5% of the period) from its own mean.

The table below gives the insertion delay and skew read flat across both
levels on extracted wires, with each partition's own tree and parasitics
(run r50). Skew counts every register and macro clock pin of the domain,
except clock gates and the divider register. The divider register is
clocked from the trunk's root on purpose, so that ``cfg_clk`` starts early,
and its arrival is part of the insertion delay behind the divider.

===========================  ================  ================
Clock, corner                Insertion         Skew
===========================  ================  ================
``core_clk``, slow           623.8 ps          64.6 ps
``core_clk``, fast           407.4 ps          60.4 ps
``scan_clk``, slow           636.1 ps          64.6 ps
``scan_clk``, fast           416.6 ps          60.4 ps
behind the divider, slow     629.8 ps          14.1 ps
behind the divider, fast     349.1 ps          9.4 ps
===========================  ================  ================

The insertion delay and the skew meet their limits in both modes at both
corners. The insertion behind the divider is the later of the two modes.

5.7 Resets
----------

Each reset is released by a two-stage synchronizer in each clock domain that
it reaches. Their flops are the only flops of the design with an
asynchronous reset, because ASAP7 scan flops have none. The synchronized core
reset passes one more register stage before it reaches the units and the
partitions, which reset their flops synchronously. The path from a reset port
to the first synchronizer stages is bounded at one ``core_clk`` period.

6 Verification
==============

The self-checking testbench is written from this specification and checks
the result stream, the registers and the port rules against the reference
model. It has twelve runs, as many as the sign-off command takes: the
sustained workload, a full load, last-wins cancels, loads into one bucket,
long rows, response port contention, offset rules (with an empty tlast beat
that arrives after the last row was emitted), resets at their minimum length
(in two variants, one of them with a reset of the cfg_clk domain alone while
idle, in a load and in a probe), registers, a latency run and a run in test
mode.

The four checks below test the rules of sections 1.3 to 1.6 where they meet.
Each is a part of one of the twelve runs, which the bench starts from both resets at their minimum length and
from the bench state of a run's start, so that it runs as it would alone.
Its errors name the part and the scenario.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run and part
     - Cases and checks
   * - ``registers``, part ``mode_clear``
     - CTRL written with MODE and CLEAR together while idle, and STATUS read
       until the clear has run. MODE must keep its old value until the clear
       has finished (section 1.6). ``make test-mode-clear`` runs this part
       alone.
   * - ``registers``, part ``change_race``
     - A probe or a load whose first key beat is offered for each edge from
       E-3 to E+4, where E is the ``cfg_clk_out`` edge at which a write of
       CTRL (MODE, or MODE with CLEAR) or of one SEED half takes effect, or at
       which a register reset alone returns them to their reset values. A
       probe or load first accepted no later than E+1 runs with the old MODE
       and SEED, and a later one is held until the core has taken the new
       ones. Results, counters and STATUS are checked against the model,
       and the assertion ``seed_settled_before_hash`` must hold. Each case
       starts from a core reset, after which the stream readies must rise
       135 cycles after the release with MODE and SEED at their reset values
       and 137 cycles after it otherwise (in load mode only
       ``s_key_tready``).
   * - ``long_rows``, part ``partial_emit``
     - Rows of 31 to 60 beats of twelve hits, closed by an offset, by the end
       of the probe or within a beat, with results stalled at random, and
       with repeats of a key 31, 32, 33 and 36 beats apart. Every pair is
       checked with its continued bit (section 1.4), so that exactly the
       winners of one beat for each buffer beat past 32 are continued, and a
       pair that a repeat at least 32 beats later supersedes is emitted.
   * - ``offsets``, part ``empty_tlast``
     - Six entries in one key beat and an empty tlast beat behind it, under
       offsets that are repaired (sections 1.3 and 1.5), such as 7, 7 and 6
       in three offset beats. Every order of up to three offsets from 1, 5, 6,
       7 and 8 is sent in each split over offset beats, ahead of the key
       beats, and some also after them or with tlast on the beat with
       entries. Rows, ``m_res_tlast`` and OFF_ERROR are checked.

6.1 Resets
----------

The reset cases and the runs that cover them are listed in the table below.
The sign-off command takes at most twelve runs, so the cases are scenarios
of the two reset runs. The run ``resets_random`` starts from a random state.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Case
     - Run
     - Scenarios and checks
   * - Each reset alone in mid-traffic
     - ``resets``
     - ``cfg all busy`` and ``core all busy`` assert the reset in a cycle in
       which key, value, offset, result and AXI4-Lite transfers are all in
       flight, and fail when no such cycle comes. ``core mid probe``,
       ``core mid load``, ``cfg mid probe``, ``cfg mid keys`` and ``axi
       transfer`` assert a reset with some of them in flight.
   * - An access in the first cycle after each reset ends
     - ``resets``
     - ``cfg all busy``, ``core all busy`` and ``both first`` offer a read
       in that cycle. It must be taken at the third rising edge of
       ``cfg_clk_out`` after a register reset and at the first after a core
       reset. A probe offered in the same cycle waits for ``s_key_tready``,
       which must rise when the Interfaces, section 3, give for the stream
       ports.
   * - Each reset at its minimum length of 8 cycles, alone and together,
       from a random start state
     - ``resets_random``
     - The first reset holds both for 8 cycles. ``each phase`` asserts each
       reset alone and both together for 8 cycles, on either phase of
       ``cfg_clk_out``.
   * - A reset in each cycle of a register change's transfer from
       ``cfg_clk`` into the core
     - ``resets``
     - ``cross 1 0`` to ``cross 3 11`` write MODE and CLEAR to CTRL and
       assert the core reset, the register reset or both from three cycles
       before the write takes effect to eight cycles after. A clear whose
       write was acknowledged must run, and one whose response was lost in
       the register reset may run or not.

The request, response and cancel ordering and the bank pipeline were model
checked in Murphi before their RTL was written. The protocol model has two
lanes, two banks, two keys, a window of two, a reorder buffer of two beats,
and beat indices and row tags modulo 4. It leaves out load mode, misses,
empty rows and beats, the offset stream, tlast, value staging and result
packing, and it explores 8.3 million states in under three minutes. The
bank pipeline model runs cycle by cycle with two buckets that share one carry
word, three updates in flight and a one-bit row tag. It leaves out response
credits, the reorder window in probe mode, the response queue and the length
of the table clear, and it explores 12.7 million states. Neither model found
a fault beyond those in the Design Review. The bank pipeline model also
settled the pacing of loads (Microarchitecture, section 2.3).
