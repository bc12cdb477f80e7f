=====================================================
r34 and r35: the top's repair and its port paths
=====================================================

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

Not run: the flow's figures are the router's own extraction. The top's
sign-off on r35 was started after this record.
