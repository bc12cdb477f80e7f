=====================================
MKLU Map-Key Lookup Unit: Interfaces
=====================================

1 Ports
=======

The top level ``mklu`` has the ports below. Widths are at plan. Every input
is sampled on the rising edge of its clock.

=======================  =====  =====  ==========  ============================================
Port                     Dir    Width  Clock       Function
=======================  =====  =====  ==========  ============================================
core_clk                 in     1      -           core clock, 1.35 GHz
scan_clk                 in     1      -           scan shift clock, 100 MHz
core_rst_n               in     1      core_clk    core reset, active low
cfg_rst_n                in     1      core_clk    register reset, active low
cfg_clk_out              out    1      -           cfg_clk (core_clk / 2) for the AXI4-Lite master
test_mode                in     1      -           1 selects scan_clk for every register
scan_en                  in     1      scan_clk    1 shifts the scan chains
scan_in                  in     NS     scan_clk    scan chain inputs
scan_out                 out    NS     scan_clk    scan chain outputs
s_key_tdata              in     768    core_clk    twelve 64-bit keys, lane i in [64i+63:64i]
s_key_tkeep              in     96     core_clk    entry i present when bit 8i is 1
s_key_tlast              in     1      core_clk    last key beat of a probe or load
s_key_tvalid             in     1      core_clk    key beat valid
s_key_tready             out    1      core_clk    key beat accepted when valid and ready
s_val_tdata              in     768    core_clk    twelve 64-bit values, lane i in [64i+63:64i]
s_val_tvalid             in     1      core_clk    value beat valid
s_val_tready             out    1      core_clk    value beat accepted when valid and ready
s_off_tdata              in     256    core_clk    eight 32-bit row end offsets
s_off_tkeep              in     32     core_clk    offset j present when bit 4j is 1
s_off_tlast              in     1      core_clk    last offset beat of a probe
s_off_tvalid             in     1      core_clk    offset beat valid
s_off_tready             out    1      core_clk    offset beat accepted when valid and ready
m_res_tdata              out    640    core_clk    eight 80-bit result positions
m_res_tlast              out    1      core_clk    beat holds the last row end of a probe
m_res_tvalid             out    1      core_clk    result beat valid
m_res_tready             in     1      core_clk    result beat taken when valid and ready
s_axil_awaddr            in     12     cfg_clk     write address
s_axil_awvalid/awready   in/out 1      cfg_clk     write address handshake
s_axil_wdata             in     32     cfg_clk     write data
s_axil_wstrb             in     4      cfg_clk     write byte strobes
s_axil_wvalid/wready     in/out 1      cfg_clk     write data handshake
s_axil_bresp             out    2      cfg_clk     write response
s_axil_bvalid/bready     out/in 1      cfg_clk     write response handshake
s_axil_araddr            in     12     cfg_clk     read address
s_axil_arvalid/arready   in/out 1      cfg_clk     read address handshake
s_axil_rdata             out    32     cfg_clk     read data
s_axil_rresp             out    2      cfg_clk     read response
s_axil_rvalid/rready     out/in 1      cfg_clk     read data handshake
=======================  =====  =====  ==========  ============================================

NS, the number of scan chains, is fixed at the first synthesis. The scan
outputs are 0 in the RTL; the chains are stitched in the layout.

1.1 Key and value streams
-------------------------

In probe mode a key beat and a value beat are transferred together.
``s_key_tready`` is high only while ``s_val_tvalid`` is high and the unit can
take a beat, and ``s_val_tready`` only while ``s_key_tvalid`` is high, so
neither stream transfers alone. In load mode only the key stream is used and
``s_val_tready`` stays low. A key beat with no present entry is accepted; with
``s_key_tlast`` set it ends the probe or load.

1.2 Result positions
--------------------

Each result beat holds eight 80-bit positions, position ``p`` in bits
``[80p+79:80p]``.

=========  =======  =================================================
Bits       Field    Meaning
=========  =======  =================================================
[63:0]     value    value of the winning entry
[76:64]    slot     bank * 512 + bucket * 2 + way
[77]       pair     position holds a slot-value pair
[78]       row_end  position is the last of its row
[79]       cont     pair belongs to a row emitted in part
=========  =======  =================================================

A position with ``pair`` and ``row_end`` both 0 is idle and all its bits are
0. Used positions start at position 0 and have no gap.

2 Registers
===========

The registers are 32 bits wide on AXI4-Lite. Addresses are byte addresses
and must be word aligned; ``s_axil_wstrb`` selects the bytes written. A read
or write of an address not listed returns SLVERR, reads as 0 and changes
nothing. A read and a write in the same cycle are independent; a read of a
register written in the same cycle returns the old value.

=======  ==============  ======  ==========  =========================================
Offset   Name            Access  Reset       Function
=======  ==============  ======  ==========  =========================================
0x000    ID              RO      0x4D4B4C55  identifies the unit
0x004    CTRL            RW      0x00000000  bit 0 MODE (0 probe, 1 load); bit 1 CLEAR
                                             (write 1 starts a table clear, reads 0)
0x008    STATUS          RO/W1C  0x00000000  see below
0x010    SEED_LO         RW      0x00000000  seed bits [31:0]
0x014    SEED_HI         RW      0x00000000  seed bits [63:32]
0x020    LOAD_INSERTED   RO      0           keys inserted since the last clear
0x024    LOAD_DUPLICATE  RO      0           duplicate load keys since the last clear
0x028    LOAD_REJECTED   RO      0           load keys rejected since the last clear
0x030    PROBE_ENTRIES   RO      0           probe entries accepted
0x034    PROBE_PAIRS     RO      0           slot-value pairs emitted
0x038    PROBE_ROWS      RO      0           row ends emitted
=======  ==============  ======  ==========  =========================================

STATUS holds:

=====  ==========  ======  =====================================================
Bit    Name        Access  Meaning
=====  ==========  ======  =====================================================
0      MODE        RO      mode in effect (0 probe, 1 load)
1      BUSY        RO      entries or results in flight, or a clear running
2      CLEARING    RO      table clear running
3      REJECTED    RO      a load key was rejected since the last clear
4      OFF_ERROR   W1C     an offset was out of order or range, or too many rows
                           ended at one place
=====  ==========  ======  =====================================================

Counters count in the core clock domain, wrap at 2^32, and are zeroed by a
core reset. The load counters are also zeroed by a table clear. The probe
counters count from the last core reset.
