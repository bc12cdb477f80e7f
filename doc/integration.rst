============================================
MKLU Map-Key Lookup Unit: Integration Notes
============================================

1 Placement and clocks
======================

The chip holds eight units, one per scan pipeline. Each unit is a hard block
(``mklu``) that contains its six partitions. It is placed with its west edge
against the column decoder, its east edge toward the result
aggregator and its southwest corner at the end of the chip's clock spine.

``core_clk`` (1.35 GHz) and ``scan_clk`` (100 MHz) enter on the south edge
at the southwest corner. The insertion delay and skew budgets of the unit,
which balance it with the other pipelines, are given in the Specification,
section 5.6. The table below gives the unit's figures read flat across both
levels on extracted wires (``make flat-timing``, run r50). The chip's spine
should deliver the edge at the same time to every unit's clock pin, since
each unit's registers are balanced behind it to the mean given.

==================  =================  ==============  ==========  ===============
Clock, mode         Corner             Mean arrival    Skew        Insertion
==================  =================  ==============  ==========  ===============
``core_clk``        slow               545.8 ps        64.6 ps     623.8 ps
``core_clk``        fast               351.5 ps        60.4 ps     407.4 ps
``scan_clk``        slow               557.2 ps        64.6 ps     636.1 ps
``scan_clk``        fast               360.1 ps        60.4 ps     416.6 ps
==================  =================  ==============  ==========  ===============

The mean arrival is taken over the 73,084 core registers of the unit, each
at the middle of its early and late arrival.

``test_mode`` selects ``scan_clk`` through plain AO22 clock muxes without
glitch protection, so it must change only while both clocks are stopped or
low.

The AXI4-Lite master must be clocked from ``cfg_clk_out``, which is
``core_clk`` divided by two inside the unit. The AXI4-Lite budgets count
from that pin, and a master on a divider of its own could run on the other
phase. In test mode ``cfg_clk_out`` carries ``scan_clk``, so the master then
runs on the scan clock like the unit's registers. ``cfg_clk_out`` keeps
running, and keeps its phase, through either reset alone, and it restarts
in a known phase when both resets are asserted together. A reset asserted
just after the other is released can restart it in either phase
(Specification, section 2).

2 Resets
========

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any
time, in any order and without regard to the clock, with the effect on
``cfg_clk_out`` given in the Specification, section 2. Each must be held for
at least 8 cycles of ``core_clk``, and ``core_clk`` must run while they are
released. At power-up both are asserted together, so that the divider starts
in a known phase. They can then be released in either order.

A release of ``core_rst_n`` starts a table clear of about 130 cycles, and the
build table must be loaded again after each core reset. The stream ports
accept nothing until the clear is done. The AXI4-Lite readies rise after the
second rising edge of ``cfg_clk_out`` after ``cfg_rst_n`` is released, so
the first transfer is taken at the third. What each reset alone does is
given in the Specification, section 2, and the ports during and after a
reset in the Interfaces, section 3.

3 Scan
======

The unit has two modes. In ``func`` mode ``test_mode`` and ``scan_en`` are
0. In ``shift`` mode both are 1, and ``scan_clk`` clocks all registers of
the unit and its partitions. Capture is not a timed mode of the unit.

The unit has 88 scan chains. The table below gives the bits of ``scan_in``
and ``scan_out`` that each chain uses. Partition ``p`` holds lanes ``2p`` and
``2p + 1`` and their banks.

==============  ================================================
Bits            Chains
==============  ================================================
[27:0]          the top's own flops, 28 chains
[28+10p+c]      chain ``c`` (0 to 9) of partition ``p`` (0 to 5)
==============  ================================================

The scan outputs are 0 in the RTL, and the chains are stitched in the layout.
A chain holds at most 1,024 flops, all of one clock, so the flops of
``cfg_clk`` have chains of their own. The flops of the reset synchronizers
are in no chain. The scan flops have only an inverting output, so the data is
inverted at each stage of a chain. ``scan_en`` reaches the scan flops and
the test enables of the clock gates through a buffer tree of its own. The
layout reports the order of each chain for pattern generation.

4 Hand-off views
================

``make handoff`` writes the views of the unit and of its partition from the
routed databases, one folder a level under ``build/handoff/``, with the
manufacturability rule script and a checksum list. The partition's views are
needed only to rebuild or time the unit. The table below names the views of
the unit (``mklu``); the partition's have the same form.

=================  ================================  ===================================
View               File                              Contents
=================  ================================  ===================================
GDS                ``final.gds``                     routed layout, partitions merged
LEF                ``mklu.lef``                      abstract with pins and obstructions
Liberty            ``mklu_slow.lib``,                timing views at the slow, typical
                   ``mklu_typical.lib``,             and fast corners, each written in a
                   ``mklu_fast.lib``                 session of its own corner
netlist            ``final.v``                       gate netlist, scan chains stitched
SPEF               ``final.spef``                    parasitics of the routed layout,
                                                     one file for every corner, since
                                                     the kit's extraction rules hold
                                                     one RC corner
SDC                ``mklu_func.sdc``,                constraints of the modes ``func``
                   ``mklu_shift.sdc``                and ``shift``
chip SDC           ``mklu_view_axil.sdc``            multicycle paths that the chip adds
                                                     on the AXI4-Lite pins when it times
                                                     the timing view (section 4.1)
conformance        ``conformance.rpt``               the report of section 7
rule script        ``rules.tcl``                     the manufacturability rules
=================  ================================  ===================================

The timing views are written from the constraints without their input
driver, so the chip's own driver is timed once. The SRAM macros have
typical-only timing views, so the unit's timing views rest on a derated
estimate for their arcs. The SRAM macros have no drawn layout in the kit,
so the GDS holds them as empty cells, which the foundry's view replaces.

The setup and hold checks of a timing view hold the level's derates, and
its delay arcs are written without them. A chip that reads the view must
derate its delay arcs as the unit's constraints do (0.95 early, 1.05 late)
and leave its checks as written.

4.1 View check
--------------

``make check-views`` reads the views of each level as the chip would and
holds them to the level's own layout. The abstract must have the size of
the die and, for every port of the routed database, exactly one pin on the
same layer with the same rectangle. Each corner's timing view is the only
cell of a wrapper, which is timed under the level's port constraints and
compared with the routed netlist on its extracted parasitics, with the
partitions' views of that corner at the top. A budget that counts from a
reference register is counted from the clock port in the wrapper, with that
register's clock arrival added. The netlist is timed without removal of
common clock pessimism, which the view cannot see. At every port the worst
setup and hold slack of the two must agree within 3.0 ps, and a port that is
timed on one side only fails. ``make check-views-selftest`` shows the check
failing on a view with one arc 20 ps late and on an abstract with one pin
moved by one track.

The tolerance was set from run r46. Apart from the AXI4-Lite ports and the
resets of the top (below), the largest difference at any port, level and corner was 2.08 ps,
and hold never differed by more than 0.68 ps. The tolerance leaves about
1 ps over that, which is 0.4% of the ``core_clk`` period, while an arc
shifted by 20 ps reads as 21.5 ps. The table below gives the worst
difference of each level and corner on the views of run r50, as the
view's slack less the netlist's, with the port where it occurs. The last
column is the largest removal of common clock pessimism at a port that
the view gives up against the level's sign-off.

===============  =========  ===============================  ===============================  ==========  ========
Level            Corner     Setup                            Hold                             Given up    Result
===============  =========  ===============================  ===============================  ==========  ========
``mklu_part``    slow       +2.08 ps ``lane_in_key[0]``      -0.29 ps ``scan_out[0]``         26.1 ps     pass
``mklu_part``    typical    +1.32 ps ``lane_in_key[29]``     -0.22 ps ``val_rd_data[109]``    23.4 ps     pass
``mklu_part``    fast       +1.62 ps ``lane_in_key[29]``     -0.17 ps ``val_rd_data[63]``     12.7 ps     pass
``mklu``         slow       -1.34 ps ``m_res_tdata[166]``    -0.76 ps ``scan_out[18]``        64.8 ps     fail
``mklu``         typical    -1.00 ps ``scan_out[20]``        -0.54 ps ``scan_out[15]``        38.3 ps     fail
``mklu``         fast       -0.77 ps ``scan_out[9]``         -0.49 ps ``scan_out[10]``        36.8 ps     fail
===============  =========  ===============================  ===============================  ==========  ========

Both abstracts pass. The AXI4-Lite ports are timed against ``cfg_clk_out``
at half the ``core_clk`` rate, but the top's view relates their arcs to
``core_clk``, its only clock pin. Timed alone, the view allows them one core
period (740.7 ps) less for setup than the netlist does. The chip therefore
times the view with ``mklu_view_axil.sdc``, which gives each AXI4-Lite
transfer two ``core_clk`` cycles for setup, counted at the capture end for
inputs and at the launch end for outputs, and keeps hold at the edges that
the netlist checks. The file expects the instance's name in the Tcl variable
``mklu_instance`` (``u_mklu`` when it is not set). The check reads the view
with that file, as the chip would, and the AXI4-Lite ports then agree with
the netlist within 1.01 ps for setup and 0.62 ps for hold at every corner
(layout of r50). Without it they differed by -741.73 ps at the slow corner
on the layout of r47, which is how the check was seen to fail on them.

The two resets still fail at every corner, by the figures in the table
below, and are left out of the setup column above. They are bounded by a
maximum delay that ignores the clock latency, but the view's checks on them
hold the latency of their synchronizers, so the view gives them that much
more. The chip therefore times the resets from the netlist and SPEF of the
top under its own constraints (section 5), not from the timing view. This
use has not been tried at chip level.

==================  ============  ============  ============
Ports               slow          typical       fast
==================  ============  ============  ============
``core_rst_n``      +512.01 ps    +400.00 ps    +338.63 ps
``cfg_rst_n``       +503.49 ps    +358.02 ps    +276.25 ps
==================  ============  ============  ============

5 Port budgets and pins
=======================

The table below gives the pins and the budget of each port group. A budget
is the part of the clock period that is used outside the unit. It is
counted from the mean arrival of the clock at the unit's registers and
applies to inputs and outputs alike. Inputs are timed with a ``BUFx4``
driver and outputs with a 5 fF load, 10 fF on ``m_res_*``.

======================================  ========================================  ===========  ==============
Ports                                   Pins                                      Clock        Budget
======================================  ========================================  ===========  ==============
``s_key_*``, ``s_val_*``, ``s_off_*``   west edge, within the spine               core_clk     300 ps
``m_res_*``                             east edge, within the spine               core_clk     370 ps
``s_axil_*``                            west edge, beside the south row           cfg_clk_out  600 ps
``scan_*`` of the top's chains          west edge, beside the south row           core_clk     30% (222 ps)
``scan_*`` of a partition's chains      north or south edge, over the             core_clk     30% (222 ps)
                                        partition's row
``core_rst_n``, ``cfg_rst_n``           west edge, beside the south row           none         740.7 ps
``cfg_clk_out``, ``test_mode``          west edge, beside the south row           none
``core_clk``, ``scan_clk``              south edge, in the west channel on M5
======================================  ========================================  ===========  ==============

The table below gives the worst slack of each port group against these
budgets in ``func`` mode, setup at the slow corner and hold at the fast
corner, as the sign-off reads it on extracted wires (run r50).
The core budgets count from the register nearest the mean clock arrival at
each corner, the AXI4-Lite budgets from ``cfg_clk_out``.

==================  ===============  ===============  ===============  ===============
Ports               Input setup      Input hold       Output setup     Output hold
==================  ===============  ===============  ===============  ===============
``s_key_*``         +2.0 ps          +19.1 ps         +107.2 ps        +91.7 ps
``s_val_*``         +19.6 ps         +20.0 ps         +100.8 ps        +105.3 ps
``s_off_*``         +6.0 ps          +19.9 ps         +87.2 ps         +91.3 ps
``m_res_*``         +6.2 ps          +21.0 ps         +49.8 ps         +55.9 ps
``s_axil_*``        +208.7 ps        +30.8 ps         +271.7 ps        +113.7 ps
==================  ===============  ===============  ===============  ===============

The AXI4-Lite ports are timed against ``cfg_clk_out``, whose rising edge
leaves the unit 418.2 ps after the ``core_clk`` edge at its pin at the slow
corner and 224.9 ps after it at the fast corner (run r50, late arrival). The
master has 600 ps of the 1,481.4 ps ``cfg_clk_out`` period for each
direction, counted from that pin's edge: its outputs must be valid 600 ps
after the edge at the latest and held past it, and the unit's outputs are
valid 600 ps before the next edge. With these budgets the unit meets
AXI4-Lite setup and hold with the margins in the table above.

In ``shift`` mode each port other than the clocks and resets has 30% of the
10 ns ``scan_clk`` period (3 ns). The resets are asynchronous. Their wire to
the first synchronizer stages is bounded at one ``core_clk`` period, and
they have no hold requirement. The pins of the west and east edges are on M4
and M6, those of the north and south edges on M5 and M7. A partition's scan
ports stand on the die edge behind its own row, because a chain's last flop
must reach its port within 222 ps in ``func`` mode.

6 Power
=======

The unit is fed on its M9 straps, which are 0.48 um wide at a pitch of
10.24 um and are its supply pins (VDD and VSS). The IR-drop analysis takes
its supply points on these straps on a 50 um grid. Static IR drop within the
unit is limited to 3% per rail, divided as 2% for the top and 1% for each
partition. The drop of the chip's grid above the M9 pins is not part of it.
The table below gives the static drop that sign-off reads at each level,
the top with each partition drawing the power of its own run.

============================  ==========  ==========  ==========  ============
Level                         VDD         VSS         Share       Run
============================  ==========  ==========  ==========  ============
top (``mklu``)                1.40%       1.43%       2%          r50
partition (``mklu_part``)     0.66%       0.63%       1%          r41, r50
sum along one path            2.06%       2.06%       3%          r50
============================  ==========  ==========  ==========  ============

Macro power is taken as 3.0 mW for each of the 12 ``fakeram_256x128`` and
2.0 mW for each of the 36 ``fakeregfile_128x64``, 108 mW in all.

7 Manufacturability rules
=========================

The unit is built to the rules below, and the chip must keep them over the
unit's outline:

* Every fifth track of M6 and M7, counted from the first track of each layer,
  is empty over the whole outline. These tracks are for chip nets, which may
  cross the unit only on them, since M8 and M9 carry the unit's power.
* Clock nets above the leaf buffers run only on M5 to M7. The chip's clock
  wires to ``core_clk`` and ``scan_clk`` arrive on M5.
* Every cell with five or more signal pins, scan flops included, has one
  site of padding on each side. A cell that the chip adds inside the outline,
  for an ECO or as a spare, keeps the same padding.

The rule script and a conformance report are handed over with the views.
The report is taken from the routed databases and lists the signal wires on
reserved tracks, the listed cells without padding and the clock trunks
below M5.

The report also holds each level's GDS to its outline. The standard cell
rows of both levels leave one row height free at the south edge, and the
partition's at the north edge too, so no rail, strap via or cell draws
beyond the outline, and the chip may place its own shapes up to the unit's
edge under the kit's spacing rules.
