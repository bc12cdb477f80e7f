=========================================================
r46: the top's clock balanced again on its routed wires
=========================================================

Cause
=====

Run r44 balanced the top's clock groups at the clock tree stage, on
placement estimates. Once routed, the five western taps came 26 ps before
the eastern ones and the partitions' registers 20 ps before the top's, so
the offset decode's input registers on the western taps were clocked 37 ps
before the register nearest the mean, and sign-off read setup -8.4 ps on
33 input endpoints (s_key_tkeep into ``near_base``). The flow had read
the same paths at -1.0 ps. Its port budgets counted from one reference
register chosen with both corners loaded and before the extraction; on the
routed top of r44 that register stood 11 ps earlier at the slow corner
than the one that sign-off chose (``u_unpack.lane_in_value[201]``).

Fix
===

Three changes after detailed routing (f2ce583, 79f959b). The stages up to
detailed routing ran again on the new scripts and gave the routed top of
r44 again (the balance stage measured the same arrivals as a trial on r44's
database, to 0.1 ps):

* A new stage after detailed routing (``flow/top/balance.tcl``) extracts
  the routed top and holds each tap, partition column and the cfg_clk tree
  back by whole BUFx2 delay buffers towards the latest group (tap 8, 533.7
  ps), by the same rule as the clock tree stage, then routes the changed
  nets::

     routed_balance: clock_tap_2               512.0 ps, 1 delay buffers
     routed_balance: clock_part_west_net       498.6 ps, 2 delay buffers
     routed_balance: clock_cfg                 503.8 ps, 1 delay buffers
     routed_balance: target 533.7 ps, 13 groups held back by 16 buffers

* The ECO and final stages read the constraints on extracted wires and
  count each -max budget from the register nearest the slow corner's mean
  arrival and each -min budget from the fast corner's, as sign-off does with
  one corner loaded (``flow/flow_sdc.tcl``). The ECO's first reading of the
  same database went from -31.4 ps to -38.9 ps with it.

* Input registers whose worst setup path still came within 10 ps take their
  clock through a BUFx4 off their leaf net, where the paths they launch
  have 35 ps to give and their clock stays within 25 ps of the mean
  (``flow/top/input_skew.tcl``): 93 registers behind 45 buffers; 29 were
  kept for lack of launch slack. Measured on the final layout, the buffer
  adds 27 to 34 ps at the slow corner (30 ps on average), more than the
  25 ps that the step assumes.

Result
======

The flow's stages and flat timing (``make flat-timing``) read:

======================================  ===================  ===================
Figure                                  r44                  r46
======================================  ===================  ===================
flow final setup / hold                 -1.48 / +12.62 ps    +1.78 / +12.23 ps
flow final TNS                          -5.65 ps             0
top cells (final netlist)               168,010              169,385
hold buffers, all / in input fan-out    16,507 / 5,194       17,868 / 6,558
flat slow func setup                    -1.7 ps (2)          -0.3 ps (2)
flat fast func hold                     +3.0 ps              +8.2 ps
flat skew, slow func / fast func        62.8 / 64.2 ps       49.1 / 56.7 ps
flat insertion, func / shift (slow)     581.0 / 593.9 ps     605.8 / 618.7 ps
top / partition registers, slow mean    523.7 / 503.7 ps     534.4 / 537.0 ps
top / partition registers, fast mean    348.1 / 323.7 ps     353.8 / 340.2 ps
======================================  ===================  ===================

Flat setup misses by 0.3 ps on two input endpoints
(``s_key_tkeep[8]`` into ``near_step[2][0]`` and ``near_base[0][2]``),
which the skew step kept, since the paths they launch have only 25 and
31 ps. The flow read them at +1.8 ps. The other three flat runs pass. At
the fast corner the partitions' registers still come 14 ps before the
top's, as the delay buffers that balance at the slow corner give less there
than the partitions' own trees. The router left no violation.

The partition did not change: its stages ran again on the new scripts and
gave the same GDS, on which its whole sign-off passed with ``--record``
(28 checks, figures unchanged, ``runs/r46_mklu_part_signoff.txt``), now
that the GDS merge writes no timestamps (93525ab).

Whole sign-off of the top
=========================

The top's whole sign-off on this layout took 185 minutes, with
``--record`` (``runs/r46_mklu_signoff.txt``). It passed 27 checks, among
them drc, lvs, clocks (port registers within their bound of the mean, the
input skew included), electrical, routing, bench (16 of 16), gatesim (24 of
24), mutants, equivalence, power (658.2 mW, each partition at the 91.87 mW
of its own run) and IR drop (1.51% VDD, 1.43% VSS against the top's 2%
share, now with the partitions' power). It failed three::

   FAIL  slack   fail setup/func/SS: -0.001906 ns, g_part[3].u_part/lane_req_beat[8] to
                 u_request_xbar.bank_port_seq[115]$_DFF_P_/D; 1 of 47562 endpoints miss
                 fail pending/output_hold/shift/FF: nothing fails under the pending row
   FAIL  levels  fail pending/mklu_part: nothing fails under the pending row
   FAIL  record  fail pending/listed: nothing fails under the pending row

Levels and record failed only on pending rows that nothing failed under
any more, which have been removed: the partition's run on the same GDS
stood (the merge no longer writes timestamps), and the recorded run wrote
the top's figures, the new latency figure among them. The output hold in
shift at the fast corner, -5.1 ps in r44, passes: the cfg_clk tree is held
back by one more delay buffer on both clock inputs of its mux. The input
ports pass setup in every mode and corner (-8.4 ps in r44).

The one miss left is a path from a west partition's request output across
the die to a register of the request crossbar on the east tap 15. The flow
read it at +7.7 ps. Sign-off's wires on the path, 400 um of repeated
wire, read 11 ps slower than the flow's extraction (about 2%), and the
routed balance now clocks the partitions 14 ps after that tap, where they
came 26 ps before it in r44. Worst hold is +4.2 ps.
