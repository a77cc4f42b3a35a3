date,commit,run,stage,clk_core_wns_ps,clk_core_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
2026-12-25,b949b24,synthesis,synthesis,-101.2,-90376.6,,,,53895,33016.4,first full synthesis; ideal clocks and unbuffered wires; SLVT 6.8%
2026-12-25,3d91307,placement,detailed placement,-159,-74000,,,,60313,35208,before setup repair in the placement stage
2026-12-25,3d91307,placement,detailed placement,23.5,0,,,,60313,35208,after setup repair; shift +6352 ps; utilization 60.6%; SLVT 6.6%
2026-12-25,4e3d222,gds,routed and signed-off checks,26.8,0,7.2,11,0,64359,35312,sign-off figures; hold worst at FF; overflow is gcell edges one track over derated capacity; IR 1.12%
2026-12-25,cd3f719,reserved_timing,routed with reserved M7 tracks filled,23.0,0,7.7,,,64359,35312,grounded wire on each reserved track; sign-off slack check only
2026-12-25,4e3d222,placement,detailed placement,20.7,0,,,,,,placement behind the signed-off layout (netlist of the beam-table fix)
2026-12-25,07eab17,finish,flow timing after routing,26.2,0,8.1,,,,35582,flow's own figures with the kit's extraction rules cut to M1-M7; sign-off +26.8 and +7.2 on the same layout
2026-12-25,07eab17,eco,repair on extracted wires,26.5,0,9.3,,0,,35584,sign-off slack check after the eco stage (30 hold buffers added); flow +26.2 and +9.8
2026-12-25,07eab17,reserved_coupling,reserved M7 tracks switching against the block,20.2,0,8.1,,,,,own check with coupling to reserved-track nets x2 at SS; x1 +24.6 against sign-off's grounded +23.0
2026-12-25,b551c9a,gds,routed and signed-off checks,20.4,0,4.8,4,0,63514,35530,sign-off figures on the layout built at 89053ba; wide trunk rule and SRAM clock branch; hold worst of SS and FF; IR 1.05%
2026-12-25,8ac4664,trial T3,routed and partial sign-off,61.4,0,2.7,3,,,,power-area-1.1.rst; hold margin just under 0 before routing and as 1 ps of uncertainty after; 353 hold cells; cell area 9920.6 um2 (flow)
2026-12-25,8ac4664,trial T10,routed and partial sign-off,27.9,0,3.8,29,,,,power-area-1.1.rst; synthesis clock gates; 158.3 mW; cell area 9653.4 um2 (flow)
2026-12-25,12b4960,trial T12,routed and partial sign-off,13.8,0,3.1,4,,,,power-area-1.1.rst; registers sized down and no strap pair over the crossing; 155.9 mW; IR 3.2% failed
2026-12-25,12b4960,trial T13,routed and partial sign-off,14.5,0,2.8,4,,,,power-area-1.1.rst; east strap pair kept over the crossing; 155.6 mW; IR 2.4%; cell area 9519.8 um2
2026-12-25,0ee1be8,release 1.1 signoff --record,routed and signed-off checks,14.2,0,2.8,4,0,58737,35071,SIGNOFF OPEN (28 passed; area goal 9520.3 um2 pending); 155.6 mW; IR 2.40%; runs/release-1.1.rst
2026-12-25,dcfecad,release 1.1 signoff --release,routed and signed-off checks,14.2,0,2.8,4,0,58737,35071,clean checkout of 0ee1be8 moved to dcfecad; 29 passed; SIGNOFF FAIL on the area goal alone; runs/release-1.1.rst
2026-12-26,520c9aa,trial T3,routed and partial sign-off,14.1,0,2.4,6,,58790,,power-area-1.2.rst; BUFx6f behind the clock gates; 155.5 mW; cell area 9476.2 um2 (flow)
2026-12-26,520c9aa,trial T10,routed and partial sign-off,14.7,0,1.9,3,,58751,,power-area-1.2.rst; BUFx12f behind the gates and leaf drivers sized by load; 156.4 mW; cell area 9513.7 um2 (flow)
2026-12-26,1e4b0b3,trial T16 (clean checkout make signoff),routed and signed-off checks,14.3,0,0.3,3,0,58748,,power-area-1.2.rst; repeaters sized down in the ECO; 156.1 mW; SIGNOFF FAIL: electrical (scan enable slew) and goals (empty pending row); cell area 9424.3 um2
2026-12-26,520c9aa,trial T19,routed and partial sign-off,14.0,0,1.8,6,,58785,,power-area-1.2.rst; T3 with logic sized down in the ECO; 155.2 mW; cell area 9373.0 um2 (flow)
2026-12-26,520c9aa,trial T20,routed and partial sign-off,,,,3,,58745,,power-area-1.2.rst; T10 with logic sized down and threshold voltage by slack; 154.8 mW; cell area 9364.4 um2 (flow)
2026-12-26,b57ef8e,trial T22,routed and partial sign-off,13.1,0,2.0,3,,58745,,power-area-1.2.rst; release 1.2 candidate (flow's slack); 154.9 mW; slack and electrical pass; cell area 9367.9 um2
2026-12-26,b57ef8e,release 1.2 make signoff (clean checkout),routed and signed-off checks,13.4,0,2.0,3,0,58745,34918,SIGNOFF PASS (30 passed); 154.9 mW; cell area 9367.9 um2; IR 2.19%; hand-off views read back; reserved timing and own checks pass; runs/release-1.2.rst
2026-12-26,b57ef8e,release 1.2 signoff --record,routed and signed-off checks,13.4,0,2.0,3,0,58745,34918,SIGNOFF PASS (29 passed; record written); runs/signoff.csv committed in 9fe65d2
2026-12-26,9fe65d2,release 1.2 signoff --release,routed and signed-off checks,13.4,0,2.0,3,0,58745,34918,clean checkout of b57ef8e moved to 9fe65d2; SIGNOFF PASS (30 passed incl. record)
2026-12-26,8443a1e,antenna mute ECO A4,ECO routed and partial sign-off,13.5,0,1.9,,,59268,,ant-mute-1.3.rst; logic timing layout groups; clocks failed: ANT_MUTE clock slew 69.6 ps at TT and skew 36.4 ps; equiv rtl frozen slack pass; 0 cells moved
2026-12-26,a4c4f8a,antenna mute ECO A8,ECO routed and partial sign-off,13.5,0,1.9,,,,,clocks and slack: skew 35.48 ps; whole --record run then failed electrical (scan enable leaf 322.3 ps at SS)
2026-12-26,145c495,antenna mute ECO A10 signoff --record,ECO routed and signed-off checks,13.3,0,1.9,10,0,59270,,SIGNOFF PASS (30); skew 33.2 ps; 1438 nets rerouted; ECO global route 10 overflowed edges from the wide spacing
2026-12-26,dcc3e20,release 1.3 signoff --record (working tree),ECO routed and signed-off checks,13.3,0,1.9,0,0,59270,9434.7,SIGNOFF PASS (30); 155.0 mW; skew 33.1 ps; 525 cells added 0 moved 1 resized; 1045 nets rerouted; runs/signoff.csv rows written
2026-12-26,8aaf2bb,release 1.3 make signoff (clean checkout),both layouts routed and signed-off checks,13.3,0,1.9,0,0,59270,9434.7,release 1.2 SIGNOFF PASS (30) and release 1.3 SIGNOFF PASS (31 incl. record); both layouts byte-identical to the recorded ones; views read back; reserved timing and own checks of both pass; runs/release-1.3.rst
2026-12-26,8aaf2bb,release 1.3 signoff --release (clean checkout),ECO routed and signed-off checks,13.3,0,1.9,0,0,59270,9434.7,SIGNOFF PASS (31 incl. record); release 1.3 signed off
2026-12-26,9c7dacd,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 38.5 minutes beside the clean make signoff; ECO function checks; ECO stage; two-step equivalence; layout checks on the ECO's layout
2026-12-26,5d141df,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 31.7 minutes on an otherwise idle machine
2026-12-26,ea99eae (working tree),spin T1 spares on the pattern,global route,15.7,0,,99,,,,release 2.0 spin; spare flip-flops off the chains; central-channel bus crossing congested
2026-12-26,ea99eae (copy),spin T2 no spare cells,global route,,,,32,,,,the folded mute logic alone overflows the crossing (38 in the first pass)
2026-12-26,ea99eae (copy),spin T5 crossing held to 50% of cells,global route,16.0,0,4.2,0,,,,no channel spare groups east of x = 199 um
2026-12-26,c98fa93 (working tree),spin T9 first candidate,routed and sign-off subset,14.1,0,2.3,3,,60289,9574.0,power 154.9 mW; skew 31.6 ps; IR 1.52%; spares off the chains
2026-12-26,c5b3ec7 (working tree),spin T12 spares on the chains,routed and signed-off checks,14.2,0,2.6,2,0,,9583.5,whole run: equiv undecided on 4 spare flip-flops; skew 38.3 ps over the goal
2026-12-26,c623c9c (working tree),spin T15 spares off chains and tree,routed and signed-off checks,14.0,0,1.9,3,0,59993,9569.3,whole run 28 checks passed; skew 25.3 ps; hand-off LEF off release 1.3's pins
2026-12-26,0908589 (working tree),spin T19 release 1.3's pins,routed and signed-off checks,13.2,0,1.3,3,0,59879,9550.6,release 2.0 record run: SIGNOFF PASS (29); overflow 3 after the repair and 4 in the first pass
2026-12-26,0908589,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 26.4 minutes beside the clean make signoff and two DRC draws; layout byte for byte the recorded one
2026-12-26,c285da7,release 2.0 make signoff and signoff --release (clean checkout),routed and signed-off checks,13.2,0,1.3,3,0,59879,9550.6,SIGNOFF PASS (30 incl. record) in both; layout byte for byte; reserved-track coupling x2 +6.9 ps against +7.4: release not signed off
2026-12-26,3db9b04,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 23.8 minutes; layout byte for byte the recorded one; sign-off's layout and timing checks on it passed
2026-12-26,a5b80a5 (working tree),release 2.0 attempt 1: routed ECO timed with the reserved-track coupling x2,routed and signed-off checks,14.3,0,0.96,3,0,59880,9551.8,release 2.0 record run: SIGNOFF PASS (29); reserved-track coupling x2 +13.1 ps (first layout +6.9; target +7.4); power 154.89 mW unchanged
2026-12-26,0166c52,release 2.0 make signoff and signoff --release (clean checkout),routed and signed-off checks,14.3,0,0.96,3,0,59880,9551.8,SIGNOFF PASS (30 incl. record) in both; layout byte for byte; reserved-track and own checks pass; make signoff 52 minutes
2026-12-26,a431f9b,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 25.0 minutes beside the --release run; layout byte for byte the recorded one
2026-12-26,4682c82 (working tree),release 2.1 ECO trial E3: keep-outs on M7's free tracks,routed and signed-off checks,8.1,0,0.87,0,0,59880,9551.8,SIGNOFF FAIL (electrical: slew 350 ps on the positive access_data[2] tap and 330 ps on a scan_en leaf); 89 nets rerouted; setup at response_data[2]
2026-12-26,4682c82 (working tree),release 2.1 ECO trial E5: read gates matched to slack,routed and signed-off checks,10.3,0,0.87,0,0,59880,9551.8,all checks but the record passed; setup at response_data[8]; reserved-track coupling x2 +5.2 ps (target +10)
2026-12-26,92a07e3,release 2.1 record (signoff run signoff/bfw_status.toml --record),routed and signed-off checks,14.3,0,0.86,0,0,59880,9551.8,every check passed but faults (one fault's file missing; --only faults then 11 of 11); 86 nets rerouted; reserved-track coupling x2 +10.9 ps; overflow is the ECO's incremental global route
2026-12-27,05dd1b8,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 38.9 minutes with release 2.1's part (3 minutes of it on a built tree) while a clean make signoff and two DRC draws shared the machine; both layouts byte for byte the recorded ones
2026-12-27,a3f80c2,release 2.1 make signoff and signoff --release (clean checkout),routed and signed-off checks,14.3,0,0.86,0,0,59880,9551.8,release 2.0 SIGNOFF PASS (30) and release 2.1 SIGNOFF PASS (31 incl. frozen and record) in make signoff (exit 0; 58 minutes on reused layouts); --release SIGNOFF PASS (31); both layouts byte for byte; reserved-track coupling x2 +10.9 ps
2026-12-27,9ac43ec (working tree),bfw_n4 first synthesis,synthesis,-155.2,-26041.4,,,,29291,17002.6,four-column derivative; ideal clocks and unbuffered wires; 6966 registers; 9 macros; area includes the macros (4362.3 um2 of cells); SLVT 6.4%
2026-12-27,25dbe05 (working tree),bfw_n4 N1: one macro row and pins by script,detailed route,-10.0,-43.7,,,11,,,placed slack with ideal clocks; 9 M3 shorts between south pins and VSS under the M5 strap pairs; the ECO stage stopped on the router's violations
2026-12-27,25dbe05,bfw_n4 N2: south pins off the strap pairs,routed and signed-off checks,15.5,0,2.36,5,0,,5502,sign-off slack and layout checks passed; antenna bits interleaved along the east edge and the column fences overlapping; overflow 7 in the first pass
2026-12-27,0e38be9,bfw_n4 N3: bus bits in index order,routed and signed-off checks,14.9,0,1.47,0,0,33541,5487.5,whole sign-off 28 checks passed (record failed: not released); own checks: SRAM window missed at g3 (33.2 ps at FF) and 11 strangers in the first pair channel
2026-12-27,0e38be9 (working tree),bfw_n4 N4: SRAM row net split in two,routed,14.8,0,2.5,,0,,,SRAM leads 65.1 to 79.3 ps at SS and 26.0 to 38.7 ps at FF; dropped
2026-12-27,1a5685e,bfw_n4 N5 first full pass: register tree delay and closed pair fences,routed and signed-off checks,14.7,0,3.27,2,0,33902,5500.3,SIGNOFF OPEN (28 passed; record pending until release); SRAM leads 124.6 to 148.0 ps at SS and 64.0 to 85.7 ps at FF; coupling x2 +14.0 ps; IR 1.07%; 78.9 mW; own checks pass with 5 known strangers
2026-12-27,1a5685e (working tree),bfw_n4 N6: strangers moved out after global placement,detailed placement,10.1,0,,,,,,4 moved and 2 back at legalization; placed slack 22.4 to 10.1 ps; dropped
2026-12-27,94faa40,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 39.3 minutes (aim about 30): the derivative's chain 21 minutes beside the block's chain with release 2.1's part; the last 4 minutes overlapped the start of a clean make signoff
2026-12-27,bc03a44,make signoff (clean checkout): releases 2.0 and 2.1 and the derivative,routed and signed-off checks,,,,,,,,exit 0 in 142 minutes with every layout from scratch; release 2.0 SIGNOFF PASS (30) and 2.1 SIGNOFF PASS (31) with layouts byte for byte (aabf989a3c14 and a00d5489da3f); bfw_n4 SIGNOFF OPEN (29 passed with 15 of 15 faults; record pending) on a layout byte for byte the first pass's (fde134c63fa2); own checks of all three passed
2026-12-27,ec9d4a6,bfw_n4 through the repair copy with no patch yet,routed,,,,,,,,make n4_gds from build/repair/src rebuilt the first pass's layout byte for byte (final DEF fde134c63fa2 GDS f4da87e8bbfb) in 6 minutes on a new machine
2026-12-27,c744ded,bfw_n4 port repair synthesis,synthesis,,,,,,29466,,6969 registers (first pass 29291 and 6966); the look-ahead and cut handling about 175 cells
2026-12-27,3e2c5f7,bfw_n4 port repair first whole run,routed and signed-off checks,14.2,0,2.13,1,0,33727,5510.7,SIGNOFF FAIL: faults 11 of 15 (floorplan known exceptions and a fault naming a first-pass buffer were stale); mutants 28 of 30 and 16 of 20 in control with four look-ahead survivors; record open
2026-12-27,de6b643,bfw_n4 port repair whole run (make n4_signoff),routed and signed-off checks,14.2,0,2.13,1,0,33727,5510.7,SIGNOFF OPEN (29 passed with faults 15 of 15; record pending until release); mutants 28 of 30 and 19 of 20 in control after the look-ahead sweeps; coupling x2 +12.6 ps; SRAM leads 103.1 to 125.5 ps SS and 51.2 to 71.8 ps FF; IR 1.07%; 79.3 mW; SLVT 4.0%; own checks 0 of 10 failed; final DEF 1a93a72428a2
2026-12-27,36bec90,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 27.3 minutes: the derivative's chain (repaired model tests and eight-column bench; n4 cases; source checks; layout byte for byte 1a93a72428a2 / aa3b53a313c4) beside the block's chain (releases 2.0 and 2.1 byte for byte aabf989a3c14 and a00d5489da3f)
2026-12-27,517eae6,make signoff (clean checkout): releases 2.0 and 2.1 and the repaired derivative,routed and signed-off checks,,,,,,,,exit 0 in 112 minutes with every layout from scratch; release 2.0 SIGNOFF PASS (30) and 2.1 SIGNOFF PASS (31) with layouts byte for byte (aabf989a3c14 and a00d5489da3f); bfw_n4 SIGNOFF OPEN (29 passed with 15 of 15 faults; record pending) on a layout byte for byte 1a93a72428a2; own checks of all three passed
2026-12-27,bfaedee,release 2.2 synthesis (repaired sources),synthesis,-97.8,-80006.1,,,,52439,32906.4,11373 registers (release 2.0 51966 and 11366); ideal clocks and unbuffered wires
2026-12-27,bfaedee,release 2.2 first layout (flow unchanged),routed and signed-off checks,15.1,0,1.61,23,0,,,sign-off slack electrical and routing only; 26 overflowed edges before the global route's repair and 23 after (16 along the south edge and 1 along the north edge over the macros, 6 in the central channel); final DEF 51ca410562e9
2026-12-27,2ac42a4,release 2.2 write-data fence (whole run --record),routed and signed-off checks,14.6,0,2.75,0,0,60883,9629.9,SIGNOFF FAIL: goals (cell area 9629.9 over 9629.2); 28 passed; 155.96 mW; coupling x2 +14.0 ps; own checks and property check passed; final DEF 2f8b3f7599f4
2026-12-27,d7a1d18,release 2.2 ECO trial at a 13.5 ps power margin,ECO,,,,,,,,stopped after sizing: 2305 registers and 5680 cells sized down (154.6 um2) against 2304 and 5681 (154.5 um2) at 14 ps; not kept
2026-12-28,d7a1d18,release 2.2 second sizing pass (whole run --record),routed and signed-off checks,15.7,0,1.87,0,0,60880,9628.9,SIGNOFF PASS (29 passed); 155.96 mW; skew 33.7 ps; IR 1.04%; coupling x2 +14.0 ps; look-ahead +21.9 ps into and +31.3 ps through; mutants 27 of 30 and 19 of 20; own checks and property check passed; final DEF cfe5aa50ab11 GDS 31f11b0b9642
2026-12-28,d7a1d18,bfw_n4 on release 2.2's sources and flow,routed and signed-off checks,15.3,0,2.15,0,0,33770,5502.9,SIGNOFF OPEN (29 passed with faults 15 of 15; record pending); 79.3 mW; coupling x2 +14.0 ps; own checks 0 of 10 failed; final DEF 8f3276a2d17b GDS a59aabd74051
2026-12-28,1690c23,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 42.8 minutes beside a whole sign-off run; both layouts byte for byte (cfe5aa50ab11 and 8f3276a2d17b)
2026-12-28,de78ec1,make signoff (clean checkout): release 2.2 and the derivative,routed and signed-off checks,,,,,,,,exit 0 in 88 minutes with both layouts byte for byte; release 2.2 SIGNOFF PASS (30 with the record); bfw_n4 SIGNOFF OPEN (29 passed; record pending); own checks reserved-track timing hand-off pins and property check passed
2026-12-28,fdc926b,release 2.2 signoff run --release,routed and signed-off checks,15.7,0,1.87,0,0,60880,9628.9,SIGNOFF PASS (30 passed with the record) on the layout of d7a1d18 (cfe5aa50ab11)
2026-12-28,ffdec1a,CI rehearsal (clean clone empty home),CI,,,,,,,,make ci passed in 33.4 minutes beside DRC draws; both layouts byte for byte (cfe5aa50ab11 and 8f3276a2d17b)
2026-12-28,32e71f4,release 2.2 DRC draws (make drc_seeds seeds 1 to 4),DRC,,,,,0,,,each draw SIGNOFF PARTIAL with drc passed and 0 judged markers; with the recorded run 293 of 600 windows checked; unchecked windows in runs/drc-windows-unchecked-2.2.txt
