=======================================
r05 and r08: mutant check of the bench
=======================================

The first mutant check (commit 2e646c9, 736 s) caught 25 of 30 in the main
draw, one short of the bar, and passed the control draw:

.. code-block:: text

   FAIL  mutants   1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught

New scenarios (commit 189d387) cover an absent lane below lane 8 with a
repeated key in the same row, offset beats in two timing windows of the
offset decode, and a test-mode run with every register on scan_clk. The
second check caught 28 of 30 and 17 of 20 in control logic. Survivors 10, 11,
101 and 103 change no output (a held value while not valid, a clock gate
enable, a forced hit on a cancelled miss, a mode bit read later). Survivor
104 changes internal state that no bench scenario brings to an output; it is
a listed weakness. The equivalence prover for survivors was stopped by the
machine's memory limit in both runs.
