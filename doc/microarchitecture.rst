==============================================
MKLU Map-Key Lookup Unit: Microarchitecture
==============================================

1 Pipeline
==========

Cycle numbers count rising edges of ``core_clk`` from the edge ``E0`` at
which the later of a key beat and its value beat is accepted. ``Ek`` names
the edge at which a register is loaded, and its output is valid in the cycle
after it. The table below gives the path of one probe entry with no
contention.

=====  ==========  ==============================================================
Edge   Level       Register loaded
=====  ==========  ==============================================================
E0     top         unpack beat register (key, value, keep, beat index)
E1     partition   hash stage 1 (split sum of key XOR seed), value staging address and data
E2     partition   hash stage 2, value staging RAM write
E2     top         offset decode stage 2 (row tag, row end counts)
E3     partition   hash stage 3 (bank, bucket), lane queue push, ``lane_bank`` out
E4     top         scheduler input register (``lane_bank``)
E5     top         scheduler mirror push with per-bank sequence numbers
E6     top         grant register (``lane_grant``), crossbar selects
E7     partition   lane queue pop, request payload register (``lane_req``)
E8     top         request crossbar output register (24 bank ports)
E9     partition   bank port register, written into the reorder window
E10    partition   window pop, bucket and carry RAMs capture the address
E11    partition   RAM read data register
E12    partition   key compare (hit, way)
E13    partition   carry update and write, response register (``bank_resp``)
E14    top         response queue write (8 per bank)
E15    top         response port register (2 per lane column)
E16    partition   reorder column update (responded, hit), completion flag
E17    top         completion flags of the six partitions
=====  ==========  ==============================================================

A contention-free beat therefore has all its responses in the reorder buffer
at E16, within the 16-cycle budget. One of those cycles is the scheduler's
input register. The bank numbers cross up to 400 um of die from the
partitions, and the sequence assignment behind them needs a whole cycle.

The result path of a beat starts at the edge ``R`` at which its last
response lands in its reorder column. The top registers the partitions'
completion flags at R+1. A beat whose last row closes within it is selected
from these flags at R+2, and the value read starts then. Other beats go
through the summary, set at R+2, and are selected at R+3. The three plan
stages are loaded at R+3 to R+5, the packer takes the beat with its values
and slots at R+6 and the output register at R+7. With ``m_res_tready`` high
the first result beat transfers at R+8, which is E24 for a contention-free
beat whose rows end within it.

2 Partition ``mklu_part``
=========================

The partition holds ``LANES_PER_PART`` lanes and as many banks. It has no
parameter set by its instance and no identity of its own, because global lane
and bank numbers are added by the top. Local lane ``l`` of partition ``p`` is
global lane ``p * LANES_PER_PART + l``, and banks are numbered the same way.

2.1 Partition ports
-------------------

Per-lane and per-bank buses are packed with local lane or bank 0 in the low
bits. The per-port buses of a bank are packed with port 0 low within the
bank. All outputs are driven straight from registers. All inputs except the
clock are registered, or go to RAM or register inputs only, within the
partition. The ports are listed in the table below.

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
val_rd_slot            out  13L        slots of the same entries, with the values
beat_alloc             in   1          beat allocated: index on lane_in_beat, present lanes on lane_in_valid
row_valid              in   1          row end counts of one beat follow
row_position           in   5          its buffer position
lane_row_count         in   4L         rows that end at each lane's entry
resp_valid             in   2L         response at lane column port
resp_beat              in   7*2L       beat index of the response
resp_hit               in   2L         hit
resp_slot              in   13*2L      slot
resp_cancel            in   2L         the response carries a cancel
resp_cancel_seq        in   11*2L      entry sequence to cancel
beat_complete          out  32         per buffer position: every present lane of the partition has
                                       responded and none of its cancels is pending or in flight
cancel_turn            in   1          the partition may send a cancel at the next edge
cancel_valid           out  1          cancel on the shared channel
cancel_beat            out  7          target beat index
cancel_lane            out  4          target global lane
cancel_slot            out  13         canceller's slot
cancel_same            out  1          target in the canceller's own beat
cancel_source          out  1          canceller's local lane
apply_valid            in   1          cancel aimed at this partition
apply_lane             in   1          target local lane
apply_beat             in   7          target beat index
apply_slot             in   13         slot that the target must hold
rob_read_position      in   5          select read position
lane_read_winner       out  2L         winner bit at that position and the next
lane_read_count        out  4*2L       row end counts at that position and the next
=====================  ===  =========  ==================================================

L = LANES_PER_PART and B = LANES_PER_PART. NSP, the number of scan chains
of the partition, is 10.

Against the mean clock arrival, the partition's input budget is 300 ps ahead of the pin and its
output budget 520 ps after the pin. This leaves the top's registers room for
about 400 um of repeated wire and the crossbar selects on either side.

2.2 Lane
--------

The partition registers the seed at its input. The path from the control
unit's seed register to the partitions' seed pins is a two-cycle multicycle
path. The seed changes only at an idle point after ``hold`` has stopped
the key port (3.7), and no key enters a lane's first hash stage at the edge
of a change or at the two edges after it, which the assertion
``seed_settled_before_hash`` in the top checks. The lane runs the first
hash stage straight from its inputs at E1 (the key XOR seed and a sum split
at bit 32), writes the value into value staging (RAM write at E2, address
``lane_in_beat``, probe mode only), finishes the hash at E3 and pushes the
queue entry ``{key, bucket, row tag, beat}`` at E3.
``lane_in_row_tag`` is driven by the top from E2 and sampled at E3.
``lane_bank_valid`` and ``lane_bank`` are registered at E3.

The request queue is a shift queue of 8 entries in age order. A grant
(``lane_grant_*`` registered by the top at edge ``G``) is applied at ``G+1``.
The selected entry is removed, younger entries move down, and its payload is
registered on ``lane_req_*``. A push at the same edge goes behind the
remaining entries. The mirror in the top drops a granted entry at G, one
edge before the lane does. The top keeps the lane queue from overflowing, and
the lane asserts that it never does.

The hash stages, the request queue entries and the value read register are
clocked through clock gate wrappers, whose test enable is ``scan_en``. The
banks gate their pipeline registers the same way.

2.3 Bank
--------

The reorder window has 8 slots indexed by ``bank_port_slot`` and a pop
pointer ``base`` (3 bits). Both ports can write in one cycle. The bank pops
slot ``base`` when it is occupied, when the response credit allows, and in
load mode only on even cycles (a parity register that toggles every cycle
from reset). Each pop asserts ``bank_pop`` for one cycle at that edge.

The bank starts with 8 response credits, spends one for each pop and
regains one for each ``bank_resp_credit`` pulse. It pops only with a credit
left, so the top's 8-entry response queue never overflows.

Each bank has three memories:

* bucket RAM, ``fakeram_256x128``, 1RW, address bucket, word
  ``{key way 1, key way 0}``,
* carry RAM way 0 and way 1, ``fakeregfile_128x64``, 1R1W, address
  ``bucket[7:1]``, record of bucket ``b`` in bits ``[32*b[0]+31:32*b[0]]``.

A carry record is ``{key_valid[31], probe_valid[30], row_tag[29:11],
seq[10:0]}``. A read and a write of one address at the same edge read the old
word.

A probe reads the bucket word and both carry records at its pop (E10). At E11
the read data is registered. At E12 both ways are compared (key and
key_valid). At E13, for the hit way, the record is taken with forwarding from
every update still in flight (the three pops before it, newest first, matched
on bucket and way). If that record has probe_valid and the same row tag, the
response carries ``cancel`` with the record's seq. The new record
``{1, 1, row_tag, seq}`` is written with a 32-bit mask. A miss writes nothing.

In load mode the scheduler grants at most one load per bank every second cycle and
the bank pops loads on even cycles only. The bucket word is read at pop and
written three cycles later (an odd cycle), so reads and writes never meet on
the single port. The bucket word and key-valid bits of the load popped two
cycles before are forwarded. A duplicate or a full bucket writes nothing.
An insert writes the bucket word with the new key in its way and the record
``{1, 0, 0, 0}``. The bank pipeline model shows that popping loads only on
even cycles is what keeps the single port of the bucket RAM free. The pacing
of load grants to one in two cycles only limits how far the window fills.

On ``table_clear`` each bank writes zero records to all 128 words
of both carry RAMs, one word per cycle, and holds ``table_busy`` until done.
The top sends no request while a clear runs.

2.4 Value read
--------------

The top registers ``val_rd_valid`` and ``val_rd_addr`` at edge ``T``. The
partition registers them at ``T+1``, the value RAMs capture the address at
``T+2``, and ``val_rd_data`` is registered at ``T+3``. The top samples it at
``T+4``. The slots of the same entries are read from the reorder columns
beside the values and arrive with them on ``val_rd_slot``.

2.5 Reorder column
------------------

Each lane has a reorder column that holds its entries of the 32 buffer
positions: present, responded, hit, cancelled, cancel pending, slot, row end
count, cancel target (beat distance and global lane) and the beat index bits
[6:5] of the allocation. Allocation is written at E2 from the partition's
input register, and the row end counts when ``row_valid`` arrives. A response
sets responded and hit at E16 straight from the pins. Slot, cancel pending
and target follow at E17. A cancel is kept only when its target is an older
entry at most 31 beats back, as the difference of the beat indices tells.

The partition's ``beat_complete`` bit of a position is set when every
present lane has responded and none of its cancels is pending, waiting for a
turn or in flight to its target. The partition picks its oldest pending
cancel, counted from the head, and sends it when ``cancel_turn`` comes, which
is once every six cycles. A cancel that arrives on ``apply_*`` is checked
against the target entry: the beat index must match the stored one, and the
entry must have responded and hit the same slot. A match sets cancelled one
edge after the pin register. The select read returns, for the position on
``rob_read_position`` and the one after it, each lane's winner bit (hit and
not cancelled) and row end count, registered.

3 Top ``mklu``
==============

3.1 Unpack
----------

The key and value streams share the unpack register, without a skid
register, and are accepted independently. ``s_key_tready`` and
``s_val_tready`` are formed from registers alone and gated by the reset and
by a waiting change at a probe boundary, so no path runs from an input port
to an output port of the unit. In probe mode, while neither stream is ahead,
both readies are high exactly when the unit can take a beat, so beats that
arrive together are accepted at the same edge. A key beat is accepted into
the unpack register only while no beat is held. A value beat loads the
value half of the register whenever no value waits there. The state of the
handshake is kept in the registers below.

==============  ==============================================================
Register        Set while
==============  ==============================================================
``held``        a key beat waits in the unpack register
``val_in``      the value of the held beat, or of the next key beat, waits
``val_owed``    a dropped key beat waits for its value
``key_ready``   a key beat can be taken and no key beat waits for its value
``val_ready``   in probe mode, as ``key_ready`` while no value waits ahead
``val_need``    an accepted key beat waits for its value
==============  ==============================================================

A beat that can move on loads the unpack register at the edge that accepts
the later of its key and value (E0), or its key in load mode. A key beat that
comes alone is held, and ``s_key_tready`` stays low until its value is in.
The held beat then moves on in the cycle in which the value is accepted. A
value that comes alone waits in the register, and ``s_val_tready`` stays low
until its key beat is in. ``val_need`` is not gated by a waiting change,
because the change waits for the value of its tlast beat. A beat that cannot
move on is held, and the key port stays not ready until it moves on.
``beat_valid`` qualifies the register. The release and the offset ready use
a copy of the mode one cycle old, which is safe because ``hold`` stays
asserted in the cycle after a mode change. In load mode ``s_val_tready``
stays low, and a value that arrived ahead of a change to load mode waits for
the first key beat of the next probe.

A beat moves on when each lane queue has room, the reorder buffer has a
free beat, offset decode has its row ends (3.2), and no mode, seed or clear
change waits at a probe boundary. The beat index counts released beats
modulo 128 from the core reset. An empty key beat without tlast is dropped
at the port, and one that arrives while a beat is held is accepted one cycle
later. An empty tlast beat behind a held beat of its probe is seen before it
is accepted: the held beat takes its tlast, and the empty beat is dropped
when it is accepted.

Every probe key beat takes a value beat, a dropped beat too. When a dropped
beat is accepted before its value, the value is owed and dropped when it
arrives. An owed value keeps the unpack busy, so a change at the end of a
probe waits for it.

3.2 Offset decode
-----------------

Offsets wait in a queue of two offset beats with a one-beat offset skid in
front of it. A skid beat joins the queue in the cycle after a queue beat is
dropped, so a key beat finds the offsets of a third offset beat, or of the
next probe, with one cycle of delay at most. The queue is idle for one cycle
after a probe's last beat, and ``s_off_tready`` comes from registers. The
selects with high fanout (skid join, free slot, step, one-hot counts and the
low bits of the next base) are formed one edge early and kept in copies.
A released key beat is applied to the queue one cycle after its release,
which is why its offsets must arrive at least one cycle ahead of it for the
contention-free latency.

A beat at the port may move on at its acceptance when an offset lies past its
last entry, or when the probe's offset beat with ``s_off_tlast`` is in the
queue and fixes where its rows end. A stored beat that needs more offsets
than the queue holds takes them in passes before it moves on. Between passes
the clamp of each offset to its predecessor is carried as a floor, one level
per entry position. The floor keeps the levels below the beat's count and,
for a tlast beat, the level at its count too, which an empty tlast beat needs
to give its lead count the rows of later passes that end at the probe's last
entry. A beat without tlast whose last row is still open after the last
offset of the probe waits for the next beat with entries, or for an empty
tlast beat.

Three stages follow the release. The pass register (E0) holds the row ends
per offset. Stage 1 (E1) counts the rows that end at each entry position and
checks the offsets. Stage 2 (E2) gives each present entry its row tag and
its count of row ends (0 to 15), and the beat its lead count (0 to 15), which
is the count of rows before its entry 0. The lead count holds the empty rows
at the start of a probe, or for an empty tlast beat the rows that end at the
probe's last entry. The row tag goes to the lanes and the counts to the
reorder buffer.

3.3 Scheduler and request crossbar
----------------------------------

The scheduler keeps, for each lane, a mirror of its request queue in age
order. Each mirror entry holds the bank (4 bits), its distance from the
window base of that bank (7 bits) and its window slot (3 bits). The bank
numbers of a beat are registered at the top's input (E4). At E5 each new
entry is pushed with a distance equal to the requests of its bank that have
not been popped, plus the earlier lanes of the beat with the same bank. The
count of unpopped requests of each bank is a register of its own, and the
distance is formed as one sum, so the late ``bank_pop`` only selects between
that sum and the sum less one. The window slot advances in the same way. A ``bank_pop`` pulse is applied at the
edge that ends the cycle in which it is seen. The distance of each mirror
entry of that bank then drops by one, so the grant of the next cycle can
already use the freed window slot.

Each cycle each lane offers its two oldest mirror entries. An offer is
eligible when its distance is below 8 and its bank is not blocked. Each bank
grants its eligible offer of lowest distance on port 0 and, in probe mode,
the next one on port 1. A lane whose two offers are both granted keeps the
oldest, and the other grant lapses. In load mode a bank grants one offer and
is blocked for the cycle after any grant it makes, even when the lane keeps
its other offer instead. The grant (``lane_grant``), the crossbar select and
the window slot are registered at E6, and the mirror entry is removed at E7,
the edge at which the lane removes it. Offers skip a granted entry until
then.
The request crossbar registers the payload of ``lane_req`` from E7 on its 24
bank ports at E8. The row tag of each port is registered once for each
column of partitions, from that column's four lanes, and the three
registers are ORed on the way to the bank.

The scheduler also counts each lane's entries from release until the lane
removes them, one edge after the grant. The unpack releases a beat only while
each lane holds fewer than 8.

3.4 Response crossbar
---------------------

Each bank's responses enter an 8-entry queue at E14, in bank order. Each lane
column takes at most two responses per cycle from the queue heads whose entry
belongs to it. Priority rotates by one bank every cycle, so no head waits
more than 12 cycles at the front of its queue. The responses are registered
at E15, and the reorder buffer takes them at E16. A queue head that loses
waits, so each bank's responses stay in bank order. Each entry that leaves a
queue returns a ``bank_resp_credit`` pulse.

3.5 Reorder buffer
------------------

The buffer holds 32 beats of 12 entries, indexed by beat index modulo 32 and
allocated in beat order. The entries themselves are the partitions' reorder
columns (2.5). The top keeps the state of each beat: allocated, decoded,
beat index [6:5], tlast, first beat of a probe, load, lead count, closes a
row, leaves a row open and empty tlast beat. Allocations and row ends are
registered on arrival and sent on to the partitions.

Cancels travel on one channel. The top gives the turn to the six partitions
in rotation, one per cycle, so at most one cancel is checked per cycle, as
many as a single drain in one unit would check. The top registers the
channel, applies the lane order within one beat (a cancel of the canceller's
own beat is kept only for a lower global lane), and routes the cancel to the
target's partition. It lands there four edges after the pick at the
earliest (E22 for a response at E16). The canceller's beat counts as
incomplete until then, so no row resolves before its cancels have landed.

A beat is complete when it is allocated and decoded and all six partitions
report it complete. Two scans around the ring from the head, in
carry-lookahead form, give the summary for the resolver. A beat is ready
when it is complete and its last row closes within it, or every beat up to
the one that closes that row is complete. Only the head beat can be emitted
in part, when it is complete, its last row is open, no later beat closes
that row and all other beats are complete, which needs the buffer to hold 32
complete beats.

3.6 Resolver
------------

The resolver takes beats in buffer order. A beat is selected when it is
ready, or when it can be emitted in part and the buffer is full. At
selection the resolver reads the beat's state and, for a probe beat, starts
the value read for all lanes (2.4). The entries' winner bits and row end
counts come from the partitions' select read, which is sent the take
position and returns that position and the next one two edges later, so a
beat taken in the cycle before still finds its successor's entries. After a
restart the resolver waits one cycle before it selects again. When the next beat in the buffer is an
empty tlast beat whose row ends have arrived, the selected beat takes over
the tlast, so the last row end and ``m_res_tlast`` meet in one result beat.

Three plan stages follow. Plan stage 1 decides for each entry whether it
emits a pair, ends a row, carries ``cont`` or is held, and the number of
positions that it gives. Plan stages 2 and 3 form the position of each entry
by sums in groups of four. From beat to beat the plan carries three flags: a
winner is held back, a row is open, and a probe has positions out but no
tlast yet.

The last winner of an open row is held back until its row ends or a later
winner of the row arrives, since only then is its ``row_end`` bit known. It
is kept in the packer and emitted as the first entry of a later beat's plan.
A beat emitted in part holds nothing back.

The packer holds the beat being packed and one waiting beat, and it takes a
beat together with its values at R+6, with a one-hot mark of its held lane.
The held pair is copied out of the stored beat when that beat is done. It
emits up to 8 positions per result beat, and a beat can need more than one
result beat. The beat's buffer entry is freed when the packer has finished
it, and the pairs and row ends of each result beat are counted when it is
taken.

Result beats leave through an output buffer of two entries, and the port
shows the entry under a read pointer. The packer writes an entry only when
the buffer was not full at the edge before, so ``m_res_tready`` reaches only
the read pointer, the valid flags, ``m_res_tvalid``, ``m_res_tlast`` and the
counts, and never the packer's own state. The pointer is kept in 32 copies,
and each copy selects 20 bits of ``m_res_tdata`` near their pins. With
``m_res_tready`` held high a result beat of 8 positions transfers in every
cycle.

The values of a beat arrive four edges after its selection and cannot wait.
When the packer cannot take a beat at plan stage 3, that beat and all
younger ones in flight are dropped. The selection returns to the dropped
beat, the carried flags are restored from the last beat that the packer
took, and the value reads are started again.

3.7 Registers, control and clocking
-----------------------------------

The AXI4-Lite registers are in the ``cfg_clk`` domain. The mode and seed in
effect, STATUS and the counters are in the ``core_clk`` domain. Because
``cfg_clk`` is derived from ``core_clk``, the core reads CTRL.MODE and the
seed directly, and it takes them only at an idle point. A write of CLEAR and
a write that clears OFF_ERROR each flip a toggle register in ``cfg_clk``,
which the core compares with a copy one ``core_clk`` cycle old. While the
register reset is asserted, the toggles return to 0 and the core ignores
their changes, so a reset of the ``cfg_clk`` domain alone starts no clear and
clears no status.

STATUS and the counters change only at ``core_clk`` edges that fall between
two ``cfg_clk`` edges. The core finds those edges from a toggle register
that the register block flips at every ``cfg_clk`` edge, so the register
block samples them at a stable point in simulation and in silicon alike.
Counter increments and zeroing are registered first and collect in a 7-bit
pending count, which is added at those edges.

The core asserts ``hold`` while a clear is requested or running, or while
the registered mode or seed differs from the one in effect. The comparison
is registered, so ``hold`` rises one cycle after the register write. With
``hold`` asserted the unpack takes no key beat after a tlast. The idle point
is reached when the last accepted key beat had tlast, the unpack, scheduler,
reorder buffer, resolver and result port are empty, and no clear runs. A
waiting clear starts there. A mode or seed change is taken at an idle point
only from the registered comparison, once ``hold`` has been high for a
cycle, so no key beat is accepted at the edge of the change or at the edge
after it. It is not taken while a clear is requested or in a cycle in which
a clear command arrives, so a waiting clear always runs first.

``cfg_clk`` is a divide-by-two register on ``core_clk`` followed by a buffer.
Two clock mux wrappers, each a kit inverter and AO22 cell, select
``scan_clk`` for both domains when ``test_mode`` is 1. A third one forwards
the divider's output to ``cfg_clk_out``, or ``scan_clk`` in test mode, so
that the ``cfg_clk`` tree's root net drives registers only.
The core reset is synchronized into ``core_clk``, and the register reset into
both ``cfg_clk`` and ``core_clk``. The divider is reset while both
synchronized resets in ``core_clk`` are asserted. The synchronized core reset
passes one register stage (``rst_n``) to the units and the partitions. The
stream readies, ``m_res_tvalid`` and ``m_res_tlast`` are gated by both the
synchronizer output and that register. The AXI4-Lite valids and readies are
gated by the synchronized register reset, because the divider stops
``cfg_clk`` while both resets are held and the ``cfg_clk`` flops cannot take
their reset before its first edge.
