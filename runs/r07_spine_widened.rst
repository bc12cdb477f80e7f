=============================================
r06 and r07: widened spine and M1-M5 partitions
=============================================

After r03 the top overflowed global routing by about 850,000 tracks with the
current netlists (179,918 top cells). The congestion map put the overflow in
M4, M2 and M6 bands along both spine edges, where the wires enter the
partition pins.

The spine height follows the partition width through the 3:2 die rule, so the
partition was widened to 158.976 um (spine 158.4 um). The partitions route on
M1 to M5, which leaves M6 over them to the top, and their pins are grouped by
interface along the spine edge (commit f3f3d5c).

=========================  ==================  ==================
Figure                     before              after
=========================  ==================  ==================
top overflow, tracks       850,340             8,966
die over capacity          41.4%               2.7%
top WNS at global route    -312.7 ps           -281.0 ps
partition WNS, global      +22.3 ps            +12.8 ps
=========================  ==================  ==================

Three placement seeds gave 3,084 to 11,041 tracks of overflow, so small
differences are noise. A 175.68 um spine gave about 6,800 for 10% more die and
was not taken. The remaining misses are logic depth: the scheduler's mirror
push (26 cells) and the offset decode's ``slot_last`` to ``slot_live`` (28
cells). The partitions now start at 49.7% utilization; 63% holds for the die
with partitions counted whole.
