===========================================================
r41 and r42: partition rows clear of the edges, trunk jogs
===========================================================

r41: the M5 markers at the partition pins (b816473)
===================================================

The top's whole sign-off of r36 failed one DRC rule, four times::

   fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at
   (141.13, 253.42) in mklu, (141.13, 253.38) in mklu, (146.56, 253.38) ...

The window of the deck's run that holds them shows two shapes on M5 at
each place. One is a top-level stub of 24 x 46 nm above a via from M4,
ending at y = 253.379 um. The other is a 0.12 um partition strap that
begins at y = 253.417 um, 23 nm below the north-west partition's outline
at 253.44 um. The partition's DEF gives the cause: every strap of one net
starts at y = -23 nm, because the partition's rows began on its outline,
so its first supply rail lay on the edge, and the via stack from the rail
to the strap needs 23 nm of M5 beyond the cut. The abstract stops at the
outline, so the top's router saw 61 nm where there were 38 nm. The
partition's GDS reached from -0.033 to 95.063 um in y, past its
95.04 um outline on both sides, and so did the top's GDS past its north
edge.

The partition's rows now leave one row height (0.27 um) free at the north
and south edges, and the macros, which still reach the north edge, are
placed in the database past the rows. The floorplan check holds the inset
(``outline/core_inset``). The partition's GDS now lies within
(0, 0; 158.976, 95.04) um.

The new placement moved the partition's last setup margin. Four repair
changes were tried on the partition, each rebuilt from the floorplan in
about three minutes:

=====================================================  ===========  ==========
Partition repair                                       final setup  final hold
=====================================================  ===========  ==========
unchanged settings                                     -0.25 ps     +10.48 ps
high repair effort from the clock tree on              -1.72 ps     +11.54 ps
a setup pass after the hold repair (ECO stage)         -0.16 ps     +10.46 ps
hold repair keeping 5 ps of setup in hand (kept)       +0.27 ps     +10.53 ps
=====================================================  ===========  ==========

In the unchanged flow the ECO stage's hold repair put two buffers (73 ps)
on an input path into the hash, which missed by 0.17 ps once routed. The
hold repair now keeps a setup margin of its own. A fifth try, the repair's
area weighting raised, changed nothing at the ECO stage and was dropped.

The partition's whole sign-off passed on the new GDS (25 minutes,
``runs/r41_mklu_part_signoff.txt``):

==================  ==============  ==============
Figure              r40             r41
==================  ==============  ==============
verdict             SIGNOFF PASS    SIGNOFF PASS
setup slack         +9.10 ps        +1.61 ps
hold slack          +10.05 ps       +11.13 ps
core area           15,109 um2      15,023 um2
cell area           6,715 um2       6,767 um2
power               91.8 mW         91.9 mW
==================  ==============  ==============

The top with rows clear of its own south edge as well (not kept)
----------------------------------------------------------------

The top's rows also start on its south edge, and its channel straps reach
23 nm below the die there. With the top's rows moved up by a row, the top
closed at -23.23 ps (TNS -1.51 ns) on the unpack's input paths. The trunk
net from the spine's centre routed with 155 pieces on M5 against 48
before, the taps were reached 12 to 27 ps later, and the mean clock
arrival, from which the port budgets count, moved from 483 to 536 ps while
the unpack's registers moved about 25 ps. The top keeps its rows on the
south edge, so the top's GDS still reaches 23 nm below its outline (open).
With the partition of r41 and its own rows unchanged, the top closed at
+5.59 / +13.06 ps.

r42: trunk jogs below M5 (2c2f2cc)
==================================

The conformance report of r41's top failed one rule::

   FAIL  clock_trunk_layers  334 trunk nets of 1298 clock nets; 6 shapes
   on 2 trunk nets below M5 beyond pin access ...; longest beyond pin
   access 0.120 um, net clock_trunk_l2_1_1_net M4 (199.296 173.856)
   (199.416 173.880)

Where ``clock_trunk_l2_1_1_net`` changes from one M6 track to the next,
the router dropped from each M6 end through M5 to M4 and stepped 96 nm
across on M4, though the trunk nets are held to M5 to M7. The router does
not report why. The ECO stage now finds trunk nets with a wire piece below M5 away
from their pins and routes them anew. Routed anew on all layers, both nets
jogged again; routed alone with M5 as the lowest layer, they reach their
pins through via stacks and keep to M5 to M7.

==================================  ============  ============
Figure                              r41           r42
==================================  ============  ============
top final setup / hold              +5.59 ps      +4.71 ps
                                    +13.06 ps     +13.06 ps
router violations                   0             0
trunk nets with a jog below M5      2             0
conformance, top                    2 of 3 rules  3 of 3 rules
partition GDS                                     unchanged
==================================  ============  ============

Not run on r41 or r42 before ``make signoff``: the top's whole sign-off,
the scan shift runs, flat timing and the routed top's equivalence.
