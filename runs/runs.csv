run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,note
r01,f9cb0e0,mklu_part,synthesis,-264,,,,,7134,trial synthesis; input path lane_in_key to hash stage 1 in plain timing
r02,3fda862,mklu_part,global route,+18.8,0,,5,,12000,placed WNS +22.9 ps at SS with OCV; 63% starting utilization
r03,3fda862,mklu,placement (scratch),-210,,,697000,,119490,top of 176184 cells in a 92.16 um spine; density 87%
r04,2e646c9,mklu,bench,,,,,,,eleven runs pass; 8928 entries per 1000 cycles
r05,2e646c9,mklu,mutants,,,,,,,25 of 30 caught in the main draw (bar 26)
r06,f3f3d5c,mklu_part,global route,+12.8,0,,0,,15108,outline 158.976 x 95.04 um for a 158.4 um spine; 49.7% starting utilization; M1-M5
r07,f3f3d5c,mklu,global route,-281.0,-410035,,8966,,182155,die 522.72 x 348.48 um; spine 41.9% placed; worst paths scheduler mirror push and offset decode
r08,189d387,mklu,mutants,,,,,,,28 of 30 main draw and 17 of 20 control caught; 12 bench runs pass
r09,f3f3d5c,mklu,synthesis,-238,,,,,,179918 cells and 34667 registers; synthesis estimate misses the clock by 238 ps
r10,d86f603,mklu_part,detailed route,,,,,296,,first route; 296 router violations at west-facing register-file pins; 0 after moving the files off M5 straps and tracks
r11,c782c2c,mklu_part,detailed route,,,,0,0,,reorder columns in; middle channel widened (537 nets over 381 tracks); clock trunks moved to M5-M6
r12,a4a7f87,mklu_part,final,-2.0,,+15.9,0,0,11455,first figures read from extraction through SPEF; worst path the seed input
r13,a4a7f87,mklu_part,final,-14.8,-1264,+12.4,0,0,11455,seed registered; RVT-heavy netlist; routed netlist proved equal to the RTL
r14,87786bb,mklu,global route (placement judge),-163.1,-136925,,908,,112277,107325 cells after the reorder split; reset gating and read position to the far partitions worst
r15,b15367b,mklu_part,final,-7.1,-7,+12.0,0,0,11379,LVT logic; 28324 cells; one failing output; conformance open on 41 trunk shapes; scan shift 10 of 10; equivalent
r15,b15367b,mklu,global route (placement judge),-76.0,-18280,,1079,,,LVT logic; 109708 cells; 114 endpoints under -37 ps (unpack 69, scheduler 25)
r16,b15367b,mklu,clock tree,-228.1,-1815679,-234.9,,,,first top clock tree from the stock builder: latency 459 to 745 ps, skew 286 ps; global route stopped on congestion in the west channel
r17,b15367b,mklu_part,sign-off,,,,,,,first whole sign-off: 24 checks pass (slack and hold at both corners among them); gatesim, ir (2.7% of 1%) and drc (M4.S.2 at macro pins) fail
r18,d76f145,mklu,mutants (base run),,,,,,,base run failed contention and offsets on the RTL as synthesis reads it with the units of f4e4683; unpack and offset decode withdrawn
r19,66f77f2,mklu,mutants (base run),,,,,,,resets_random failed on the RTL as synthesis reads it with counter copies and with the partition's seed register; both taken out
r20,5cdc597,mklu,mutants and bench,,,,,,,26 of 30 main and 19 of 20 control caught; 12 of 12 bench runs; 8928 entries per 1000 cycles; latency 24
r21,5cdc597,mklu_part,final (CI from a clean clone),+3.64,0,+10.60,0,0,,28155 cells; conformance open on 48 trunk shapes of 7 nets; scan shift 10 of 10; routed netlist equivalent; CI 16 of 16 steps in 23 minutes
r21,5cdc597,mklu,global route (placement judge),-127.6,-31877,,4920,,,114798 cells with the earlier unpack and offset decode
r22,7a872f1,mklu,mutants (base run) and bench,,,,,,,cause of r18 found: out-of-range select used_next[~s] in the offset decode; shorter unpack and offset decode restored; 12 of 12 runs; coverage 99.86% lines 99.64% branches
r23,331fd99,mklu_part,whole sign-off,+2.71,,+12.31,,1,15109,24 passed; failed drc (V0.M1.AUX.3 at an M1 router patch) and electrical (4 hold buffers over the slew limit); ir 2.70% open; record missing
r24,7466960,mklu,detailed route (stopped),-336,,+0.35,9739,13784,,scripted trunk: core_clk 639.0/93.5 ps slow; scan_clk 681.1 ps slow; 11428 violations at partition pins from the abstract's whole-layer obstructions
r25,1253a2b,mklu,global route (placement judge),-84.9,-15890,,9187,,,109606 cells; seed register in the partition; counters move only between cfg_clk edges; placement varies -85 to -165 ps
r26,758ff6c,mklu_part,whole sign-off,+9.6,,+10.5,0,0,15109,26 passed; ir 0.656% VDD 0.619% VSS; no clock trunk shape below M5; record missing; built before the seed register and the M2 route start
r27,98fb359,mklu_part,whole sign-off,+9.14,,+11.45,0,0,15109,SIGNOFF PASS: 27 passed; 28316 cells; power 92.0 mW; figures recorded in runs/signoff.csv
r28,d06e2c4,mklu,RTL freeze (bench and coverage),,,,,,,RTL frozen; 12 of 12 runs; 8982 entries per 1000 cycles; coverage top 99.86% lines 99.65% branches; partition 100% and 100%; CI runs coverage from here
r29,31c8940,mklu,global route (after trunk),-229.3,-1879385,+4.35,6139,,,at RTL freeze: 114159 cells; placement judged at global route -86.3 ps TNS -41609 ps; flow constraints time scan_en at the core period
r30,2c4d772,mklu,sign-off (function checks on the synthesized top),,,,,,,size passes: 113680 cells against 114000; gatesim 12 of 12 runs on the synthesized netlist from four starts; mutants 27 of 30 and 19 of 20; rtl equiv structure crossings need the routed top
r31,84d2761,mklu,final (routed to GDS),-73.50,,+1.98,0,0,117497,0 router violations; conformance reserve and padding pass, 3 trunk shapes of 0.297 um; scan 88 of 88 chains; flat slow func setup -554.2 ps with the seed exception not applied flat; flat skew 435.5 ps counting the divider register; insertion 564.1 ps core 520.3 ps cfg
r31,84d2761,mklu_part,final,+2.49,,+11.36,0,0,15109,rerouted with the pin-notched abstract flow and rerouting around markers; conformance passes
r32,84d2761,mklu,final (CI from a clean clone),-110.75,,+10.39,0,0,117545,CI 21 of 21 steps in 29 minutes with an empty HOME; top netlist 110468 cells synthesized against the current partition view; conformance: 3 trunk shapes of 0.297 um on one net
r33,47d13b9,mklu_part,whole sign-off,+9.10,,+10.05,0,0,15109,SIGNOFF PASS: 27 passed; 28316 cells; power 91.9 mW; record renewed after the pin-notched abstract and rerouting around markers
r34,3fc7ad6,mklu,final (noise repair off),-73.66,-1214.68,-6.81,0,0,113265,top repair with noise repair off at the top (402 buffers at global route against 61010 in r32) and wider late nets; 103 endpoints miss all on the stream and result ports but 15 into u_control; hold miss is the same port-to-port path s_key_tvalid to s_val_tready
r35,e274536,mklu,final (port paths shortened),-60.80,-266.71,-3.63,0,0,112881,two-entry result buffer and shorter release logic; 30 endpoints miss: the two key/value ready feed-throughs (-60.8 and -50.0 ps; hold -3.6 ps) and s_key_tkeep into lane_in_valid (-20.3 ps) lead
r36,db042fa,mklu,final (streams accepted independently),+9.88,0,+10.50,0,0,113317,top meets setup and hold on extracted wires for the first time; 0 router violations; conformance passes all three rules at both levels (no trunk shape below M5 at the top); floorplan check 25 of 25; global route 3364 tracks over adjusted capacity with free tracks left
r37,4842a2d,mklu,final (port buffers kept),+5.90,0,+13.90,0,0,,the top's sign-off of r36 failed electrical port_buffers on s_key_tkeep[16] and s_off_tvalid (the clock tree stage rebuilt logic through their input buffers); with port buffers kept both inputs reach a buffer first
r38,643765e,mklu,final (M6 in the channels),+5.86,0,+14.10,0,0,,the top's sign-off of r36 read static IR drop 3.75% VDD and 3.78% VSS against 2% in the southwest channel (x 0 to 20 um, y 0 to 80 um), whose M5 straps reached M7 only through the spine; every channel now gets M6 straps
r39,d6507e5,mklu,final (port buffers kept from placement),+2.39,0,+14.04,0,0,113444,the partial sign-off of r38 (ir and electrical) passed static IR drop at 1.21% VDD and 1.09% VSS against 2% and failed port_buffers on four key keep inputs whose buffers the placement repair took out; r39 keeps them from placement on; every switching input of its final DEF is behind a buffer; route check, conformance, floorplan check (27 and 25 of 25) and scan shift (88 of 88) pass
r40,e8410c4,mklu_part,whole sign-off,+9.10,,+10.05,0,0,15109,SIGNOFF PASS: 27 passed on the partition's GDS as rebuilt this session; figures renewed in runs/signoff.csv (power 91.8 mW with the new bench's activity)
r41,b816473,mklu_part,final (rows clear of the edges),+0.27,0,+10.53,0,0,15109,the partition's M5 straps reached 23 nm past its south edge (via stacks onto the edge rail) and gave the top's four M5.S.2 markers; one free row at each edge; GDS now within the outline; two repair settings tried first (high effort -1.72 ps; a setup pass after hold -0.16 ps); hold repair now keeps 5 ps of setup
r41,b816473,mklu_part,whole sign-off,+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 27 passed; figures renewed in runs/signoff.csv (runs/r41_mklu_part_signoff.txt)
r41,b816473,mklu,final (top rows also clear of the south edge),-23.23,-1510,+13.62,0,0,,not kept: the trunk from the spine centre routed with three times the M5 jogs and the taps came 12 to 27 ps later; the mean clock arrival moved from 483 to 536 ps and the unpack's input paths missed; the top keeps rows on its south edge
r41,b816473,mklu,final,+5.59,0,+13.06,0,0,,with the partition of r41; route check and floorplan check pass; conformance fails clock_trunk_layers on 6 M4 pieces of 2 trunk nets (listed in signoff/pending)
r42,2c2f2cc,mklu,final (trunk jogs routed anew),+4.71,0,+13.06,0,0,,the ECO stage routes a trunk net with a jog below M5 anew with M5 as its lowest layer (the same net routed anew on all layers jogged again); 2 nets rerouted; conformance passes all three rules at both levels; the partition's layout is unchanged (no trunk jog, same GDS)
r43,564b8ed,mklu_part,make signoff: whole sign-off,+1.61,,+11.13,0,0,15109,SIGNOFF PASS beside the top's layout; figures the same as r41 (record compared)
r43,564b8ed,mklu,make signoff: whole sign-off,-3.59,-15.8,+5.88,0,0,182157,26 passed; failed slack (18 input-port endpoints of the offset decode) and ir (2.87% VDD 3.12% VSS at the partitions now drawing 91.9 mW each); drc passes (M5.S.2 gone); clocks electrical levels pass; figures recorded; flat setup -24.7 ps (runs/r43_mklu_signoff.txt)
r43,ded3621,mklu,final (four M7 groups over the partitions),+3.02,0,+13.31,0,0,,partial sign-off: ir 1.33% VDD 1.46% VSS (two groups: 1.81% and 2.01%); slack -2.9 ps on 12 endpoints (s_key_tkeep into the unpack) and electrical passing
r44,69f0106,mklu,final (tree balanced by measurement; rows clear of the south edge),-1.48,-5.65,+12.62,0,0,182157,clock tree stage balances taps partition columns and cfg_clk tree to the latest group (537.2 ps estimated); repair at the clock tree stage gave up (-82.76 ps) and global route reached -29.72 ps; GDS within the outline; routed top proved equal to its RTL in 36 s; runs/r44_balanced_tree.rst
r44,69f0106,mklu,flat timing,-1.7,-2.4,+3.0,,,,slow func setup misses on 2 endpoints inside the top (packer to control seed); input ports pass (were -24.7 ps); skew 62.8 ps (was 87.9 ps); insertion 581.0 ps func and 593.9 ps shift; top registers 20 ps after the partitions'
r44,69f0106,mklu,partial sign-off (slack and electrical),-8.4,-99.9,-5.1,,,,setup func SS -8.4 ps on 33 endpoints (s_key_tkeep into near_base; capture tap 37 ps before the reference); output hold shift FF -5.1 ps on 6 s_axil_rdata outputs; electrical passes
r45,(not kept),mklu,final (trunk rule before the balance; tap ECO; AXI4-Lite output hold margin),-2.92,-2.92,+9.55,0,0,182157,top registers within 19.8 ps (34.0 in r44) and 10 ps after the partitions (20 in r44); partition columns 31 ps apart at their pins; flat slow func setup -0.3 ps on m_res_tready and flat fast func hold -3.0 ps on an input port; not judged by sign-off; r44 kept
r44,9ce1deb,mklu,whole sign-off (layout of r44),-8.4,-99.9,-5.1,0,0,182157,SIGNOFF FAIL: 27 passed (drc lvs clocks electrical routing gatesim 24/24 mutants equiv rtl); slack open; levels failed (the partition's run had judged an earlier copy of its GDS) so IR and power drew the partitions at no power (IR 1.46% VDD 1.27% VSS); record failed on the new latency figure; runs/r44_mklu_signoff.txt
r44,af0f9c1,mklu_part,whole sign-off with --record (layout of r41),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 28 passed; a run before it without --record failed only record on the new bench figure bench_probe_latency_cycles (16); figures renewed in runs/signoff.csv, the same as r41 with the new figure; runs/r44_mklu_part_signoff.txt
r46,93525ab,mklu_part,whole sign-off with --record (layout of r41; GDS merged without timestamps),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 28 passed; figures written equal the earlier ones; the partition's stages ran again on the new scripts and gave the same GDS; runs/r46_mklu_part_signoff.txt
r46,79f959b,mklu,final (tree balanced again on routed wires; port references by corner; input skew),+1.78,0,+12.23,0,0,182157,routed balance held 13 groups back by 16 buffers; 93 input registers behind 45 skew buffers; flat slow func setup -0.3 ps on 2 input endpoints; flat fast func hold +8.2 ps; flat skew 49.1 ps slow 56.7 ps fast; insertion 605.8 ps func 618.7 ps shift; runs/r46_routed_balance.rst
r46,c13c447,mklu,whole sign-off with --record (layout of r46),-1.9,-1.9,+4.2,0,0,182160,SIGNOFF FAIL: 27 passed (drc lvs clocks electrical routing bench 16/16 gatesim 24/24 mutants equiv ir 1.51% VDD 1.43% VSS power 658.2 mW); slack -1.9 ps on one partition-to-crossbar path; levels and record failed only on stale pending rows now removed; runs/r46_mklu_signoff.txt
r47,084c35f,mklu,final (partition columns rounded down; input skew cost 34 ps bound 36 ps),+0.50,0,+11.29,0,0,182160,routed balance held 13 groups back by 14 buffers (one on each partition column); 94 input registers behind 49 skew buffers (26.8 to 33.6 ps); a first run with a 32 ps bound skewed 38 registers and read +0.09 ps; runs/r47_partition_launch.rst
r47,084c35f,mklu,partial sign-off (slack only; layout of r47),+1.9,,+3.5,0,0,182160,slack passes in both modes at SS TT FF (885 s); the west partition to tap 15 path of r46 passes; only the stale pending row failed (removed in b51d2bc)
r47,084c35f,mklu,flat timing (layout of r47),+2.6,,-1.4,0,0,182160,slow func setup +2.6 ps; fast func hold -1.4 ps on 1 endpoint (s_off_tdata[57] into slot_high[0][1]; listed); fast shift hold +2.9 ps; skew 71.0 ps slow 67.2 ps fast; insertion 608.6 ps func 621.5 ps shift
r47,e1aa346,both,view check (make check-views; layout of r47),,,,,,,both abstracts pass; partition views within 2.08 ps setup and 0.29 ps hold at every corner; top views fail setup only on the AXI4-Lite ports (-741.7 ps; half-rate relation lost) and read the resets 267 to 489 ps optimistic; doc/integration.rst section 4.1
r47,b51d2bc,mklu_part,make signoff from a clean clone: whole sign-off with --record (layout of r41),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 27 passed; figures written to runs/signoff.csv; runs/r47_mklu_part_signoff.txt
r47,b51d2bc,mklu,make signoff from a clean clone: whole sign-off with --record (layout of r47),+1.9,,+3.5,0,0,182157,SIGNOFF PASS: 28 passed (drc lvs clocks electrical routing slack ir 1.51% VDD 1.43% VSS power 658.2 mW bench 16/16 gatesim 24/24 mutants equiv levels goals); own checks pass except flat timing (fast func hold -1.4 ps; listed); 201 minutes in all; runs/r47_make_signoff.rst
r47,b51d2bc,mklu_part,release run (signoff run --release; layout of r41),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 29 passed; runs/r47_mklu_part_release.txt
r47,b51d2bc,mklu,release run (signoff run --release; layout of r47),,,,,,,ended by the kernel for lack of memory after 16 minutes beside the top's sign-off; passed lock size structure placement design crossings equiv coverage bench until then; not repeated
r48,b10d6b8,mklu,detailed route (trial of the control change for MODE with CLEAR; not committed),-23.99,-985.5,+2.50,,0,,bench 12 of 12 and mode_clear pass with the change; offset decode inputs from s_key_tkeep -24.0 ps (synthesis 111285 cells against 110955) and seed load enable -16.2 ps; change kept out of the RTL of record; runs/r48_mode_clear_trial.rst
r47,b10d6b8,mklu,release run alone (signoff run --release; layout of r47),+1.9,,+3.5,0,0,182157,SIGNOFF PASS: 30 passed (lock size structure design placement bench crossings equiv coverage grid macros power rtl electrical parasitics slack corners gatesim ir mutants drc lvs exceptions clocks constrained sdc routing levels goals record); 194 minutes alone; runs/r47_mklu_release.txt
r47,8e25ebf,mklu,view check with the chip constraints for the AXI4-Lite pins (make check-views; layout of r47),,,,,,,AXI4-Lite ports agree with the netlist within 1.03 ps setup and 0.64 ps hold at every corner (-741.73 ps without the file); both resets still fail (+488.61 ps slow); partition views and both abstracts pass as before; a missing chip constraints file fails the check
r49,2513607,mklu,final (RTL mends of control; reorder buffer and offset decode; alone on the machine),-10.38,,+10.20,,0,182157,near_base from s_key_tkeep through the count and base adders; runs/r49_rtl_mends_layouts.rst (trial a)
r49,2b9d12d,mklu,final (same RTL and scripts beside other runs),-20.65,-542.1,+9.65,,0,182157,ended 10 ps from trial a on the same netlist; cause not found (trial b)
r49,9d411e2,mklu,final (port_ok as the last select of the near registers),-14.44,-326.5,+4.03,,0,182157,next paths into the seed register and a response queue end in 80 to 180 ps of hold buffers (trial d)
r49,0874e52,mklu,final (hold repair keeps a 20 ps setup margin),-4.68,-17.6,+10.08,,0,182157,ten near_base endpoints from s_key_tkeep -0.1 to -4.7 ps (trial f)
r49,d8b133d,mklu,final (near base from sums ahead of the count; partition a black box without timing in synthesis),+0.39,0,+13.76,,0,182157,110058 cells at synthesis; the same RTL with the partition's view gave -19.09 ps (trial m); repeated from a fresh folder with the same figures (trials l and n); the layout of r50
r50,4a92291,mklu_part,whole sign-off with --record (layout of r41; first run without the GDS),,,,,,15109,first run: drc and lvs error with no final.gds (check-route-part stops before the GDS merge); make final-part wrote it
r50,4a92291,mklu_part,whole sign-off with --record (layout of r41),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 28 passed; runs/r50_mklu_part_signoff.txt
r50,d8b133d,mklu,whole sign-off with --record (layout of r49 trial n),+2.0,,+4.1,0,0,182157,SIGNOFF PASS: 29 passed; power 658.28 mW; IR 1.40% VDD 1.43% VSS; runs/r50_mklu_signoff.txt
r50,0acf0aa,mklu,flat timing and own checks (layout of r49 trial n),+5.2,,+5.9,0,0,182157,flat slow func setup +5.2 fast func hold +5.9 fast shift hold +10.0 ps; insertion 636.1 ps slow shift; skew 64.6 ps; every own check of make signoff passes; view check fails on the two resets only; runs/r50_signoff.rst
r50,0acf0aa,both,CI from a clean clone without the mutant step,+0.39,0,+13.76,0,0,182157,23 of 23 steps in 28 minutes; partition DEF and top netlist and DEF byte for byte those of r50
r51,5b1b76f,mklu_part,release run (layout of r41),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 29 passed with --release; runs/r51_mklu_part_release.txt
r51,d59dd2b,both,CI from a clean clone with an empty HOME,+0.39,0,+13.76,0,0,182157,24 of 24 steps in 42 minutes beside make signoff; both DEFs byte for byte those of r50
r51,d59dd2b,mklu_part,make signoff from a clean clone (layout of r41),+1.61,,+11.13,0,0,15109,SIGNOFF PASS: 28 passed; runs/r51_mklu_part_signoff.txt
r51,d59dd2b,mklu,make signoff from a clean clone (layout of r50),+2.0,,+4.1,0,0,182157,SIGNOFF PASS: 29 passed; every own check passes; both DEFs byte for byte those of r50; 261 minutes; runs/r51_make_signoff.rst
r51,78e480f,both,CI from a clean clone with an empty HOME (free-space check in .ci/run),+0.39,0,+13.76,0,0,182157,24 of 24 steps in 37 minutes alone; top DEF byte for byte that of r50
