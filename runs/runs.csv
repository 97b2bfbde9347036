run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
p01,partition,floorplan (stopped),,,,,,
p02,partition,detail_place,-0.100,-9.581,-0.011,0.0994,not routed,17113
p03,partition,scan_stitch (equivalence inconclusive),,,,0.0997,not routed,16178
p04a,partition,detail_place,-0.035,-0.337,-0.012,0.0985,not routed,12949
p04b,partition,detail_place,-0.112,-4.041,-0.012,0.0990,not routed,13025
p05,partition,detail_place,-0.081,-2.597,-0.013,0.0993,not routed,13002
p06,partition,check_floorplan (turned SRAM),,,,,,
p07,partition,detail_place,-0.044,-0.797,-0.013,0.0990,not routed,12956
t01,precoder,detail_place (stand-in top RTL),,,,,not routed,
t02,precoder,detail_place,-0.209,-28.443,-0.009,,not routed,
t03,precoder,detail_place,-0.175,-19.264,-0.009,0.0998,not routed,9911
t04a,precoder,detail_place,-0.242,-25.582,-0.009,0.0992,not routed,10241
t04b,precoder,detail_place,-0.083,-2.247,-0.007,0.0984,not routed,10202
t04c,precoder,detail_place,-0.120,-11.839,-0.007,0.0995,not routed,10130
t04d,precoder,detail_place,-0.187,-20.508,0.005,0.0999,not routed,10162
t05,precoder,detail_place,-0.177,-21.676,0.002,0.0997,not routed,10175
p08,partition,detail_place,-0.068,-1.393,-0.012,0.0985,not routed,11347
p09,partition,detail_place,-0.057,-0.929,0.015,0.0997,not routed,11705
t06,precoder,detail_place,0.000,0.000,0.035,0.0991,not routed,8268
c01,both,ci from a clean clone (620 s),,,,,,
p10a,partition,detail_place (no synthesis margin),-0.057,-0.929,0.015,,not routed,
p10b,partition,detail_place (5% synthesis margin),0.000,0.000,0.016,,not routed,
p10c,partition,detail_place (10% synthesis margin),-0.014,-0.031,0.014,,not routed,
p11,partition,detail_place with timing repair,0.000,0.000,0.015,0.0997,not routed,11705
t07,precoder,detail_place with timing repair,0.000,0.000,0.025,0.0991,not routed,
c02,both,ci with mutants from a clean clone (1435 s),,,,,,
p12a,partition,clock tree and repair (placement estimate; hold at FF),0.000,0.000,0.009,0.0997,not routed,12149
p12b,partition,final (routed and extracted; hold at FF),0.000,0.000,0.007,0.0997,0,12149
p12c,partition,sign-off of the routed partition (slack electrical clocks routing placement),0.000,0.000,0.004,,0,12149
p13,partition,full sign-off (FAIL: rtl, gatesim, record),0.042,0.000,0.004,0,0,20323
p14,partition,final (routed; RTL with defined solver reads),0.022,0.000,0.005,0,0,20323
t08,precoder,detail_place on the p14 views,0.000,0.000,0.035,,not routed,
p15,partition,full sign-off (FAIL: rtl; gatesim name match fixed after),0.022,0.000,0.005,0,0,20323
p16,partition,power and IR alone on the p14 layout (SRAM figures of the window),,,,,,
p17,partition,final on the frozen RTL,0.036,0.000,0.009,0,0,20416
p18,partition,full sign-off: SIGNOFF PASS,0.043,0.000,0.008,0,0,20416
t09,precoder,final (routed),0.163,0.000,0.010,0,0,205469
t10,precoder,flat timing of the routed block (all modes and corners),0.037,0.000,0.003,,,205469
c03,both,ci from a clean clone with coverage and routed views (1831 s),,,,,,
t11,precoder,full sign-off in two runs (gatesim and levels FAIL; record not run),0.149,0.000,0.009,0,0,205469
p19,partition,bench coverage gatesim mutants on the frozen RTL and bench: passed,,,,,,20416
p20,partition,full run repeated on the frozen RTL (25 checks passed; power ir record unfinished at landing),0.043,0.000,0.008,0,0,20416
s01,both,clean make signoff on the first reset change (partition FAIL: rtl sync/rst_n; top gatesim 12 of 24 in a separate run),0.047,0.000,0.008,0,0,20416
c04,both,ci from a clean clone under load (1829 s; FAIL: floorplan check on the partition's pin register),,,,,,
b01,precoder,block BIST and TAP on the final netlists of s01: 10 of 10 runs passed,,,,,,
h01,precoder,hand-off read-back on the t11 views: LEF liberty GDS checks met,,,,,,
c05,both,ci from a clean clone (FAIL: partition views of the placed partition looked for a SPEF),,,,,,
c06,both,ci from a clean clone: passed in 1053 s under the load of a sign-off run,,,,,,
s03,both,clean make signoff: SIGNOFF PASS at the partition and the top; own checks passed (10047 s),0.164,0.000,0.012,0,0,205469
s03,partition,the same run's partition: SIGNOFF PASS,0.038,0.000,0.006,0,0,20416
s04,both,release 1.0: clean make signoff RELEASE=1 of commit 8695e8e: SIGNOFF PASS at the partition and the top; own checks passed (10456 s); tagged v1.0,0.164,0.000,0.012,0,0,205469
s04,partition,the same run's partition: SIGNOFF PASS at the release,0.038,0.000,0.006,0,0,20416
h02,precoder,hand-off read-back on the s04 views: LEF liberty GDS checks met (103 s),,,,,,
c07,both,ci from a clean clone of the release documents (commit c685abe): passed in 1168 s,,,,,,
p21,both,clock gating at both levels in a working build: routed partition setup +0.050 hold +0.009; top slack passed; flat +42.5/+8.7 ps; equivalence and own checks passed,0.050,0.000,0.009,0,0,19538
h03,precoder,stand-alone hand-off SDCs on the s04 views: read-back within 0.0001 ps in 9 mode and corner cases; failed on the old SDC and on a budget moved by 10 ps,,,,,,
c08,both,ci from a clean clone of commit c6ddd29 with the top's equivalence: passed in 1284 s beside run s05,,,,,,
s05,both,clean make -j2 signoff of commit 73fa13c (gated layout): SIGNOFF PASS at the partition and the top; own checks passed (10258 s),0.145,0.000,0.011,0,0,198182
s05,partition,the same run's partition: SIGNOFF PASS,0.050,0.000,0.009,0,0,19538
h04,precoder,make handoff on the s05 build: LEF liberty GDS and stand-alone SDC read-backs met (1079 s),,,,,,
c09,both,ci from a clean clone of commit 78fa036 (s05 figures and h04 landed): passed in 1092 s,,,,,,
p22,precoder,synthesis trials on the ungated top registers with a synchronous reset: the reset synchronizers' scan bypass keeps their enables; reset ports timed plainly gate 279 of 591 (no layout),,,,,,
s06,both,release 1.1: clean make -j2 signoff THREADS=4 RELEASE=1 of commit 57eb28a: SIGNOFF PASS at the partition and the top with goals and record; own checks passed (8127 s),0.145,0.000,0.011,0,0,198182
s06,partition,the same run's partition: SIGNOFF PASS with the power goal,0.050,0.000,0.009,0,0,19538
h05,precoder,make handoff on the s06 build: LEF liberty GDS and stand-alone SDC read-backs met (794 s),,,,,,
c10,both,ci from a clean clone of commit a1163b6 (release 1.1 record s06 landed): passed in 1032 s,,,,,,
v01,both,bench at the interface's limits (schedule of one RBG; limits case; each reset alone in a BIST session; SRAM enable checks) on the RTL: 11 of 12 runs pass on release 1.1 and bist_stuck fails (APB copies kept through a core reset); all 12 pass with the ECO patch; the 4 schedule and enable survivors fail the new checks (no layout),,,,,,
c11,both,ci from a clean clone of commit 18764c5: failed; with the bist_stuck run failing on the RTL coverage and mutants stop with an error at both levels,,,,,,
c12,both,ci from a clean clone of commit fc69e1f (function checks and mutants on the ECO configuration): passed in 855 s,,,,,,
e01,precoder,ECO stage on a copy of release 1.1's routed top: 155 cells added 0 removed 0 resized 0 moved; 152 nets rerouted; 0 router violations; equivalence passed; partial sign-off (frozen equiv rtl placement electrical slack routing) passed,0.136,0.000,0.012,0,0,
c13,both,ci from a clean clone of commit f1618c5 beside run s07: passed in 1079 s; mutants 28/30 18/20 (partition) and 29/30 20/20 (ECO top),,,,,,
c14,both,ci from a clean clone of commit 26541c9: passed in 921 s,,,,,,
s07,both,recording run of the ECO: clean make -j2 signoff THREADS=4 of commit f1618c5; partition SIGNOFF PASS (28) with figures unchanged; scan flushes failed on the SRAM model's read count in shift (fixed in 49607be and passed on s07's netlists) and make stopped before the top; the ECO top's sign-off run by hand in the same build: SIGNOFF PASS (30) recorded as precoder_eco (3100 s and 4394 s),0.145,0.000,0.011,0,0,198182
h06,precoder,make handoff on the s07 build (the ECO's views): LEF liberty GDS and stand-alone SDC read-backs met (1075 s),,,,,,
c15,both,ci from a clean clone of commit db20d23: passed in 841 s,,,,,,
s08,both,release 1.2: clean make -j2 signoff THREADS=4 RELEASE=1 of commit 50b1935: SIGNOFF PASS at the partition (29) and the ECO's top (31) with goals and record; own checks passed (9087 s),0.145,0.000,0.011,0,0,198182
s08,partition,the same run's partition: SIGNOFF PASS with the power goal and record,0.050,0.000,0.009,0,0,19538
h07,precoder,make handoff on the s08 build (the ECO's views): LEF liberty GDS and stand-alone SDC read-backs met (1010 s),,,,,,
c16,both,ci from a clean clone of commit 7351609: passed in 936 s (release 1.1's bench row listed open in signoff/pending as expected),,,,,,
w01,both,power by unit and by phase window on release 1.2's layouts rebuilt from commit 4d7eb62: partition 19.64 mW (idle units 5.40 mW of 12.03 mW in cells); top's own cells 14.64 mW; block 142.4 to 149.7 mW in the copy Gram LDL and substitution windows against 175.8 mW in the mapping window (no layout),,,,,,
p23,partition,RTL 1.3 (unit gates) laid out with release 1.2's flow: routed; slack electrical clocks and power passed; power 13.84 mW in the peak window; flow hold 8.4 ps at FF after the new flow (no record),0.051,0.000,0.009,,,19538
t12,precoder,RTL 1.3 top laid out with release 1.2's flow on p23's partition: slack and clocks passed; electrical FAIL (20 test-enable pins over the slew limit at SS); own cells 12.33 mW,0.180,0.000,0.013,,,198182
v02,both,RTL 1.3 function checks: bench design coverage mutants and the four unit-gate faults passed at both levels (mutants 26/30 17/20 and 29/30 20/20); a first mutation run stopped on the RTL reader's refusal of bare error tasks (no layout),,,,,,
p24,partition,RTL 1.3 with release 1.3's flow (unit gates placed at their registers; ECO stage; hold margin 13 ps): slack electrical clocks and power passed; 13.88 mW; own checks passed,0.050,0.000,0.011,,,19538
t13,precoder,RTL 1.3 top with its own clock trunk and ECO stage on p24's partition: slack electrical and clocks passed; flat +43.0/+11.0 ps; block BIST scan flush four-state passed,0.161,0.000,0.014,,,198182
c17,both,ci from a clean clone of commit 0c9bb02 (RTL 1.3 and each block's clock and ECO stages): passed in 728 s,,,,,,
w02,both,power by unit and by phase window on release 1.3's layouts (p24 and t13): partition 13.88 mW (cells 6.24 mW); top's own cells 12.39 mW; block 123.4 mW; windows 93.9 to 103.2 mW against 130.0 mW in the mapping window (no layout),,,,,,
c18,both,ci from a clean clone of commit f2fc7b8: passed in 697 s,,,,,,
v03,precoder,port cases of five interface faults (MBIST load across an opening beat; a session ended as its engines start; a beat at the BIST idle timeout; a clear before an APB reset; APB copies in a core reset): all five fail on the RTL of 1ae03aa and pass with the ingress and APB mends; locked bench passes (no layout),,,,,,
t14,precoder,trial layouts with test_mode free in the top's stages: test_mode tree 286.6 ps held constant before and 118.6 ps free after on the same RTL; flow's top SS setup +174.9 ps and FF hold +10.1 ps,0.175,0.000,0.010,,,198182
c19,both,ci from a clean clone of commit 2d6cece: the top's floorplan and scan check and the five port cases among its steps; passed in 650 s,,,,,,
s09,both,recording run of release 1.3 with the port mends (commit f428834; partition signed off on 5003d2a with the same inputs): SIGNOFF PASS at the partition (29) and the top (30) with --record; own checks passed; a first top run failed levels on a rewritten partition GDS,0.160,0.000,0.002,0,0,198182
s09,partition,the same run's partition: SIGNOFF PASS with the power goal,0.050,0.000,0.011,0,0,19538
h08,precoder,make handoff and make handoff-checks on the s09 build: LEF liberty GDS and stand-alone SDC read-backs met (420 s and 252 s),,,,,,
c20,both,ci from a clean clone of commit d68342d (the recording run's records and documents): passed in 660 s,,,,,,
