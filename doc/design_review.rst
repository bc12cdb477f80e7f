===========================================
MKLU Map-Key Lookup Unit: Design Review
===========================================

1 Findings
==========

The table below lists every fault shown against the plan with its failing
case, and gives for each the fix that the design adopted, its status in the
Specification and the Microarchitecture, and the testbench run
(``+test=NAME``) or model that covers it. The protocol model and the bank
pipeline model found no fault beyond those listed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 10 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - R1
     - Each key has one bucket, and 3,072 two-way buckets hold 6,144 slots.
       Of 4,096 random keys about 16% find both ways taken, and of 6,144
       about 27%, whatever the seed. The plan gave no outcome for a full
       bucket.
     - high
     - A key whose bucket is full is rejected, counted in LOAD_REJECTED and
       flagged in STATUS.REJECTED, and the limit is stated. A second
       candidate bucket was not adopted, because its second read per probe
       halves the bank rate.
     - fixed (Specification, 1.2)
     - ``+test=load_full``
   * - R2
     - Keys K, J, K of one row are popped by one bank on three consecutive
       cycles. The second K reads its carry record before the first K has
       written it, and forwarding from the newest update finds J, another
       slot, so no cancel is sent and K is emitted twice.
     - high
     - The carry update forwards from all three updates in flight, newest
       first, matched on bucket and way.
     - fixed (Microarchitecture, 2.3)
     - ``+test=cancel_bank``, bank pipeline model
   * - R3
     - Two loads into bucket 17 of bank 5, popped two cycles apart, both
       read way 0 as free, and the second overwrites the first. The write
       of the first also takes the single bucket RAM port from a later
       read.
     - high
     - At most one load grant per bank every second cycle, and the bucket
       word and key-valid bits of the load popped two cycles before are
       forwarded.
     - fixed (Microarchitecture, 2.3 and 3.3)
     - ``+test=load_bucket``, bank pipeline model
   * - R4
     - In a row longer than 32 beats, K at beat 10 lane 5 has been emitted
       in part, J is at beat 42 lane 5 and K again at beat 50. The cancel
       of (10, 5) lands on the entry of beat 42, and J is lost.
     - high
     - A cancel is applied only to an entry whose beat is allocated with
       exactly the beat index of the cancel. Any other cancel is dropped.
     - fixed (Specification, 1.3)
     - ``+test=long_rows``, protocol model
   * - R5
     - A (lane 0) and B (lane 5) hold one key in one row. The response of
       B with cancel(A) reaches lane column 5 before the response of A gets
       through a busy port of column 0, the hit of A marks it live again,
       and both are emitted.
     - high
     - The sticky cancelled bit first proposed was replaced (see R12).
       Each bank's responses keep bank order through its response queue,
       and a queue head that loses arbitration waits, so A always responds
       before B.
     - fixed (Specification, 1.3, Microarchitecture, 3.4)
     - ``+test=contention``, protocol model
   * - R6
     - The row tag has 20 bits in offset decode and 19 in the carry record.
       A slot last hit in row 5 then matches row 524,293 and cancels a live
       entry.
     - medium
     - The row tag has 19 bits everywhere. The carry clear at the tag wrap
       first proposed was dropped (see R13).
     - fixed (Specification, 1.3)
     - protocol model
   * - R7
     - Offsets 3, 3, 7 describe three rows, but entries 2 and 6 carry only
       two row ends, so every later row is shifted by one. One key beat can
       also end more than eight rows.
     - high
     - Offset decode gives each entry the count of rows that end at it and
       each beat its count of rows before entry 0, which holds the empty
       rows at the start of a probe, or for an empty tlast beat the rows
       that end at the last entry of the probe. The resolver
       emits one row-end position per empty row, and offset beats are taken
       at their own rate.
     - fixed (Specification, 1.3, Microarchitecture, 3.2)
     - ``+test=empty_rows``
   * - R8
     - The divider of the AXI4-Lite master can run on the other parity,
       which leaves 740.7 - 600 - 25 = 116 ps instead of 856 ps while the
       internal clock meets timing. A divider without reset stays unknown
       in a four-state simulation.
     - high
     - ``cfg_clk`` is forwarded on ``cfg_clk_out`` and the master is
       clocked from that pin. The divider is reset only while both resets
       are asserted.
     - fixed (Specification, 2)
     - ``+test=resets`` (odd-length core reset, then an access in the
       first ``cfg_clk`` cycle), four-state reset simulation
   * - R9
     - Three partitions of 160 um and two channels fill the die width, so
       the southwest partition covers the corner where the clocks and
       AXI4-Lite enter.
     - medium
     - A channel of at most 12 um between the west die edge and the
       southwest partition holds the registers, divider, clock muxes, reset
       synchronizers and clock root. The longer root is counted in the
       insertion delay budget.
     - fixed (Specification, 5.3 and 5.6), with a west channel of
       11.232 um, and the insertion delay within its budget in run r47
     - flat timing of run r47
   * - R10
     - With each lane offering only its queue head and a credit lag of two
       or three cycles, the scheduler reaches 8.25 to 9.1 entries per cycle
       against the required 8.0.
     - medium
     - Each lane offers its two oldest requests, which is estimated at 9.4
       to 9.7 entries per cycle.
     - fixed (Microarchitecture, 3.3)
     - ``+test=workload`` (``FIGURE entries_per_kcycle``), measured 8,982
       entries per 1,000 cycles by the sign-off of run r47
   * - R11
     - In a row of more than 128 beats, K at beat 0 lane 3 is emitted in
       part. The next K, at beat 128 lane 2, carries cancel(0, 3), whose
       beat index now names beat 128. With a cancel kept until its target
       responds, it removes a later K at beat 128 lane 3, the newest winner
       of the row.
     - high
     - A cancel is applied only to an entry in the buffer that is older
       than the cancelling entry, has responded and hit the same slot.
     - fixed (Specification, 1.3)
     - ``+test=long_rows``, protocol model
   * - R12
     - A cancel that arrives before the response of its target cannot pass
       the slot check, because the slot of the target is not yet written.
       The sticky cancelled bit of R5 therefore never takes effect.
     - high
     - The response queues keep bank order, so the genuine target of a
       cancel has always responded when the cancel arrives. A cancel whose
       target has not responded is stale and is dropped.
     - fixed (Specification, 1.3, Microarchitecture, 3.4)
     - ``+test=contention``, protocol model
   * - R13
     - A carry clear at the row-tag wrap has no correct position, because
       the wrap can fall inside a beat and the banks see the entries of
       that beat at different times.
     - medium
     - No clear is needed. Row tags count only non-empty rows, and a cancel
       applies only within the 384 entries of the buffer, so a 19-bit tag
       cannot alias there.
     - fixed (Specification, 1.3)
     - protocol model (2-bit tags against a 4-entry buffer, the smallest
       width that holds)
   * - R14
     - The offset stream had no end marker, so a probe whose last rows are
       empty, or whose last offsets do not fill a beat, could not be closed
       on the offset stream.
     - medium
     - ``s_off_tlast`` marks the offset beat with the last offsets of a
       probe, and that beat may carry none.
     - fixed (Specification, 1.3, Interfaces, 1.2)
     - ``+test=empty_rows``
   * - R15
     - Pacing load grants alone does not keep a read and a write off the
       single-port bucket RAM. Loads granted two cycles apart can pop at
       edges 1 and 4 when the second waits in the window, and the second
       read then meets the write of the first.
     - high
     - Loads pop only on even cycles, and the bucket word is written three
       cycles after its read, on an odd cycle.
     - fixed (Microarchitecture, 2.3)
     - bank pipeline model, ``+test=load_bucket``
   * - R16
     - The top held 179,900 cells (run r09) against the plan's 38,000 to
       65,000, and a level that large does not fit the sign-off machine
       (about 110,000 cells a level). The reorder buffer alone was 61,600
       cells, mostly per-lane state of 384 entries.
     - high
     - The reorder buffer's lane columns move into the partitions, and the
       top keeps the per-beat state. Cancels cross between partitions on
       one shared channel that the partitions take in turn. The top falls
       to 114,800 cells and the partition grows to 24,600.
     - fixed (Microarchitecture, 2.5, 3.5)
     - all runs, with latency 24 and 8,928 entries per 1,000 cycles in
       run r20
   * - R17
     - A partition has the cancel channel once every six cycles, even when
       the others have nothing to send. A probe of one-beat rows with one
       duplicate pair per beat, always in lanes 0 and 1, runs at 2,209
       entries per 1,000 cycles, and at 8,737 when the pairs rotate over
       the partitions.
     - low
     - None yet. The reorder buffer before the split gave 2,208 on both
       cases, so this is no loss, and the sustained workload is unchanged.
       A turn given by demand (a pending bit from each partition) would
       lift the skewed case. Stated as a limit in the Specification.
     - open (Specification, 3)
     - scratch probes of the review only; no bench run
   * - R18
     - Key and value beats were accepted together, so each stream's ready
       was gated by the other stream's valid in the same cycle. That path
       from an input port to an output port gets 740.7 ps less 300 ps of
       input delay, 300 ps of output delay and 25 ps of uncertainty, and
       about 46 ps of on-chip variation on the 460 ps clock latency leave
       48 ps for the buffers and the gate. The routed top missed it by
       110.75 ps (run r32), and its hold check with zero minimum delays
       asked for 70 ps of hold buffers on the same path.
     - high
     - The streams are accepted independently with registered readies.
       A beat accepted ahead of its partner waits in the unpack, and its
       ready stays low until the partner is in, so a stream runs at most
       one beat ahead. Beats that arrive together are still accepted at
       the same edge, so latency and throughput stay.
     - fixed (Interfaces, 1.1, Specification, 1.3)
     - all runs, with the driver skewing the two streams both ways
   * - R19
     - A change of MODE or SEED that reaches the core while the unit is
       idle, by a write or a register reset, is taken at once from the
       unregistered comparison, a cycle before ``hold`` stops the key port.
       A key beat accepted at that edge is judged in the old mode by the
       unpack and in the new one by the rest of the pipeline, so a probe
       beat is inserted as load keys and never answered. After a SEED write
       the first beat of a load is hashed with the old seed and the rest
       with the new one. One CTRL write of MODE and CLEAR has the new mode
       taken before the clear runs.
     - high
     - The change is taken only from the registered pending flag, after
       ``hold`` has been high for a cycle, and not in a cycle with a clear
       command.
     - fixed (Specification, 1.6)
     - ``+test=registers``, parts ``change_race`` and ``mode_clear``
   * - R20
     - In a row of more than 32 beats, more beats than the oldest are
       emitted in part, because the summary flags every complete beat of the
       open row up to the head. The receiver's superseding rule keeps the
       final rows right, but ``cont`` is set on pairs of beats that the
       buffer rule keeps whole.
     - medium
     - Only the head beat is flagged for emission in part.
     - fixed (Specification, 1.4, Microarchitecture, 3.5)
     - ``+test=long_rows``, part ``partial_emit``
   * - R21
     - A probe of one beat of 6 entries without tlast, then an empty tlast
       key beat, with the offsets 7, 7 and 6 in three offset beats, gives
       two rows instead of three. The clamp floor carried between passes
       drops the level at the stored beat's count, so the empty tlast beat
       loses rows of later passes from its lead count.
     - medium
     - A stored tlast beat keeps the level at its count in the floor.
     - fixed (Specification, 1.3 and 1.5, Microarchitecture, 3.2)
     - ``+test=offsets``, part ``empty_tlast``
