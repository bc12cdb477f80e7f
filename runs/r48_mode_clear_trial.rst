=========================================================
r48: control change for MODE with CLEAR, trial rebuild
=========================================================

Cause
=====

The bench run ``mode_clear`` fails on the RTL of release 1.0. One CTRL write
of MODE and CLEAR, while the unit is idle, lets the core take the new mode
in the cycle in which the clear command arrives. STATUS then reads 0x7 (MODE,
BUSY, CLEARING) during the clear, where the specification's section on mode,
seed and clear has the clear run first. The change tried here adds
``!clear_command`` to the two conditions in ``mklu_control`` under which the
mode and the seed in effect are loaded.

Run
===

The change was built on b10d6b8 in a build folder of its own, with the
partition's layout of r41 and every flow setting unchanged (``make
check-route-top``, 23 minutes). On the same RTL the bench's ``registers``
run, extended with the MODE-with-CLEAR steps, passed 12 of 12 runs, and
``mode_clear`` passed. The layout missed setup:

==========================================  ===================  ===================
Figure                                      r47 (release 1.0)    r48
==========================================  ===================  ===================
synthesized cells, top                      110,955              111,285
worst setup after global route              -29.7 ps             -46.3 ps
worst setup at the ECO stage's start        -33.7 ps             -47.4 ps
input skew, registers skewed / kept         94 / 28              65 / 88
flow final setup / hold                     +0.50 / +11.29 ps    -23.99 / +2.50 ps
flow final TNS                              0                    -985.5 ps
==========================================  ===================  ===================

The worst paths run from the key stream's tkeep through the offset decode's
count and base adders into ``near_base``, as in r47::

   Startpoint: s_key_tkeep[64] (input port clocked by core_clk)
   Endpoint: u_unpack.u_offset_decode.near_base[1][1]$_SDFF_PP0_
    582.1  582.1   clock network delay (propagated)
    300.0  882.1 ^ input external delay
   1209.1   data arrival time
   1185.1   data required time
    -24.0   slack (VIOLATED)

The same endpoint group closed at +0.5 ps in r47 with 305 ps of logic after
the port. In r48 synthesis built it from other gates (327 ps), and the
registers after ``near_base`` kept less slack, so the input skew step could
delay only 65 registers and had to keep ``near_base`` where it was.

The ten worst endpoints of the final report are eight ``near_base``
registers and ``u_unpack.val_ready`` from ``s_key_tkeep[64]`` (-17.1 to
-24.0 ps), one offset decode register (-16.0 ps), and one path through the
changed logic, from ``u_registers.ctrl_seed[51]`` to
``u_control.seed[30]`` (-16.2 ps). That path is the 64-bit compare of the
written seed with the seed in effect, through the load enable into the
seed register, and it ends in three hold buffers (86 ps), since the
register block's clock arrives 105 ps after the seed's at the slow corner,
counted with OCV.

Diagnosis
=========

The offset decode's input paths have no margin of their own. Release 1.0
closed them through the input skew step and a favourable synthesis result,
so any RTL change that moves synthesis can open them again by 20 ps or
more. The control change adds one term to the seed's load enable, on a path
that already carries hold buffers for the crossing from ``cfg_clk``.

Decision
========

The control change is not taken into the RTL of record. Release 1.0 keeps
the deviation, which is visible only in STATUS, since the stream readies
stay low until the clear ends. The specification and the integration notes
state it with the software sequence that avoids it. A release with the
change needs either an ECO on the routed database of release 1.0 or a
shorter input path in the offset decode, and then a whole sign-off of the
top. Neither was started in this run.
