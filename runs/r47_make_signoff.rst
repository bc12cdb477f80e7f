===========================================================
r47: make signoff from a clean clone, release 1.0
===========================================================

Run
===

``make signoff SIGNOFF_RECORD="mklu_part mklu"`` ran in a clean clone of
b51d2bc, with the layout scripts of 084c35f (run r47), in 201 minutes. It
rebuilt both levels from the RTL to GDS and their views, ran the sign-off
command on each level with ``--record``, and ran every own check. The
rebuilt top's DEF and the partition's GDS are byte for byte those of the
working build of r47.

The verdicts, as ``scripts/signoff.sh`` printed them::

   PASS  build-part  196 s
   PASS  signoff-part  1284 s
   PASS  build-top  1357 s
   PASS  handoff  67 s
   PASS  signoff-top  10457 s
   PASS  route-part  1 s
   PASS  route-top  3 s
   PASS  floorplan  11 s
   PASS  conformance  18 s
   PASS  slvt-share  4 s
   PASS  scan-part  2 s
   PASS  scan-top  9 s
   PASS  four-state  1 s
   PASS  equiv-part  17 s
   PASS  equiv-top  40 s
   FAIL  flat-timing  1776 s, see build/signoff_logs/flat-timing.log
   signoff: not signed off

Both levels are signed off::

   SIGNOFF PASS mklu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mklu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone without the locked limits
beside it; ``signoff lock`` passes in the working tree. The excerpts are in
``runs/r47_mklu_part_signoff.txt`` and ``runs/r47_mklu_signoff.txt``, and
the figures of both levels were written to ``runs/signoff.csv``.

Figures
=======

The table below gives the top's figures of this run against those of r46.

======================================  ===================  ===================
Figure                                  r46                  r47
======================================  ===================  ===================
sign-off setup, worst (SS, func)        -1.9 ps              +1.9 ps
sign-off hold, worst (FF, shift)        +4.2 ps              +3.5 ps
static IR drop, VDD / VSS               1.51% / 1.43%        1.51% / 1.43%
summed with the partition               2.17% / 2.06%        2.17% / 2.06%
power (TT, workload)                    658.2 mW             658.2 mW
cell area                               22,715.5 um2         22,753.9 um2
coverage, lines / branches              99.86% / 99.66%      99.86% / 99.66%
mutants, main draw / control            27 of 30 / 19 of 20  27 of 30 / 19 of 20
======================================  ===================  ===================

The worst setup paths are the input paths from ``s_key_tkeep[40]`` into
the offset decode (+1.9 ps). The worst hold is the AXI4-Lite read data in
shift at the fast corner (+3.5 ps). The partition's figures equal those of
its earlier runs (setup +1.6 ps, hold +11.1 ps, IR drop 0.66% / 0.63%,
91.87 mW).

Own checks
==========

Every own check passes except flat timing, which fails hold at the fast
corner in func by 1.4 ps on one endpoint (``s_off_tdata[57]`` into
``u_unpack.u_offset_decode.slot_high[0][1]``), as in the working build
(``runs/r47_partition_launch.rst``). It is listed in ``signoff/pending``,
as is the partition's starting utilization (60.4% against 63%), which the
floorplan check reports as open.

Release runs
============

``signoff run --release`` passed at the partition in the working build on
the same layout (29 checks, ``runs/r47_mklu_part_release.txt``). At the top
it was started beside this run's sign-off of the top, and the kernel ended
it for lack of memory after 16 minutes, having passed lock, size,
structure, placement, design, crossings, equiv, coverage and bench. Two
sign-off runs of the top do not fit the machine's 47 GB together. The top's
release run has not been repeated alone.

CI
==

``.ci/run`` in a clean clone of a947d19 with an empty HOME passed 24 of 24
steps in 31 minutes and rebuilt the top's DEF of r47 byte for byte.
