=================================================
r10 to r15: the partition's first routes to GDS
=================================================

The partition went from placement to GDS for the first time, first with the
trial netlist and then with the reorder columns moved in (commit 11426cf).
Each run used 4 layout threads.

r10: router violations at the register files (d86f603)
=======================================================

The first detailed route ended with 296 violations that the router could
not close, 261 of them within 10 um of x = 86 um on M4, at the west-facing
pins of lane 1's value file. An M5 strap of the grid lay 0.6 um from that
pin column. Moving every register file so its pin edge sits midway between
two straps took the count to 17, all at west-facing pins. Those pins lay
right under M5 tracks, while the mirrored macros' pins (east-facing) lay
between tracks and had none. A 32 nm offset of the west-facing macros took
the count to 0.

r11: reorder columns and clock trunks (6bd298d, c782c2c)
========================================================

With the reorder columns the partition has 8,739 flops (ten scan chains)
and 60.6% starting utilization in the same outline. Global route then
failed in the channel between the two value files::

  [WARNING GRT-1285] 537 nets must cross the edge of the area from
  (72.4, 61.6) to (84.4, 95.0) um, but at these settings the router counts
  381 tracks across it

That channel takes both value files' pins, so it was made two channels wide.
The conformance report then failed the clock rule: 1,485 trunk shapes on
122 nets below M5, because the partition's routing stopped at M5 and no
clock layer range was set. Trunks now route on M5 to M6, and the abstract
blocks the partition's own M6 wires. With LVT clock buffers the insertion
delay fell from about 290 ps to 150 to 230 ps.

r12: slack read from extraction (a4a7f87)
=========================================

The final stage had reported slack after extract_parasitics, but the timer
takes extracted parasitics only through write_spef and read_spef, so those
figures were still placement estimates. Read back from SPEF, and with an
ECO stage that repairs on the routed wires, the partition closed hold and
missed setup by 2.0 ps, on the seed input into the hash, which is now
registered in the partition (9f13352).

r13 and r15: LVT logic (a4a7f87, b15367b)
=========================================

With the seed registered the worst paths were the value read outputs
(-14.8 ps). Synthesis had mapped five cells in six to RVT. With the logic
mapped to LVT alone (r15):

==========================  ==============  ==============
Figure                      r13 (RVT, LVT)  r15 (LVT)
==========================  ==============  ==============
synthesized cells           29,157          28,324
utilization after routing   76%             75%
setup, extracted            -14.80 ps       -7.06 ps
setup TNS                   -1,264 ps       -7.06 ps
hold, extracted             +12.43 ps       +12.01 ps
router violations           0               0
==========================  ==============  ==============

The one failing endpoint of r15 is ``val_rd_data[104]``, whose register is
clocked 45 ps after the mean arrival that the output budget counts from.
The routed netlists of r13 and r15 were proved equal to the RTL with
scan_en held at 0, and the scan shift passes all ten chains of r15. The conformance
report passes the track reserve and the padding, and fails the clock rule
on 41 shapes of 8 trunk nets (up to 10.6 um on M4), against 1,485 shapes
before. These two misses are open items.
