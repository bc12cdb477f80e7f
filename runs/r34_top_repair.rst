===========================================================
r34 to r36: the top's repair, its port paths and closure
===========================================================

r34: noise repair off at the top (3fc7ad6)
==========================================

The clean build of r32 closed the top at -110.75 ps on extracted wires. Its
global route stage read::

   [INFO RSZ-9972] Found 49037 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 61010 buffers in 52755 nets.

The repair buffered every net that runs over a partition for crosstalk,
which no limit of the specification asks for and which the sign-off command
does not check. The top now turns that repair off from its clock tree stage
on, gives long late nets wider wires and runs more repair rounds (settings
in ``flow/settings.mk``, commands in ``tools/``). The same settings were
first tried on the r32 clock tree database, then rebuilt from synthesis.

==========================  ============  ============  ============
Figure                      r32           r32 tree,     r34
                                          new settings
==========================  ============  ============  ============
buffers at global route     61,010        24            402
global route WNS            -128.0 ps     -104.6 ps     -80.9 ps
global route TNS            -28.6 ns      -6.3 ns       -2.0 ns
final WNS                   -110.75 ps    -83.9 ps      -73.7 ps
final TNS                   -7.79 ns      -4.17 ns      -1.21 ns
endpoints that miss         657           311           103
top area with partitions    117,545 um2                 113,265 um2
==========================  ============  ============  ============

The paths between the partitions and the top's crossbars, which led r32
(lane values into partition 2 at -42 ps, request keys into the crossbar at
-26.6 ps), no longer miss. What is left sits at the ports: the key and
value readies (each gated by the other stream's valid), the key keep bits
into the release logic, and ``m_res_tready`` into the packer.

r35: shorter port paths (e274536)
=================================

The result port got a two-entry output buffer, so ``m_res_tready`` reaches
39 single flops in place of 651 endpoints, and the release logic takes the
port's entry count as one-hot parts and the offsets as a code with a
"32 or more" flag, two to three levels fewer. The top then misses on 30
endpoints at -60.80 ps, TNS -0.27 ns, hold -3.63 ps:

=================================================  ==========  ==========
Path group                                         r34         r35
=================================================  ==========  ==========
``s_val_tvalid`` to ``s_key_tready``               -73.7 ps    -60.8 ps
``s_key_tvalid`` to ``s_val_tready``               -57.6 ps    -50.0 ps
``s_key_tkeep`` to ``lane_in_valid``               -19.3 ps    -20.3 ps
``s_key_tkeep`` to the offset decode's bases       -20.9 ps    -0.9 ps
``m_res_tready`` to the packer                     -17.4 ps    -2.3 ps
=================================================  ==========  ==========

The two feed-throughs cannot meet. A path from an input port to an output
port gets 740.7 ps less 300 ps of input delay, 300 ps of output delay and
25 ps of uncertainty, and the on-chip variation on the 460 ps clock latency
takes about 46 ps of the rest. With minimum delays of zero the same path
also needs hold buffers. The interface is changed so that both streams are
accepted with registered readies (Design Review, R18).

r36: streams accepted independently (db042fa)
==============================================

The key and value readies now come from registers, a beat accepted ahead
of its partner waits in the unpack, and the forwarded clock has a select of
its own. The top meets setup and hold on extracted wires at the flow's
final stage, with no router violation:

==========================  ============  ============
Figure                      r35           r36
==========================  ============  ============
final WNS                   -60.80 ps     +9.88 ps
final TNS                   -266.71 ps    0
final hold                  -3.63 ps      +10.50 ps
endpoints that miss         30            0
global route WNS            -68.27 ps     +2.31 ps
top area with partitions    112,881 um2   113,317 um2
==========================  ============  ============

The conformance report passes all three rules at both levels (the top's
trunk has no shape below M5 this time), and the floorplan check passes 25
of 25.

The mutant check on the RTL of r36 caught 27 of 30 and 18 of 20. Survivor
106 (the reorder buffer's head mark stuck moving) is caught by a new
long_rows scenario that keeps the buffer full of complete rows with the
result port mostly stalled, after which the draws read 27 of 30 and 19 of
20. The other survivors cannot be told apart from the design by a legal
input, by reading of the RTL (none was simulated):

* 8, the load-insert count ignoring the valid of lane 13's port: the
  response crossbar drives the load outcome to none whenever a port has no
  pick, except in the cycle after a core reset edge, and the counters stay
  in reset for at least 8 cycles.
* 11, a bank's response sequence bit 4 loading without its compare valid:
  the compare sequence changes only at the edge where the compare valid
  rises, and the response sequence is read only with its valid, set at the
  same edge in both versions.
* 12, a bank's compare clock gate always enabled: every reader of the
  compare registers is qualified by the compare valid, so the change is
  power only.
* 102, the load flag of buffer position 30 inverted at allocation: the mode
  changes only at an idle point with the buffer drained, and nothing reads
  the flag in the cycle after allocation.

Not run on r36 at this record: the top's whole sign-off (started), flat
timing, and the partition's sign-off (its layout is unchanged since r33).
