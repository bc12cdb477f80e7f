=====================================
MKLU Map-Key Lookup Unit: Interfaces
=====================================

1 Ports
=======

The unit takes keys, values and offsets on three AXI4-Stream slaves and
returns results on one AXI4-Stream master, all on ``core_clk``. Its
registers are reached through an AXI4-Lite slave that is timed from the
forwarded clock ``cfg_clk_out``. The ports of the top level ``mklu`` are
listed in the table below. Each input is sampled on the rising edge of its
clock.

=======================  ======  =====  ===========  ==========================================
Port                     Dir     Width  Clock        Function
=======================  ======  =====  ===========  ==========================================
core_clk                 in      1      -            core clock, 1.35 GHz
scan_clk                 in      1      -            scan shift clock, 100 MHz
cfg_clk_out              out     1      -            ``core_clk`` / 2 (``scan_clk`` in test mode) for the AXI4-Lite master
core_rst_n               in      1      async        core reset, active low
cfg_rst_n                in      1      async        register reset, active low
test_mode                in      1      static       1 selects ``scan_clk`` for every register
scan_en                  in      1      scan_clk     1 shifts the scan chains
scan_in                  in      88     scan_clk     scan chain inputs
scan_out                 out     88     scan_clk     scan chain outputs
s_key_tdata              in      768    core_clk     twelve 64-bit keys, lane i in [64i+63:64i]
s_key_tkeep              in      96     core_clk     entry i present when bit 8i is 1
s_key_tlast              in      1      core_clk     last key beat of a probe or load
s_key_tvalid             in      1      core_clk     key beat valid
s_key_tready             out     1      core_clk     key beat taken when valid and ready
s_val_tdata              in      768    core_clk     twelve 64-bit values, lane i in [64i+63:64i]
s_val_tvalid             in      1      core_clk     value beat valid
s_val_tready             out     1      core_clk     value beat taken when valid and ready
s_off_tdata              in      256    core_clk     eight 32-bit offsets, offset j in [32j+31:32j]
s_off_tkeep              in      32     core_clk     offset j present when bit 4j is 1
s_off_tlast              in      1      core_clk     last offset beat of a probe
s_off_tvalid             in      1      core_clk     offset beat valid
s_off_tready             out     1      core_clk     offset beat taken when valid and ready
m_res_tdata              out     640    core_clk     eight 80-bit result positions
m_res_tlast              out     1      core_clk     beat holds the last row end of a probe
m_res_tvalid             out     1      core_clk     result beat valid
m_res_tready             in      1      core_clk     result beat taken when valid and ready
s_axil_awaddr            in      12     cfg_clk_out  write address
s_axil_awvalid/awready   in/out  1      cfg_clk_out  write address handshake
s_axil_wdata             in      32     cfg_clk_out  write data
s_axil_wstrb             in      4      cfg_clk_out  write byte strobes
s_axil_wvalid/wready     in/out  1      cfg_clk_out  write data handshake
s_axil_bresp             out     2      cfg_clk_out  write response
s_axil_bvalid/bready     out/in  1      cfg_clk_out  write response handshake
s_axil_araddr            in      12     cfg_clk_out  read address
s_axil_arvalid/arready   in/out  1      cfg_clk_out  read address handshake
s_axil_rdata             out     32     cfg_clk_out  read data
s_axil_rresp             out     2      cfg_clk_out  read response
s_axil_rvalid/rready     out/in  1      cfg_clk_out  read data handshake
=======================  ======  =====  ===========  ==========================================

The scan outputs are 0 in the RTL, and the chains are stitched in the layout.
Their assignment to the partitions is given in the Integration Notes,
section 3.

1.1 Key and value streams
-------------------------

In probe mode each key beat pairs with one value beat in stream order, the
n-th key beat of a probe with the n-th value beat of the value stream. Every
key beat takes a value beat, a beat without present entries too. The two
streams are accepted independently, and ``s_key_tready`` and
``s_val_tready`` come from registers, so neither depends on a valid of the
same cycle. A beat that is accepted ahead of its partner waits in the unit,
and its stream's ready stays low until the partner has been accepted, so
neither stream runs more than one beat ahead of the other. A source that
raises both valids in the same cycle has both beats accepted at the same
edge whenever the unit can take a beat. A beat pair counts as accepted at
the edge that accepts the later of the two. The value stream runs on
across probes, so a value beat accepted ahead of the first key beat of a
probe waits for that beat through any mode change in between, and a core
reset drops it. In load mode only the key stream is used, and
``s_val_tready`` stays low.

Only bit ``8i`` of ``s_key_tkeep`` is used, and the other bits are ignored.
The value of an absent entry is ignored. A key beat with no present entry is
accepted. Without ``s_key_tlast`` it is dropped, and with ``s_key_tlast`` it
ends the probe or load, as described in the Specification, section 1.5.

1.2 Offset stream
-----------------

Offsets are unsigned entry counts from the start of the probe, and each
offset ends one row. Only bit ``4j`` of ``s_off_tkeep`` is used. The offsets
of each probe end with exactly one beat that has ``s_off_tlast`` set, and
that beat may carry no offset, as for a probe of one row. The offset beats of
the next probe may follow at once. Offset beats are taken at their own rate
and are not aligned with key beats. In load mode ``s_off_tready`` stays low.

1.3 Result positions
--------------------

Each result beat holds eight 80-bit positions, position ``p`` in bits
``[80p+79:80p]``. The fields of a position are given in the table below.

=========  =======  ===================================================
Bits       Field    Meaning
=========  =======  ===================================================
[63:0]     value    value of the winning entry
[76:64]    slot     bank * 512 + bucket * 2 + way
[77]       pair     position holds a slot-value pair
[78]       row_end  position is the last of its row
[79]       cont     pair of a row that is emitted in part
=========  =======  ===================================================

A position with ``pair`` and ``row_end`` both 0 is idle, and all its bits are
0. The used positions of a beat start at position 0 and have no gap. A beat
may hold fewer than eight used positions anywhere in a probe, not only at its
end. A row without a winner gives one position with only ``row_end`` set.

``cont`` is set only on the pairs of a row that is emitted in part while the
row is still open. The last part of such a row is emitted normally, with
``cont`` clear and ``row_end`` set on its last position, and ``row_end`` is
never set together with ``cont``. A pair with ``cont`` set can be superseded
by a later pair of the same row and slot, which the receiver must apply.

``m_res_tlast`` is set on the beat that holds the last row end of a probe.
One case gives a beat without a used position. When the empty tlast beat of
a probe arrives after all rows of the probe have been packed, the probe is
closed by a beat whose eight positions are all idle and whose
``m_res_tlast`` is set. Once ``m_res_tvalid`` is high, it stays high and the
beat is held unchanged until it is taken.

2 Registers
===========

The registers are 32 bits wide and are listed in the table below. Addresses
are byte addresses and are compared in all 12 bits, so an address that is
not word aligned is unlisted.

=======  ==============  ======  ==========  ==============================================
Offset   Name            Access  Reset       Function
=======  ==============  ======  ==========  ==============================================
0x000    ID              RO      0x4D4B4C55  identifies the unit
0x004    CTRL            RW      0x00000000  bit 0 MODE (0 probe, 1 load), bit 1 CLEAR
0x008    STATUS          RO/W1C  0x00000000  state and sticky flags, given below
0x010    SEED_LO         RW      0x00000000  seed bits [31:0]
0x014    SEED_HI         RW      0x00000000  seed bits [63:32]
0x020    LOAD_INSERTED   RO      0x00000000  keys inserted since the last clear
0x024    LOAD_DUPLICATE  RO      0x00000000  duplicate load keys since the last clear
0x028    LOAD_REJECTED   RO      0x00000000  load keys rejected since the last clear
0x030    PROBE_ENTRIES   RO      0x00000000  probe entries accepted since the core reset
0x034    PROBE_PAIRS     RO      0x00000000  positions with ``pair`` set that were taken
0x038    PROBE_ROWS      RO      0x00000000  positions with ``row_end`` set that were taken
=======  ==============  ======  ==========  ==============================================

Unlisted bits read as 0, and writes to them are ignored. Writing 1 to
CTRL.CLEAR starts a table clear, and the bit reads as 0. MODE and CLEAR are
written only when ``s_axil_wstrb[0]`` is 1. The seed registers take the
bytes that ``s_axil_wstrb`` selects.

The bits of STATUS are listed below.

=====  ==========  ======  ============================================================
Bit    Name        Access  Meaning
=====  ==========  ======  ============================================================
0      MODE        RO      mode in effect in the core (0 probe, 1 load)
1      BUSY        RO      entries or results in flight, or a clear requested or running
                           (a key beat that waits for its value counts, a value beat
                           that waits for its key beat does not)
2      CLEARING    RO      table clear running
3      REJECTED    RO      a load key was rejected since the last clear
4      OFF_ERROR   W1C     offsets were repaired (Specification, section 1.3)
=====  ==========  ======  ============================================================

A write of 1 to bit 4 of STATUS (with ``s_axil_wstrb[0]``) clears OFF_ERROR.
An offset error in the same core cycle as the clear keeps the flag set. The
counters count in the ``core_clk`` domain, wrap at 2^32 and are zeroed by a
core reset. The load counters are also zeroed by a table clear. A read
returns a counter as it stood just before the third ``core_clk`` edge before
the ``cfg_clk`` edge that accepts the read address (the count up to the
fourth edge before it). A read returns STATUS as it stood just after the
``core_clk`` edge before the ``cfg_clk`` edge that accepts the read address.
BUSY clears only after the pipeline, the result port included, has been
empty for four ``core_clk`` cycles, so a read that shows BUSY clear returns
final counts. After both resets overlap, STATUS and the counters hold their
values for two ``core_clk`` cycles after the register reset ends.

2.1 Transfers
-------------

A write of a listed register returns OKAY. A write of a listed read-only
register, or of a read-only bit, returns OKAY and changes nothing. A read or
write of an unlisted address returns SLVERR and changes nothing, and the read
data is 0.

The write address and write data are accepted independently and in either
order. The write takes effect at the edge after both are held and no
response is pending, and ``s_axil_bvalid`` rises with it. Both channels can
then take the next write at once, which is held until the response of the
last one has been taken. One read is outstanding at a time, and the read data
of a register in the ``cfg_clk`` domain is the value at the edge that accepts
the read address (STATUS and the counters are described in section 2). A read whose address
is accepted at the edge where a write to the same register takes effect
returns the old value.

MODE, SEED and CLEAR take effect in the core only at an idle point
(Specification, section 1.6). At each idle point the core takes the whole
64-bit seed as it then stands in SEED_LO and SEED_HI. Both halves must
therefore be written before a probe or load is started with the new seed. A
probe or load whose first key beat is accepted no later than the first
``core_clk`` edge after the edge at which the write takes effect runs with the
old MODE and SEED. Later first key beats are held until the core has taken
the new values. The same holds from the ``cfg_clk`` edge at which a register
reset returns them to their reset values. Two writes of CLEAR before the
clear starts give one clear, and a write of CLEAR while a clear runs gives
another clear after it.

3 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. The table
below lists what each port group does while its reset is asserted and when it
first works again. The stream ports follow ``core_rst_n`` and the AXI4-Lite
ports follow ``cfg_rst_n``, and neither group sees the other reset.

=================  =====================================  ===================================================
Ports              While the reset is asserted            After its release
=================  =====================================  ===================================================
s_key/s_val/s_off  tready low from the assertion, in      tready low until the table clear that follows the
                   the same cycle                         reset has finished and the core has taken
                                                          CTRL.MODE and SEED, 135 cycles after the release
                                                          with both at their reset values and 137 otherwise
m_res              tvalid low from the assertion, and     tvalid low until the first result
                   a beat on the port is discarded
s_axil             ready and valid outputs low from the   ready rises after the second rising edge of
                   assertion, and a pending response is   ``cfg_clk_out`` after the release, and a transfer
                   discarded                              offered in that cycle is accepted
=================  =====================================  ===================================================
