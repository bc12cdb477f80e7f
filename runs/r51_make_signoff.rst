===========================================================
r51: make signoff from a clean clone, release 1.1
===========================================================

Run
===

``make signoff`` ran in a clean clone of d59dd2b with an empty HOME, in
261 minutes. It rebuilt both levels from the RTL to GDS and their views,
ran the sign-off command on each level (without ``--record``, so its
``record`` check compared the figures with those of r50 in
``runs/signoff.csv``) and ran every own check. The rebuilt partition and
top DEFs are byte for byte those of r50 (same MD5 sums).

The verdicts, as ``scripts/signoff.sh`` printed them::

   PASS  build-part  198 s
   PASS  signoff-part  1859 s
   PASS  build-top  1234 s
   PASS  handoff  95 s
   PASS  signoff-top  13575 s
   PASS  route-part  2 s
   PASS  route-top  3 s
   PASS  floorplan  11 s
   PASS  conformance  28 s
   PASS  slvt-share  5 s
   PASS  scan-part  3 s
   PASS  scan-top  14 s
   PASS  four-state  1 s
   PASS  equiv-part  25 s
   PASS  equiv-top  53 s
   PASS  flat-timing  2377 s
   signoff: every level and check passed

Both levels are signed off::

   SIGNOFF PASS mklu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mklu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone without the locked limits
beside it; ``signoff lock`` passes in the working tree. The excerpts are in
``runs/r51_mklu_part_signoff.txt`` and ``runs/r51_mklu_signoff.txt``.

Figures
=======

Every figure that the sign-off printed for either level equals that of
r50, as the table shows for the top.

======================================  ===================  ===================
Figure                                  r50                  r51
======================================  ===================  ===================
sign-off setup, worst (SS, func)        +2.0 ps              +2.0 ps
sign-off hold, worst (FF, shift)        +4.1 ps              +4.1 ps
static IR drop, VDD / VSS               1.40% / 1.43%        1.40% / 1.43%
power (TT, workload)                    658.28 mW            658.28 mW
cells at synthesis                      110,052              110,052
coverage, lines / branches              99.86% / 99.66%      99.86% / 99.66%
mutants, main draw / control            27 of 30 / 19 of 20  27 of 30 / 19 of 20
flat slow func setup / fast func hold   +5.2 / +5.9 ps       +5.2 / +5.9 ps
flat fast shift hold                    +10.0 ps             +10.0 ps
flat insertion (slow shift) / skew      636.1 / 64.6 ps      636.1 / 64.6 ps
======================================  ===================  ===================

The partition gave setup +1.61 ps, hold +11.13 ps and 91.87 mW, as in
r50. The floorplan check reports the partition's starting utilization
(60.4% against 63%) as open, listed in ``signoff/pending``.

Release and CI
==============

``signoff run --release`` passed at the partition in the working build at
5b1b76f, beside this run's sign-off of the top (29 checks, 30 minutes,
``runs/r51_mklu_part_release.txt``). It was not run at the top, which needs
about three hours alone, since two sign-off runs of the top do not fit the
machine's memory together.

``.ci/run`` in another clean clone of d59dd2b with an empty HOME passed 24
of 24 steps in 42 minutes beside this run, the mutant step included, and
rebuilt both DEFs byte for byte. The CI run at the end of the last session
had failed in the mutant step at the simulator's compile of
``verilated.o``, with a full earlier clean-clone build still on the disk.
Its compile log was not seen, so the full disk is the likely cause, not a
proven one. ``.ci/run`` now stops at once when ``build/`` has less than
20 GB free (5b1b76f).
