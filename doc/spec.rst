==========================================
MKLU Map-Key Lookup Unit: Specification
==========================================

1 Function
==========

MKLU is the map-key lookup unit of one scan pipeline. It holds a build table
of 64-bit keys in 12 hash banks. In load mode it inserts keys from the key
stream into the table. In probe mode it takes twelve entries per beat (a
64-bit key and a 64-bit value each) together with the map offsets that divide
the entries into rows (maps), looks every key up, and emits for each row the
slot and value of every entry that hit the table, where a later entry of the
same row that hits the same slot replaces the earlier one (last wins). Each
row is closed by a row-end marker.

The unit has 12 lanes and 12 banks. Lane ``i`` takes entry ``i`` of a beat.
Each bank holds 256 buckets of two ways, so the table has 6,144 slots.

1.1 Hash, bank, bucket and slot
-------------------------------

Every key is hashed with the 64-bit seed. All operations are on 64-bit
unsigned values, ``rotl(x, n)`` rotates left by ``n`` bits and ``^`` is XOR.
The mix function is used in three pipeline stages.

.. code-block:: text

   mix(x, a, b)  = x ^ rotl(x, a) ^ rotl(x, b)
   s0            = key ^ seed
   x1            = mix(s0 + rotl(s0, 13), 29, 47)
   x2            = mix(x1 + rotl(x1, 31), 11, 37)
   h             = mix(x2, 19, 53)
   bank          = (h[63:32] * 12) >> 32          (0 to 11)
   bucket        = h[7:0]                         (0 to 255)
   slot          = bank * 512 + bucket * 2 + way  (0 to 6,143)

Additions are modulo 2^64. ``way`` is 0 or 1. Slot bits [12:9] are the bank,
[8:1] the bucket and [0] the way.

1.2 Load mode
-------------

Each present entry of a key beat is a key to insert. Values and offsets are
not used in load mode, and ``s_val_tready`` and ``s_off_tready`` stay low.
Keys are inserted in stream order (beat order, then lane order). For each key
the bank examines its bucket:

* If a valid way of the bucket holds the same key, the key is a duplicate.
  The table is unchanged and LOAD_DUPLICATE is incremented.
* Otherwise, if way 0 is free, the key is written to way 0; else if way 1 is
  free, to way 1. LOAD_INSERTED is incremented.
* Otherwise both ways hold other keys and the key is rejected. The table is
  unchanged, LOAD_REJECTED is incremented and STATUS.REJECTED is set.

Rejection is a stated limit of the design: each key has exactly one bucket,
so a random key set does not fill every slot. Loading 4,096 random keys
rejects about 16% of them and 6,144 random keys about 27%, whatever the seed.
A second candidate bucket was not adopted, because it would need a second
bucket read per probe and halve the bank rate.

A table clear empties every way. It runs after each core reset and when
CTRL.CLEAR is written with 1, takes 128 cycles plus a few cycles of
pipeline, and resets the three load counters and STATUS.REJECTED. While it
runs, STATUS.CLEARING is 1 and no key beat is accepted.

1.3 Probe mode
--------------

Keys and values arrive in lockstep, one beat each, and a beat is accepted
only when both streams are valid. The entries of a probe are numbered from 0
in stream order, counting present entries only. A probe ends with the key beat
that has ``s_key_tlast`` set.

Row offsets arrive on the offset stream, eight 32-bit offsets per beat, each
present where its ``tkeep`` bits are set. Offset ``o_r`` of a probe ends row
``r``: row ``r`` holds entries ``o_(r-1)`` to ``o_r - 1`` (with ``o_(-1) = 0``).
A row with ``o_r = o_(r-1)`` is empty. The offset beat with ``s_off_tlast``
set carries the last offsets of the probe, and may carry none. Entries after
the last offset form one more row, closed at the end of the probe. Offsets
are taken at their own rate: one key beat can end more than eight rows, and
one offset beat can span many key beats.

An offset smaller than its predecessor is taken as equal to it, and an offset
larger than the probe's entry count is taken as that count; both set
STATUS.OFF_ERROR. At most 15 rows may end at one entry, and at most 15 empty
rows may precede the first entry. Further rows at that place are dropped and
set STATUS.OFF_ERROR.

For each entry the bank of its key compares both ways of its bucket. The entry
hits when a valid way holds the key. The row of an entry is identified by its
row tag: the count, modulo 2^19, of non-empty rows that began before it since
the last core reset. Empty rows take no tag.

Last wins: when an entry hits slot S and the latest earlier entry of the same
row that hit S is still held in the reorder buffer, that earlier entry is
cancelled and is not emitted. The carry record of each slot holds the row tag
and entry sequence (beat index modulo 128 and lane) of the latest entry that
hit it. A cancel is applied only to an entry that

* is still in the reorder buffer (its beat is allocated and holds exactly the
  cancel's beat index),
* is older than the cancelling entry (an earlier beat within the buffer, or
  the same beat and a lower lane),
* has responded and hit the same slot.

Any other cancel is dropped. The bank's responses reach the reorder buffer in
bank order, so the genuine target of a cancel has always responded before the
cancel arrives; a cancel whose target has not responded is stale and is
dropped. Because a cancel applies only within the 32 beats of the buffer
(384 entries, hence at most 384 row tags), the 19-bit row tag cannot alias
there, and the carry records need no clear when the tag wraps.

1.4 Results
-----------

Rows are emitted in order. A row's positions are its winning entries (hit and
not cancelled) in entry order, each with pair valid set, its slot and its
value. The last position of a row has row end set. A row with no winner,
empty rows included, gives one position with only row end set.

Positions are packed into result beats from position 0 upward with no gap;
positions after the last used one are idle (all bits zero). ``m_res_tlast``
marks the beat that holds the last row end of a probe, and a result beat never
holds positions of two probes.

The reorder buffer holds 32 beats. A row that is still open when the buffer
is full of complete beats is emitted in part: the winners of its oldest beat
are emitted with continued set and row end clear, and the beat is freed. A
later pair of the same row and slot supersedes an earlier continued pair at
the receiver. A cancel whose target was emitted in part is dropped.

1.5 Mode, seed and clear
------------------------

CTRL.MODE and the SEED registers can be written at any time. The core takes
them over only at an idle point: no entry in flight, no result pending, and
the last accepted key beat had ``s_key_tlast`` set (or none was accepted since
reset). A key beat that arrives while a new mode or seed waits is held off
until the change is taken. CTRL.CLEAR starts a table clear at the next idle
point.

2 Clocks and resets
===================

``core_clk`` runs at 1.35 GHz (740.7 ps). ``cfg_clk`` is ``core_clk`` divided
by two inside the unit and clocks the AXI4-Lite registers. It is forwarded on
``cfg_clk_out``; the AXI4-Lite master is clocked from that pin, so its
transfers are timed from it. ``scan_clk`` (100 MHz) clocks every register
while ``test_mode`` is 1; the divider is then bypassed.

Both resets are active low, asserted asynchronously and released
synchronously inside the unit. Each must be held for at least 8 cycles of
``core_clk``.

* ``core_rst_n`` alone resets the lookup pipeline, the counters and the row
  tag, discards all entries and results in flight, and starts a table clear
  when it is released. The registers keep their values. During the reset and
  the clear, ``s_key_tready``, ``s_val_tready`` and ``s_off_tready`` are low
  and ``m_res_tvalid`` is low.
* ``cfg_rst_n`` alone returns the registers to their reset values. AXI4-Lite
  ready signals are low during it. The lookup pipeline runs on; it takes the
  reset values of MODE and SEED at its next idle point.
* The clock divider is reset only while both resets are asserted, so
  ``cfg_clk`` keeps running through either reset alone and ``cfg_clk_out``
  keeps its phase.

An AXI4-Lite transfer in the first ``cfg_clk`` cycle after ``cfg_rst_n``
is released is accepted.

3 Throughput and latency
========================

The peak is 12 entries per cycle. The sustained workload loads 4,096 random
keys, then probes with keys of which half are loaded keys and half absent,
in rows of uniformly 1 to 16 entries. It must sustain at least two-thirds of
peak, 8,000 entries per 1,000 cycles (the bench prints
``FIGURE entries_per_kcycle N``).

When no two keys of a beat share a bank and the pipeline is otherwise empty,
every response of a probe beat is in the reorder buffer within 16 cycles of
the beat's acceptance (16 by design), and the beat's first result beat leaves
``m_res`` at most 25 cycles after acceptance when its rows end within it.
