======================================================
r01: partition trial synthesis and the first input path
======================================================

The first trial synthesis of ``mklu_part`` (commit f9cb0e0) gave 17,532 cells
and 6,135 registers. Plain timing of that netlist, with ideal clocks and no
repair, missed by up to 264 ps on the path from ``lane_in_key`` into hash
stage 1 under the 300 ps input budget.

A lane input register was added first (commit ef156f1). The first placement
(r02) then showed the partition's port paths passing with the hash starting
at the ports:

.. code-block:: text

   seed[32] (in)  ->  u_hash.stage1_high[19]      slack 22.9 (MET)

while the top's worst placed path ran from ``lane_bank`` into the scheduler
mirror at -210 ps (r03). The register was moved to the scheduler's input
(commit 2e646c9), which keeps the response budget at 16 edges. Not checked:
the partition's port paths with the top's real wire lengths, which only a
flat timing run shows.
