=====================================================
r43: make signoff end to end, and the top's IR drop
=====================================================

make signoff of 564b8ed
=======================

``make signoff SIGNOFF_RECORD=mklu`` ran from a clean clone of 564b8ed in
184 minutes. Both levels were rebuilt from synthesis and gave the layouts of
runs r41 and r42 again (same DEF and timing views). The partition's whole
sign-off passed beside the top's layout, and its figures matched those of
r41. The top's whole sign-off (163 minutes, ``runs/r43_mklu_signoff.txt``)
passed 26 checks and failed two::

   FAIL  slack  fail setup/func/SS: -0.003587 ns (at least 0),
         s_off_tdata[178] to u_unpack.u_offset_decode.slot_high[1][5]$_DFF_P_/D;
         18 of 47562 endpoints miss, by 0.01579 ns in all
   FAIL  ir     fail drop/VDD: 2.8719 % (at most 2), 20.1 mV at g_part[0].u_part
                fail drop/VSS: 3.1213 % (at most 2), 21.8 mV at g_part[0].u_part

The four M5 tip-to-tip markers of r36 are gone (drc passes on 371 windows),
and so are the misses that r36 left for a later run: electrical passes with
the port buffers kept, clocks passes with the divider register listed as
clocked apart, levels finds the partition's own run on its GDS, and record
wrote the top's figures to ``runs/signoff.csv``. Of the project's own checks
only flat timing failed (slow func setup -24.7 ps on 296 input-port
endpoints, listed).

The failing setup paths run from ``s_off_tdata`` into the offset decode's
slot and skid registers, through three hold buffers (90 ps), against a mean
clock arrival of 515 ps. The flow's own extraction had read +4.71 ps.

The top's IR drop
=================

The partial sign-off of r38 had read 1.21% VDD and 1.09% VSS, in a folder
that held no run of the partition. Its input listed each partition at 0 W.
In make signoff the partition's own run stood beside the top's, and each
partition drew its 91.9 mW. The drop is then largest at the partitions,
which take their supply from the top's M7 groups through vias onto their
own M6 pins. Over the partitions M7 got more groups, each after a reserved
track, and the top was rebuilt in a separate clone and judged with
``signoff run --only ir``:

=====================================  ==========  ==========  ===========
M7 groups in every 80 tracks           drop VDD    drop VSS    top final
over the partitions                                            setup
=====================================  ==========  ==========  ===========
1 (564b8ed, make signoff)              2.87%       3.12%       +4.71 ps
2                                      1.81%       2.01%       -0.29 ps
4 (ded3621)                            1.33%       1.46%       +3.02 ps
=====================================  ==========  ==========  ===========

The partition-to-M7 vias went from 31,740 to 126,768 a net. ded3621 keeps
four groups. Its layout has not had a whole sign-off run. A partial run of
slack and electrical on it is in the table of runs.

Also tried
==========

The routed top's equivalence ran with a budget of 10,800 s on the netlist of
r42 and ended inconclusive after 6,714 s, with the same unpartnered
registers as before (``u_reorder_buffer.alloc_taken_beat`` among them).
The top with its rows clear of the south edge (as in r41) was rebuilt once
more with the trunk jog repair and closed at -31.32 ps, for the same cause
as in r41.
