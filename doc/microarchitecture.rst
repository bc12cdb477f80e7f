==============================================
MKLU Map-Key Lookup Unit: Microarchitecture
==============================================

1 Pipeline
==========

Cycle numbers count rising edges of ``core_clk`` from the edge ``E0`` at
which a key beat is accepted. ``Ek`` names the edge at which a register is
loaded; its output is valid in the cycle after it. The table gives the path
of one probe entry with no contention.

=====  ==========  ==============================================================
Edge   Level       Register loaded
=====  ==========  ==============================================================
E0     top         unpack beat register (key, value, keep, beat index)
E1     partition   hash stage 1 (split sum of key XOR seed); value staging address and data
E2     partition   hash stage 2; value staging RAM write
E2     top         offset decode stage 2 (row tag, row end counts)
E3     partition   hash stage 3: bank, bucket; lane queue push; ``lane_bank`` out
E4     top         scheduler input register (``lane_bank``)
E5     top         scheduler mirror push with per-bank sequence numbers
E6     top         grant register (``lane_grant``); crossbar selects
E7     partition   lane queue pop; request payload register (``lane_req``)
E8     top         request crossbar output register (24 bank ports)
E9     partition   bank port register, written into the reorder window
E10    partition   window pop: bucket and carry RAMs capture the address
E11    partition   RAM read data register
E12    partition   key compare: hit, way
E13    partition   carry update and write; response register (``bank_resp``)
E14    top         response queue write (8 per bank)
E15    top         response port register (2 per lane column)
E16    top         reorder buffer update
=====  ==========  ==============================================================

A contention-free beat therefore has all its responses in the reorder buffer
at E16, within the 16-cycle budget. One of those cycles is the scheduler's
input register: the bank numbers cross up to 400 um of die from the
partitions, and the sequence assignment behind them needs a whole cycle.

2 Partition ``mklu_part``
=========================

The partition holds ``LANES_PER_PART`` lanes and as many banks. It has no
parameter set by its instance and no identity of its own: global lane and
bank numbers are added by the top. Local lane ``l`` of partition ``p`` is
global lane ``p * LANES_PER_PART + l``; bank numbering is the same.

2.1 Partition ports
-------------------

Per-lane buses are packed with local lane 0 in the low bits; per-bank buses
likewise; per-port buses of a bank are packed port 0 low within the bank.
All outputs are driven straight from registers. All inputs except the clock
are registered, or go to RAM or register inputs only, within the partition.

=====================  ===  =========  ==================================================
Port                   Dir  Width      Function
=====================  ===  =========  ==================================================
core_clk               in   1          clock (scan_clk in shift mode)
rst_n                  in   1          synchronous reset, active low, from the top
scan_en                in   1          scan shift enable
scan_in                in   NSP        scan chain inputs
scan_out               out  NSP        scan chain outputs (0 in RTL)
seed                   in   64         hash seed, static while entries are in flight
load_mode              in   1          1 while the mode in effect is load
table_clear            in   1          one-cycle pulse: clear both carry RAMs of each bank
table_busy             out  1          1 from the edge after table_clear until cleared
lane_in_valid          in   L          entry present (valid with lane_in_key)
lane_in_key            in   64L        key
lane_in_value          in   64L        value (probe mode)
lane_in_beat           in   7L         beat index modulo 128
lane_in_row_tag        in   19L        row tag, two cycles after lane_in_key
lane_bank_valid        out  L          a queue entry was pushed at this edge
lane_bank              out  4L         its bank (0 to 11)
lane_grant_valid       in   L          grant for one of the two oldest queue entries
lane_grant_sel         in   L          0 oldest, 1 second oldest
lane_req_valid         out  L          granted request payload valid
lane_req_key           out  64L        key
lane_req_bucket        out  8L         bucket
lane_req_row_tag       out  19L        row tag
lane_req_beat          out  7L         beat index
bank_port_valid        in   2B         request at bank port
bank_port_key          in   64*2B      key
bank_port_bucket       in   8*2B       bucket
bank_port_row_tag      in   19*2B      row tag
bank_port_seq          in   11*2B      entry sequence: beat index [10:4], global lane [3:0]
bank_port_slot         in   3*2B       reorder window slot (bank sequence modulo 8)
bank_pop               out  B          the bank popped its window at this edge
bank_resp_valid        out  B          response valid
bank_resp_hit          out  B          probe hit
bank_resp_way          out  B          way hit, inserted or duplicated
bank_resp_bucket       out  8B         bucket
bank_resp_seq          out  11B        entry sequence of the request
bank_resp_cancel       out  B          cancel valid
bank_resp_cancel_seq   out  11B        entry sequence to cancel
bank_resp_load         out  2B         load outcome: 0 none, 1 inserted, 2 duplicate, 3 rejected
bank_resp_credit       in   B          one response queue entry freed at the top
val_rd_valid           in   1          value read, all lanes
val_rd_addr            in   7          beat index
val_rd_data            out  64L        values, three edges after the top's address register
=====================  ===  =========  ==================================================

L = LANES_PER_PART, B = LANES_PER_PART, NSP = partition scan chains.

2.2 Lane
--------

The lane runs the first hash stage straight from its inputs at E1 (the key
XOR seed and a sum split at bit 32), writes the value into value staging (RAM
write at E2, address ``lane_in_beat``, probe mode only), finishes the hash at
E3 and pushes the queue entry ``{key, bucket, row tag, beat}`` at E3.
``lane_in_row_tag`` is driven by the top from E2 and sampled at E3.
``lane_bank_valid`` and ``lane_bank`` are registered at E3.

The request queue is a shift queue of 8 entries in age order. A grant
(``lane_grant_*`` registered by the top at edge ``G``) is applied at ``G+1``:
the selected entry is removed, younger entries move down, and its payload is
registered on ``lane_req_*``. A push at the same edge goes behind the
remaining entries. The top mirrors the queue one edge earlier, and keeps the
lane queue from overflowing; the lane asserts that it never does.

2.3 Bank
--------

The reorder window has 8 slots indexed by ``bank_port_slot`` and a pop
pointer ``base`` (3 bits). Both ports can write in one cycle. The bank pops
slot ``base`` when it is occupied, when the response credit allows, and in
load mode only on even cycles (a parity register that toggles every cycle
from reset). Each pop asserts ``bank_pop`` for one cycle at that edge.

Response credit: the bank starts with 8 credits, spends one for each pop and
regains one for each ``bank_resp_credit`` pulse. It pops only with a credit
left, so the top's 8-entry response queue never overflows.

Memories of one bank:

* bucket RAM, ``fakeram_256x128``, 1RW, address bucket, word
  ``{key way 1, key way 0}``,
* carry RAM way 0 and way 1, ``fakeregfile_128x64``, 1R1W, address
  ``bucket[7:1]``, record of bucket ``b`` in bits ``[32*b[0]+31:32*b[0]]``.

A carry record is ``{key_valid[31], probe_valid[30], row_tag[29:11],
seq[10:0]}``. A read and a write of one address at the same edge read the old
word.

Probe: at pop (E10) the bucket word and both carry records are read. At E11
the read data is registered. At E12 both ways are compared (key and
key_valid). At E13, for the hit way, the record is taken with forwarding from
every update still in flight (the three pops before it, newest first, matched
on bucket and way). If that record has probe_valid and the same row tag, the
response carries ``cancel`` with the record's seq. The new record
``{1, 1, row_tag, seq}`` is written with a 32-bit mask. A miss writes nothing.

Load: the scheduler grants at most one load per bank every second cycle and
the bank pops loads on even cycles only. The bucket word is read at pop and
written three cycles later (an odd cycle), so reads and writes never meet on
the single port. The bucket word and key-valid bits of the load popped two
cycles before are forwarded. A duplicate or a full bucket writes nothing.
An insert writes the bucket word with the new key in its way and the record
``{1, 0, 0, 0}``.

Table clear: on ``table_clear`` each bank writes zero records to all 128 words
of both carry RAMs, one word per cycle, and holds ``table_busy`` until done.
The top sends no request while a clear runs.

2.4 Value read
--------------

The top registers ``val_rd_valid`` and ``val_rd_addr`` at edge ``T``. The
partition registers them at ``T+1``, the value RAMs capture the address at
``T+2``, and ``val_rd_data`` is registered at ``T+3``. The top samples it at
``T+4``.

3 Top ``mklu``
==============

3.1 Unpack
----------

Skid buffers on the key, value and offset streams. The unpack register holds
one key beat (keys, values, present mask, tlast, beat index). The beat moves
on (edge E0 for latency purposes is its acceptance) when the lane queues have
room, the reorder buffer has a free beat, offset decode can take it, and no
mode or seed change or clear is waiting. The beat index counts beats modulo
128 from reset.

3.2 Offset decode
-----------------

Two stages. For each key beat it gives each present entry its row tag and the
count of rows that end at it (0 to 15), and for the first beat of a probe the
count of empty rows before entry 0 (0 to 15). It waits for offsets until it
has seen one past the beat's last entry or the offset beat with
``s_off_tlast``. Offsets are in a queue of two offset beats; a key beat whose
rows need more offsets than that takes extra cycles.

3.3 Scheduler and request crossbar
----------------------------------

The scheduler keeps, for each lane, a mirror of its queue: bank (4 bits) and
bank sequence (7 bits) per entry. ``lane_bank_valid`` is registered at the top's input (E4); the scheduler then
gives each entry the sequence ``next[b] + (earlier lanes of this beat with the
same bank)`` and pushes the mirror at E5.

Each cycle each lane offers its two oldest mirror entries. For bank ``b`` with
window base ``base[b]`` (its count of pops seen), an offer is eligible when
``(seq - base[b]) mod 128 < 8``. Each bank grants at most two eligible offers,
the lowest offsets first; in load mode at most one, and none in the cycle
after a load grant to the same bank. A lane whose two offers are both granted
keeps only the oldest. The grant is registered at E6 (``lane_grant``), the
mirror entry is removed at E6, and the crossbar select for bank port
``(b, p)`` is registered at E6 and used at E8 on ``lane_req`` from E7.
``bank_pop`` pulses advance ``base[b]`` one cycle after they arrive.

3.4 Response crossbar
---------------------

Each bank's responses enter an 8-entry queue at E14, in bank order. Each lane
column takes at most two responses per cycle from the queue heads whose entry
belongs to it (rotating priority), registers them at E15, and the reorder
buffer takes them at E16. A queue head that loses waits, so each bank's
responses stay in bank order. Each entry leaving a queue returns a
``bank_resp_credit`` pulse.

3.5 Reorder buffer
------------------

32 beats of 12 entries, indexed by beat index modulo 32, allocated in beat
order. Per beat: allocated, full beat index (7 bits), tlast, first beat of
probe, empty rows before entry 0. Per entry: present, responded, hit,
cancelled, slot (13 bits), row end count (4 bits). A response writes its
entry. A cancel in a response is checked against the rules of the
specification (allocated, exact beat index, older, responded, same slot,
not itself) in the cycle it arrives and sets the target's cancelled bit.

3.6 Resolver
------------

Takes the oldest beat when its entries and, for a row that continues past it,
every later beat up to that row's end have responded; or, with the buffer
full of complete beats, emits it in part. It reads the beat's values from
value staging, packs up to 8 positions per result beat, frees the beat, and
counts pairs and rows. Load beats are freed without output; their responses
update the load counters.

3.7 Registers and clocking
--------------------------

AXI4-Lite registers in the ``cfg_clk`` domain. ``cfg_clk`` is a divide-by-two
register on ``core_clk`` followed by a buffer, forwarded to ``cfg_clk_out``.
A clock mux wrapper selects ``scan_clk`` for both domains when ``test_mode``
is 1. Each reset has its own synchronizer wrapper. The partitions get their
reset from a register stage of the synchronized core reset.
