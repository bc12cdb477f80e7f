===========================================================
r50: sign-off of the mended RTL, release 1.1
===========================================================

Run
===

The top's layout is trial n of r49 (d8b133d), built by ``make
check-route-top`` and ``make final-top`` in the working build. The
partition's layout is that of r41, rebuilt byte for byte. Each sign-off
piece of ``make signoff`` was run one by one in that build, since the top's
layout already stood: the sign-off command on each level with ``--record``
and ``-j 4``, and every own check. ``make signoff`` itself, which rebuilds
both levels first, was not run.

A first partition sign-off failed its DRC and LVS checks with no GDS to
read, because ``make check-route-part`` stops before the GDS merge. ``make
final-part`` wrote it, and the second run gave SIGNOFF PASS with 28 checks
in 24 minutes (``runs/r50_mklu_part_signoff.txt``).

The top's sign-off gave SIGNOFF PASS, 29 checks passed
(``runs/r50_mklu_signoff.txt``). Setup slack +2.0 ps, hold slack +4.1 ps,
power 658.3 mW with each partition at the 91.87 mW of its own run, static IR
drop 1.40% VDD and 1.43% VSS, line and branch coverage 99.863% and 99.656%,
mutants 27 of 30 and 19 of 20 with the survivors of r47 (8, 11, 12 and 102).

Own checks
==========

Every own check of ``make signoff`` passed on the layouts of r50. The view
check (``make check-views``), which is not one of them, fails on the two
resets only, as in r47. The results are listed below.

==================  ========================================================
Check               Result
==================  ========================================================
route, both levels  0 router violations; top +0.39 ps setup, +13.76 ps hold
floorplan           27 of 28 at the partition (starting utilization listed),
                    26 of 26 at the top
conformance         all four rules at both levels
SLVT share          14.1% top, 0% partition, 5.5% unit
scan shift          10 of 10 chains (partition), 88 of 88 (unit)
four-state          11 of 11 control outputs known
equivalence         routed partition and top equal to their RTL
early runs          both levels pass
flat timing         slow func setup +5.2 ps, fast func hold +5.9 ps, fast
                    shift hold +10.0 ps; insertion 636.1 ps (slow shift),
                    629.8 ps behind the divider; skew 64.6 ps slow, 60.4 ps
                    fast
views               partition within 2.08 ps at every corner; top only the
                    resets over 3 ps (+512.01, +400.00, +338.63 ps)
==================  ========================================================

Flat hold at the fast corner in func, -1.4 ps in r47, is +5.9 ps on this
layout, so its row left ``signoff/pending``. The flat check's insertion at
the slow corner in shift, 636.1 ps, is 4 ps inside the 640 ps limit (621.5
ps in r47).

CI from a clean clone of 0acf0aa with an empty HOME, beside the top's
sign-off, ran every step of ``scripts/ci.sh`` but ``make mutants``: 23 of
23 passed in 28 minutes, and the partition's DEF and the top's synthesized
netlist and DEF came out byte for byte those of r50. The mutant step was
left out to keep the machine's memory for the sign-off, whose own mutant
check ran on the same RTL and bench. A first CI run with every step was
stopped in its mutant step for the same reason, after ``make test`` had
passed in 151 s.

Not run: ``make signoff`` from a clean clone, and ``signoff run
--release`` at either level.
