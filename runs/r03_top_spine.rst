=====================================
r03: first top placement of the spine
=====================================

The first top netlist (176,184 cells, 35,526 flops) was placed in a scratch
run on the first floorplan: die 423.36 x 282.24 um, partitions of 126.144 x
95.040 um at 63% starting utilization, spine 92.16 um.

The placement reached a density of 87% and global routing overflowed by about
697,000 tracks, with 41% of the die over capacity (M4 97%, M6 104%). The worst
placed path ran from a partition's ``lane_bank`` output into the scheduler's
mirror (-210 ps, 17 levels behind about 360 ps of partition and wire delay).

The cause is the size of the top's own logic, about 4.6 times the planned
38,000 cells: the reorder buffer holds 13,607 flops, the unpack 8,070, the
response crossbar 4,452, the resolver 4,275. The fixes that followed: the
scheduler registers the bank numbers (commit 2e646c9), the unpack's beat
storage was halved (commit c122848), and the top's scan chains went from 16
to 40. The outline and the split of logic between top and partitions are
open; the top does not place yet.
