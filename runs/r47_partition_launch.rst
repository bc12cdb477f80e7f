=========================================================
r47: partitions clocked no later than the taps
=========================================================

Cause
=====

The top's whole sign-off of r46 missed setup by 1.9 ps on one path, from
a west partition's request output (``g_part[3].u_part/lane_req_beat[8]``)
across the spine to ``u_request_xbar.bank_port_seq[115]`` on the east
tap 15. The balance stage after routing holds each group back by whole
BUFx2 delay buffers of about 20 ps, rounded to the nearest count. The west
column (498.6 ps) took two buffers and came 5 ps after the target, and tap
15 (524.4 ps) took none and stayed 9 ps before it, so the partition
launched 14 ps after the register that captured. The flow read the path at
+7.7 ps, and sign-off's extraction of its 400 um of repeated wire about
10 ps slower.

Every partition output ends on a register of the top: the crossbars, the
reorder buffer and the resolver. At the slow corner these were the paths
with the least margin in r46 (six endpoints under 15 ps), while the paths
into the partitions had 19 ps or more.

Fix
===

A partition column now rounds its count of delay buffers down, so that the
partitions are never clocked after the taps (084c35f). The west and middle
columns take one buffer where they took two; the east column keeps its
one::

   routed_balance: clock_part_west_net       498.6 ps, 1 delay buffers
   routed_balance: clock_part_middle_net     500.5 ps, 1 delay buffers
   routed_balance: clock_part_arm_1_net      505.9 ps, 1 delay buffers
   routed_balance: target 533.7 ps, 13 groups held back by 14 buffers

The input skew step counted 25 ps for its buffer, where 27 to 34 ps had
been measured on r46. It now counts 34 ps and keeps each skewed register
within 36 ps of the flow's mean arrival. Sign-off's bound is 37 ps from a
mean that came 2.3 ps later than the flow's. A first run with a 32 ps
bound skewed 38 registers and left the flow at +0.09 ps; the run of record
skews 94 registers behind 49 buffers, which add 26.8 to 33.6 ps at the slow
corner (29.8 ps on average). The step now also fails if it cannot read
every path that the timer reports. Its pattern and count, run in a Tcl
shell on the final stage's setup report, read 38 of 38 paths, and 0 of 38
once the endpoint lines had been altered, which the step turns into an
error.

Result
======

The flow's final stage, flat timing (``make flat-timing``) and a partial
sign-off run (``signoff run --only slack``, 885 s) on the layout of
084c35f read:

======================================  ===================  ===================
Figure                                  r46                  r47
======================================  ===================  ===================
flow final setup / hold                 +1.78 / +12.23 ps    +0.50 / +11.29 ps
sign-off setup / hold, worst of all     -1.9 / +4.2 ps       +1.9 / +3.5 ps
west partition to tap 15, sign-off      -1.9 ps              passes (flow +18.3)
input skew, registers / buffers         93 / 45              94 / 49
flat slow func setup                    -0.3 ps (2)          +2.6 ps
flat fast func hold                     +8.2 ps              -1.4 ps (1)
flat fast shift hold                    +10.5 ps             +2.9 ps
flat skew, slow func / fast func        49.1 / 56.7 ps       71.0 / 67.2 ps
flat insertion, func / shift (slow)     605.8 / 618.7 ps     608.6 / 621.5 ps
top / partition registers, slow mean    534.4 / 537.0 ps     534.4 / 525.3 ps
top / partition registers, fast mean    353.8 / 340.2 ps     353.8 / 333.7 ps
======================================  ===================  ===================

The worst setup paths at sign-off are now the input paths into the offset
decode (``s_key_tkeep[40]`` to ``near_base[2][2]``, +1.9 ps) and one
top path into ``u_control.seed`` (+1.9 ps). The paths from the east
partitions into ``u_reorder_buffer.apply_slot`` come next (+3.3 ps): the
earlier launch of the west and middle partitions made hold repair add
three buffers at those registers' inputs, which the east partitions' paths
pass too (flow +6.2 ps on ``apply_slot[7]``, +102.5 ps in r46).

Flat hold at the fast corner fails by 1.4 ps on one endpoint,
``s_off_tdata[57]`` into ``u_unpack.u_offset_decode.slot_high[0][1]``, a
register that the skew step clocks later. Flat timing counts the input
budgets from the mean of every register of the unit, and the top's own run
and sign-off from the mean of the top's registers. At the fast corner the
partitions' trees, built of cells, gain more than the top's wired trunk, so
the unit's mean comes 14.5 ps before the top's (10 ps in r46). Sign-off
reads the same endpoint at +12.3 ps. The miss is listed in
``signoff/pending``. Holding the partitions back by a finer step, or
repairing input hold from the unit's mean at the fast corner, are the next
attempts; the second would add hold buffers to 599 input endpoints, 12 of
them within 15 ps of setup.
