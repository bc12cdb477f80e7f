=========================================================
r49: top layouts of the mended RTL
=========================================================

Cause
=====

Three faults of release 1.0 were mended in the RTL of the top (2513607):
the control unit took a change of CTRL.MODE or SEED in the cycle before
``hold`` rose and beside a clear command, the reorder buffer flagged every
complete beat of an open row for emission in part, and offset decode
dropped the clamp level at the count of a stored tlast beat between passes.
The bench checks of each (the parts ``change_race`` and ``mode_clear`` of
``registers``, ``partial_emit`` of ``long_rows`` and ``empty_tlast`` of
``offsets``) fail on the release RTL and pass on the mended one. The
partition is unchanged, and its layout of r41 was rebuilt byte for byte.
Each trial below is ``make check-route-top`` from the top's synthesis, with
four threads, most of them side by side in build folders of their own.

Trials
======

The flow's figures of each trial are listed below. Setup and hold are the
final stage's, on extracted wires at the slow corner, and the route column
is the worst setup after global route. The hold repair margin is a layout
setting, so trials with the same RTL and synthesis rule share a netlist.

================================================  ========  ========  =========  =========  ========
Trial                                             cells     route     final WNS  final TNS  hold
================================================  ========  ========  =========  =========  ========
release 1.0 (r47)                                 110,955   -29.7     +0.50      0          +11.29
a  mends alone, alone on the machine              n/r       n/r       -10.38     n/r        +10.20
b  mends alone, beside other runs                 112,044   -43.6     -20.65     -542.1     +9.65
c  near base from sums ahead of the count         111,735   n/r       -34.54     -4,366     +3.60
d  port_ok as the last select (split)             110,556   -10.0     -14.44     -326.5     +4.03
e  split and sums                                 111,040   -52.6     -38.85     -1,096     +12.47
f  d with 20 ps setup margin in hold repair       110,556   -6.4      -4.68      -17.6      +10.08
g  f with core-domain copies of MODE and SEED     110,569   -34.2     -4.79      -19.2      +11.89
h  f, lag shifts split, near registers unreset    111,585   -58.4     stopped
i  h and sums                                     111,069   -32.7     -21.15     -206.7     +10.09
j  h with a 30 ps margin                          111,585   -52.4     stopped
k  f, near registers unreset                      111,274   -32.7     -17.85     -195.7     +8.62
l  e with the margin, partition without its view  110,058   -35.8     +0.39      0          +13.76
m  e with the margin (the netlist of e)           111,040   -26.8     -19.09     -367.8     +14.33
n  l again, from a fresh synthesis folder         110,058   -35.8     +0.39      0          +13.76
o  f, partition without its view                  109,340   -47.7     -15.02     -122.5     +2.46
================================================  ========  ========  =========  =========  ========

Figures are in ps. n/r: not recorded, since the next trial wrote over its
build folder. Trials a and b are the same RTL and scripts (synthesis gave
the same netlist twice for b), yet ended 10 ps apart. Trial a ran alone,
b beside two or three runs of four threads each. What differs between
them was not found. Trials h and j were stopped after global route, and
trial l's synthesis ran before its copied partition views were in place,
so it took the partition as a black box without timing. Trial n repeated
l in a fresh folder under the rule of d8b133d and gave the same layout
figures.

Paths
=====

With the mends alone the worst paths run from ``s_key_tkeep`` into
``near_base``, through the count of the key port's entries and the adder of
the next base, as in r47 and r48::

   Startpoint: s_key_tkeep[8] (input port clocked by core_clk)
   Endpoint: u_unpack.u_offset_decode.near_base[0][6]$_SDFF_PP0_
    590.7  590.7   clock network delay (propagated)
    300.0  890.7 v input external delay
   1196.4   data arrival time
   1186.0   data required time
    -10.4   slack (VIOLATED)

``near_base`` launches into the slot codes with little slack, so the input
skew step keeps its clock. Forming the base plus every count ahead of the
count moved the worst path to the release decision, which reaches the same
registers through ``port_ok``. The unpack therefore gives offset decode
the release with the port's test taken as passed, and ``port_ok`` selects
last (9d411e2).

That layout's next paths ran into the seed register from
``u_registers.clear_toggle`` (-11.3 ps) and into a response queue from
partition 5 (-11.9 ps). Both end in hold buffers at the register's D pin,
80 to 180 ps of them, which hold repair put on the shared end of a short
and a long path::

   Startpoint: u_registers.clear_toggle$_DFFE_PP_ (cfg_clk)
   Endpoint: u_control.seed[41]$_SDFFE_PP0P_
    52.5  937.0 ^ hold211837/Y (BUFx4_ASAP7_75t_R)
    26.2  963.2 ^ hold211838/Y (BUFx2_ASAP7_75t_R)
    31.3 1172.1 v hold195557/Y (BUFx2_ASAP7_75t_R)
    28.6 1200.7 v hold199348/Y (BUFx2_ASAP7_75t_R)
    39.3 1240.1 v hold199349/Y (BUFx4_ASAP7_75t_R)
   -11.3   slack (VIOLATED)

The top's hold repair at the clock tree and global route stages now keeps
a setup margin of 20 ps (3f32027, 0874e52). On the same netlist the final
WNS went from -14.44 to -4.68 ps and TNS from -326.5 to -17.6 ps, with
hold at +10.08 ps. Copies of MODE and SEED in the core's domain, tried on
top of it, changed nothing that counts (-4.79 ps) and were left out.

The layout of trial f misses on ten ``near_base`` registers from
``s_key_tkeep[8]`` and ``s_key_tkeep[16]`` (-0.1 to -4.7 ps), on the adder
path again. Trial l, with the sums formed ahead of the count, meets setup
on the same margin. Its synthesis had no timing view of the partition, and
with the view the same RTL gave a netlist of 982 cells more and -19.09 ps
(trial m). The top's synthesis rule now takes the partition as a black box
without timing (d8b133d), which also keeps the top's netlist from
depending on whether the partition's layout ran first. Trial o shows that
the rule alone does not close the RTL of trial f.

Outcome
=======

Trial n is the layout of record, run r50 (d8b133d): the RTL mends, the
split release, the sums ahead of the count, the hold repair margin and
the synthesis rule. Not tried: whether the RTL mends alone close under the
margin and the new synthesis rule.
