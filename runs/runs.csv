run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date_note
w1,kemi_way,3_place,71.6,0,-0.9,n/a,n/a,4913,first placed way; SS with 5% derates; ideal clock; hold not repaired
t1,kemi_fre,3_place,-38.3,-65.7,-0.1,n/a,n/a,n/a,first placed top; rst_n to m_axis_tvalid across the strip
t2,kemi_fre,3_place,-90.4,-3891,0.3,n/a,n/a,n/a,m_axis_tkeep gated by rst_n on 64 ports; parser decode 16 levels
t3,kemi_fre,3_place,2.8,0,0.4,n/a,n/a,n/a,repair_timing in the placement stage; tkeep no longer gated by rst_n
t4,kemi_fre,3_place,-16.6,-16.6,0.4,n/a,n/a,6072,clean rebuild; s_axis_tdata[96] to the parser configuration decode (14 levels)
t5,kemi_fre,3_place,0.2,0,0.6,n/a,n/a,6293,CI run of commit 129eefa; repair_timing fixed two endpoints at u_selector.ready (-25.1 ps before repair)
tc1,kemi_fre,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,H-tree and spine tree; hold repair stopped at RSZ-0060 with 8899 BUFx2 (scan inputs and packet inputs)
tc2,kemi_fre,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,HB hold cells and 2 ps margin; DPL-0036 on hold buffers over W3 and W4
tc3,kemi_fre,4_cts,-11.2,-14.1,-3.1,n/a,n/a,7365,legalizing after repair lost slack; spine 31 ps late at SS
tc4,kemi_fre,4_cts,0.2,0,2.0,n/a,n/a,7323,repair twice; spine 37 ps late (common chain overshoot)
tc5,kemi_fre,4_cts,-2.6,-2.6,-0.4,n/a,n/a,7324,common chain one stage at a time; hold buffers pushed clock cells (spine 19 ps late)
tc6,kemi_fre,4_cts,2.0,0,2.0,n/a,n/a,7289,clock cells FIRM; taps 207.9 to 209.6 ps SS; hold buffers 7.8%; skew fails on trial way tree; views from trial way tree
tc6g,kemi_fre,global route check,-43.9,n/a,-21.3,0,n/a,n/a,scratch global route of tc6; taps 239.0 to 241.8 ps SS
tc7,kemi_fre,4_cts,-112.8,-3160.8,-131.0,n/a,n/a,7735,build/views with ideal clock (509 fF way clk pins); taps 922 to 931 ps SS; hold buffers 13.2%
w4,kemi_way,5_1_grt,-4.4,-8.0,2.9,0,n/a,n/a,global route after two repair sessions; BUFx2 hold buffers (2428); adjustment 0.20; IR 0.27% at TT
w5,kemi_way,5_2_route,-4.2,-6.0,5.9,0,0,2938,HB4xp67 hold cells and no clock NDR; detailed route clean in 8 iterations (22 min); figures on the flow's extraction
w6,kemi_way,signoff,3.9,0,5.9,0,0,2960,threshold-swap ECO (29 cells) applied without extraction in the session; signoff run of the way: SIGNOFF PASS
tr1a,kemi_fre,5_1_grt,-166.1,-1136.2,-18.3,0,n/a,7184,netlist before the parser change; key nets routed on M2 in the die margin under the ways
tr1b,kemi_fre,5_1_grt,-21.6,-42.9,-8.0,0,n/a,7184,M2 and M4 blocked under the ways
tr1r,kemi_fre,6_final,-59.8,-71.9,-57.5,0,0,7184,extracted; tap spread 67.5 ps SS; clock report fails; root arms unrepeated
tc8,kemi_fre,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,current netlist and final way views; root arms repeated; taps 220.8 to 223.0 ps SS; insertion 531.2 ps; skew 76.8 ps SS and 85.1 ps FF
tr2,kemi_fre,5_1_grt,-55.9,n/a,n/a,1033,n/a,n/a,current netlist and signed-off way views; root unrepeated; setup after the second repair; final global route overflows at the W3/spine boundary
tr3,kemi_fre,5_1_grt_repaired,-55.4,n/a,n/a,n/a,n/a,n/a,as tr2 with the root arms repeated (tc8); setup after the second repair; -61.8 ps after the first
tr4,kemi_fre,4_cts,-36.8,-45.9,2.0,n/a,n/a,7296,packet and frame pins over the spine
tr5,kemi_fre,5_1_grt,-34.4,-48.5,-0.5,0,n/a,7026,one late clock stage on three port registers; first repair -14.8 ps; second -18.4 ps
tr5r,kemi_fre,6_final,-35.5,-48.0,-3.6,0,0,7026,detailed route clean in 18 min; 2 threshold swaps; hold buffers 9.54%; clock report passes
tr5s,kemi_fre,signoff,-49.9,n/a,-3.6,0,0,7050,SIGNOFF FAIL; drc and lvs pass; 26 key-net drivers over 320 ps slew; clk_balance cell and net share names
tr7,kemi_fre,5_1_grt,-0.5,n/a,3.1,0,n/a,n/a,make signoff; ABC area script for the spine; after the tree +0.3 ps; first repair -28.1 to +2.4 ps
tr7r,kemi_fre,6_final,9.1,0,-1.1,0,0,7335,detailed route clean in 18 min; 9 threshold swaps; hold buffers 9.18%; clock report passes
tr7s,kemi_fre,signoff,21.7,n/a,-1.1,0,0,7359,SIGNOFF FAIL (26 passed); 4 shift paths short of hold; place5546 at 363 ps; IR 6.92% (tool row; own check 1.35%); flat timing -33.8 ps setup into W7
tr8,kemi_fre,5_4_eco,n/a,n/a,2.0,0,0,7337,routed ECO on tr7 with 2 ps of hold margin: 24 delay cells and 6 buffers sized up; route clean
tr8s,kemi_fre,signoff,n/a,n/a,-0.2,0,n/a,n/a,sign-off of tr8: electrical passes; one port path 0.2 ps short of hold at FF
tr8b,kemi_fre,5_4_eco,9.3,0,4.0,0,0,7342,routed ECO on tr7 with 4 ps of hold margin: 121 delay cells and 6 buffers sized up; route clean; flat timing -33.6 ps setup into W7
tr8bs,kemi_fre,signoff,21.9,n/a,-0.21,0,0,7366,SIGNOFF OPEN; 27 passed; hold -0.21 ps on one port path whose hold cell the threshold ECO made SLVT; ir open as a tool row
tcA,kemi_fre,4_cts,-10.3,-12.5,1.9,n/a,n/a,n/a,150 ps transition limit; spine fed from the root; spine against the ways +8.0 ps SS and -35.3 ps FF; skew at flops 79.1/74.9 ps; hold buffers 7.27%; 5042 placement repair buffers (3808 in the spine)
tcB,kemi_fre,4_cts,-7.3,-7.3,2.0,n/a,n/a,n/a,as tcA with the spine fed from the west arm and balanced for both corners; spine +15.4 ps SS and -11.8 ps FF; skew 76.7/52.1 ps; hold buffers 6.87%
gB,kemi_fre,5_1_grt,n/a,n/a,n/a,1787,n/a,n/a,global route of tcB (150 ps limit): M2 609 M3 122 M4 18 M5 79 M6 334 M7 625 overflows in 23 min; first repair on global-route parasitics stalled (incremental reroute for each repeater)
tcC,kemi_fre,5_1_grt,-28.5,n/a,-7.4,0,n/a,n/a,200 ps limit with tcB's tree; 3969 placement repair buffers; first global route without overflow; hold buffers at the tree 6.84%; stopped after the first repair for the release run
wx1,kemi_way,signoff,9.6,n/a,0.5,0,n/a,n/a,"way closed with set_input_transition 150/10 instead of a driving cell: sdc fails (no driving cell on 426 inputs) and slew fails (scan_en net left unbuffered, 3892 pins); 16 threshold swaps with none refused for hold"
rel1w,kemi_way,signoff,22.1,n/a,4.7,0,0,2953,"release run rel1 (commit 6589645, clean make signoff): SIGNOFF FAIL 27 passed; electrical: 57 pins up to 377.5 ps over the kit's 320 ps on placement buffers' high-fanout nets; IR 0.182% VDD and 0.162% VSS; 81.9 mW; ECO 17 swaps none refused for hold; --release: FAIL (electrical)"
wx2,kemi_way,signoff,12.3,n/a,5.0,0,0,2962,clean way flow at 5417ec7 (repairs 20% below the slew and capacitance limits): electrical and slack pass; only record fails (wire length 2.1187e+05 against the recorded 2.0203e+05); IR 0.183%; 81.9 mW
rel1r,kemi_fre,6_final,6.2,0,3.4,0,0,7550,release run: 200 ps limit; west-arm spine feed; 24 threshold swaps with 1 refused for hold; routed ECO 381 delay cells and 11 buffers sized (after the ECO script's mend at e433163); hold buffers 8.06%
rel1s,kemi_fre,signoff,17.4,n/a,3.4,0,0,7573,"SIGNOFF FAIL 27 passed: levels fails on the way's run; ir open (tool row; 6.92%); slew 193.5 ps of 200; drc and lvs pass; 669.7 mW; own checks: flat timing -1.4 ps on one spine port path (ways' pins pass), clock, scan, ir 1.36%/1.16%, targets pass"
rel2w,kemi_way,signoff,12.3,n/a,5.0,0,0,2962,"release run rel2 (commit 3a3e6c8, make clean and make signoff): SIGNOFF PASS 28 passed; --release PASS 29 passed; worst slew 300.9 ps of 320; IR 0.183% VDD and 0.162% VSS; 81.9 mW; ECO 12 swaps 1 refused for hold"
rel2r,kemi_fre,6_final,5.7,0,2.5,0,0,7649,rel2 third pass (3501615; top redone from 5_4_eco): flow session; clock delay on 2 late port registers (4 BUFx2); 263 delay cells; 32 drivers sized; 6862 nets routed again with 0 violations; hold buffers 8.73%
rel2s,kemi_fre,signoff,15.5,n/a,2.5,0,n/a,7649,rel2 third pass: sign-off slack electrical clocks power only: electrical FAIL 9 pins up to 283.3 ps over 200 ps; mean arrival 501.8 ps; skew 68.0 ps; port skew 36.9 ps; 670.0 mW; drc lvs ir not run
rel2p5,kemi_fre,5_4_eco,n/a,n/a,n/a,0,1103,n/a,rel2 fifth pass (f33818f): 41 repeaters and 17 sized drivers; 7102 nets routed again; DRT-1231 on another pin then retried in the same session; 1103 violations after 65 iterations of the retried route; stopped; no layout
t9r,kemi_fre,6_final,9.4,0,3.1,0,0,7704,"trial: rel2's top database from 5_1_grt_repaired on; final-route repair of b480653 (0 pins over 200 ps at global route); routed ECO of 9675b5f (4 repeaters, 7 sized, 242 delay cells, 2 late registers; all 52589 nets routed again, 0 violations after 12 iterations); hold buffers 8.69%"
t9s,kemi_fre,signoff,19.2,n/a,3.1,0,0,7728,"trial t9 sign-off (run on rel2's way, no way sign-off in its folder): 26 passed; slew passes (electrical failed only on the stale pending slew row, since removed); drc and lvs pass; ir open (tool row); levels fails (no way run in the folder); record fails on cell area and wire length against rel1's figures; 670.2 mW"
rel3w,kemi_way,signoff,20.6,n/a,1.0,0,0,2955,"release run rel3 (make clean at b480653; last invocation at 187da9c): SIGNOFF PASS 28 passed in each of four invocations on one layout; worst slew 308.1 ps of 320; IR 0.182% VDD and 0.162% VSS; 81.9 mW; ECO 10 swaps 0 refused; way flow unchanged since rel2 yet other figures"
rel3g,kemi_fre,5_1_grt,-12.1,n/a,4.0,71,n/a,7740,"rel3 final global route (187da9c): 71 gcells over by at most 2 tracks after 20 rounds; repair on it 146 nets, 228 buffers, 24 sized, 26 delay cells; 6 pins over 200 ps left; hold buffers 8.28%"
rel3r,kemi_fre,5_2_route,n/a,n/a,n/a,0,2,n/a,"rel3 detailed route: 2 M3 spacing markers against VDD and VSS in the spine's north-west corner from iteration 20 to 42 at least; the stage fails on any left; no layout"
exp6g,kemi_fre,5_1_grt,3.4,0,4.0,0,n/a,7591,"trial of 4edab05 (pins four tracks apart) from rel3's floorplan database and way views: packet pins across the spine's 80 um; repair passes 16 and 7 min; final route 0 gcells over; repair 165 nets, 285 buffers, 27 delay cells; 3 pins over 200 ps left; hold buffers 7.97%"
rel5w,kemi_way,signoff,20.6,n/a,1.0,0,0,2955,"release run rel5 (make clean and make signoff at 4edab05, one invocation): SIGNOFF PASS 28 passed; --release SIGNOFF PASS 29 passed; worst slew 308.1 ps of 320; IR 0.182% VDD and 0.162% VSS; 81.9 mW; same figures as rel3"
rel5g,kemi_fre,5_1_grt,3.4,0,4.0,0,n/a,7591,"rel5 final global route: 0 gcells over; repair 165 nets, 285 buffers, 27 delay cells; hold buffers 7.97%; same figures as trial exp6"
rel5f,kemi_fre,6_final,12.8,0,3.2,0,0,7613,"rel5 flow's final report: detailed route clean; ECO 28 swaps; routed ECO 4 repeaters, 4 sized, delay cells for 367 endpoints, 51698 nets routed again, 0 violations; hold buffers 8.23%; top flow 1 h 37 min 47 s"
rel5s,kemi_fre,signoff,7.5,n/a,3.2,0,0,7636,"rel5 top sign-off: SIGNOFF OPEN 28 passed, open ir (tool row 6.92%/6.09%); drc and lvs pass; worst slew 177.4 ps of 200; port skew 19.2 of 47.05 ps; 669.9 mW; wire 507172 um; --release SIGNOFF FAIL on ir alone, 29 passed; own checks: flat timing setup +7.5 hold +1.0, clock, scan, ir 1.39%/1.12%, targets pass"
eco2f,kemi_fre,eco 6_final,12.8,0,3.2,n/a,0,7618,"release 1.1 ECO (0x9100 tag) on a copy of rel5, trial 2: 6 endpoints changed, 93 cells copied, 37 removed, 4 repair cells, 8 SLVT swaps; 206 nets routed again plus 2 after DRT-1231; worst of the six endpoints setup 13.0 ps SS, hold 5.6 ps FF; hold buffers 8.23%; patch to picture 61 min at 4 threads"
eco2s,kemi_fre,signoff,7.6,n/a,3.2,n/a,n/a,7642,"trial 2 sign-off with a trial configuration, --only logic,timing,layout: SIGNOFF FAIL on ir alone (6.92%/6.09%, rel5's figures), 19 passed; frozen 97 added, 37 removed, 0 moved, 279 nets rerouted; equiv and rtl pass; worst slew 177.4 ps; drc and lvs not run"
gfa,kemi_way,5_2_route,-2.3,n/a,-12.2,0,19,n/a,"trial: stacks' M3 pads on the tracks and strap pairs 1 um from the register files' pin edges; new placement, tree skew 82 ps at SS; global route hold -12.2 ps at commit_stamp (input registers 46 ps after the mean at FF); route 19 markers after 6 iterations (stopped)"
gfv1,kemi_way,6_final,11.4,0,-2.1,0,0,n/a,"trial: stacks' M3 pads on the tracks (-ongrid M3); global route +10.6 / +3.1 ps; detailed route clean after 8 iterations; flow's final hold -2.1 ps at FF on one scan link, which the way's routed ECO does not mend"
gfv2,kemi_way,5_1_grt,-10.3,n/a,6.5,0,n/a,n/a,"trial: mirroring in a session of its own, rel5's grid; every file equal to rel3's through 5_1_grt (4_cts f327b4ec)"
gfc,kemi_way,5_1_grt,-4.4,n/a,-9.3,0,n/a,n/a,"probe placement (initial_place_max_iter 3) with the pads on the tracks; input_key registers 45 ps after the mean at FF; route stopped at iteration 1 to free the machine"
gfd,kemi_way,5_1_grt,-6.5,n/a,-5.1,0,n/a,n/a,"probe placement (initial_place_max_iter 3) with rel5's grid; hold -5.1 ps at commit_stamp; route stopped at iteration 1 to free the machine"
rel6w,kemi_way,signoff,12.3,n/a,5.0,0,0,2962,"release run rel6 of 1.0.1 (fresh clone of add5ce8, make clean, make signoff): every way file equal to rel3's; route clean at iteration 30; SIGNOFF PASS 28 passed; --release SIGNOFF PASS 29 passed; 81.9 mW; IR 0.183%"
rel6b,kemi_way,6_final,n/a,n/a,n/a,0,0,n/a,"second fresh clone of add5ce8, make clean and make way-final on three cores: every stage's file equal to rel6's, 6_final.gds included (77e8112d)"
eco3f,kemi_fre,eco 6_final,12.8,0,3.2,n/a,0,7618,"trial 3: make eco-source, then the committed ECO stages from synthesis: 6 endpoints changed, 93 cells copied, 37 removed, 4 repair cells, 8 SLVT swaps; 206 nets routed again plus 2 after DRT-1231; worst of the six endpoints setup 13.0 ps SS, hold 5.6 ps FF; hold buffers 8.23%; patch to picture 54 min at 4 threads; same figures as trial 2"
eco3s,kemi_fre,signoff,7.6,n/a,3.2,n/a,n/a,7642,"trial 3 with signoff/kemi_fre_eco.toml as committed (empty frozen.except), --only logic,timing,layout: SIGNOFF FAIL on frozen (the 37 removed cells) and ir, 18 passed; same figures as trial 2"
rel6f,kemi_fre,6_final,14.2,0,2.6,0,0,7621,"release run rel6 top flow (2 h 20 min 52 s): final global route 0 gcells over by the marker count; detailed route clean at iteration 5; ECO 12 swaps; routed ECO 166 hold endpoints, 4 repeaters, 8 sized, 51903 nets routed again, 0 violations"
rel6s,kemi_fre,signoff,8.4,n/a,2.6,0,0,7621,"rel6 top sign-off: SIGNOFF OPEN 28 passed, open ir (tool row 6.92%/6.09%); drc and lvs pass; worst slew 180.7 ps of 200; port skew 23.3 of 47.05 ps around 484.2 ps; 669.8 mW; own checks by hand on its data pass (flat +8.4/+2.6, clock, scan, ir 1.34%/1.19%, targets, views); run stopped in its own check steps by the landing"
eco7f,kemi_fre,eco 6_final,16.2,0,2.6,n/a,0,7602,"ECO of release 1.1 on rel6's top (the release top; rel7's differs only by its build path), commit 5c1fe2e, 4 threads: 6 endpoints changed, 93 cells copied and 1 buffer, 43 removed, 0 moved, 14 SLVT swaps; 207 nets routed again, clean in 22 min 11 s with no DRT-1231; worst of the six endpoints setup 16.2 ps SS, hold 16.1 ps FF; hold buffers 8.08%; patch to picture 42 min"
eco7s,kemi_fre,signoff,12.0,n/a,2.6,n/a,0,7626,"eco7 sign-off with signoff/kemi_fre_eco.toml at 427f0d8: SIGNOFF FAIL, 28 passed, ir open (tool row 6.92%/6.09%), goals fail on nets_rerouted 306 of 300 (56 neighbour nets moved by the router); frozen passes with 43 listed; drc, lvs, equiv, rtl pass; worst slew 180.7 ps; port skew 23.4 ps; 669.9 mW; own checks and views pass"
rel7w,kemi_way,signoff,12.3,n/a,5.0,0,0,2962,"release run rel7 of 1.0.1 (fresh clone of 5c1fe2e, make clean, SIGNOFF_RECORD=1 make signoff, make views, one command line): every way file equal to rel6's and rel6b's; way flow 53 min 41 s; SIGNOFF PASS 28, --release PASS 29"
rel7f,kemi_fre,6_final,14.2,0,2.6,0,0,7621,"rel7 top flow (2 h 19 min 34 s): every stage file equal to rel6's but for one path string in the databases (the views folder); DEF, GDS and netlist equal"
rel7s,kemi_fre,signoff,8.4,n/a,2.6,0,0,7621,"rel7 top sign-off (37 min 41 s): SIGNOFF OPEN 28 passed, open ir (tool row 6.92%/6.09%); drc and lvs pass; worst slew 180.7 ps; port skew 23.3 ps; 669.8 mW; own checks pass in the run (flat +8.4/+2.6, clock, scan, four-state, ir 1.34%/1.19%, targets)"
gfe,kemi_way,6_final,6.1,0,-2.5,0,0,n/a,"probe placement as gfd (rel5's grid, initial_place_max_iter 3, not committed) in a fresh clone of 7a95a4a, run to the end: placement and global route gfd's; detailed route clean in 23 iterations (35 min 50 s); flow's final hold -2.5 ps at FF on u_export copy stages, which the way's routed ECO (setup swaps only) does not mend"
rel8w,kemi_way,signoff,18.3,n/a,3.3,0,0,2962,"rel8 (fresh clone of 9d90acd, make clean, make signoff with the steps side by side, cores 0-7 beside eco8): way flow 42 min 30 s; every way file rel7's up to 4_1_cts.odb, then the mirroring session gave HPWL 175,211.5 um (4_cts 0cfec683) against rel7's 175,211.9 (f327b4ec); SIGNOFF PASS 28 (figures above; the flow's final read +5.1/+3.3 ps), --release PASS; not the released way; stopped in the top flow"
wm1,kemi_way,6_final,5.0,0,5.0,0,0,2962,"make way-final in a fresh clone of 439a99d (mirroring stages replay rel7's orientations), 35 min 16 s on cores 0-7: every way file equal to rel7's byte for byte (6_final.odb 7ed8a5dd, 6_final.gds 77e8112d); parasitics differ in *DATE only; the flow's final figures (SS setup +5.0, FF hold +5.0 ps) are rel7's; its global and detailed route logs differ from rel7's in run times alone, its mirroring logs in the replay"
eco8,kemi_fre,signoff,12.0,n/a,2.6,n/a,49,7626,"ECO route with every unchanged wire FIXED (952ab9a route) on rel7's top: route 43 min 26 s, router count 0 at the end, 52103 unchanged wires back as released; sign-off (0399b2d config) SIGNOFF FAIL 26 passed: routing (28 shorts, 49 router violations), drc, lvs fail, all against unchanged nets; nets_rerouted 250"
eco10,kemi_fre,signoff,10.8,n/a,2.6,n/a,0,7626,"ECO at cd22710 on rel7's top from eco8's first route: repair route in its own session (51 markers to 0, 23 unchanged nets moved), 14 SLVT swaps; sign-off SIGNOFF OPEN 30 passed, open ir (tool row 6.92%/6.09%); nets_rerouted 272 of 300, cells added 94, moved 0; drc, lvs, frozen pass; slew 180.7 ps; port skew 23.4 ps; 669.9 mW; own checks pass (flat +10.8/+2.6, clock, scan, four-state, ir 1.34%/1.19%, targets)"
wm1t,kemi_fre,6_final,14.2,0,2.6,0,0,7621,"make signoff SIGNOFF_STEPS=""way_views top_flow"" in wm1 (439a99d) on its rebuilt way, cores 0-7: top flow 1 h 22 min 35 s; 1_synth.v, 3_place.odb, 6_final.def, 6_final.gds and netlist equal to rel7's; databases from 4_cts on equal with the views folder path written as rel7's; grt repair intermediates differ as between rel6 and rel7"
rel10w,kemi_way,signoff,12.3,n/a,5.0,0,0,2962,"release run of 1.1 (fresh clone of c05d568: make clean, SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff, make views; 15 cores): way flow 50 min 52 s, every way file equal to rel7's byte for byte (6_final.odb 7ed8a5dd, 6_final.gds 77e8112d); SIGNOFF PASS 28, --release PASS 29"
rel10f,kemi_fre,6_final,14.2,0,2.6,0,0,7621,"rel10 top flow (1 h 47 min 29 s): 1_synth.v to 3_place.odb, 6_final.def, 6_final.gds and netlist equal to rel7's; databases from 4_cts on equal to rel7's with the views folder path written as rel7's"
rel10s,kemi_fre,signoff,8.4,n/a,2.6,0,0,7621,"rel10 top sign-off (37 min 45 s): SIGNOFF OPEN 28 passed, open ir (tool row 6.92%/6.09%); --release FAIL on ir alone, 29 passed; figures as rel7; own checks pass in the run (flat +8.4/+2.6, clock, scan, four-state, ir 1.34%/1.19%, targets, views)"
rel10e,kemi_fre,signoff,10.8,n/a,2.6,n/a,0,7626,"rel10 ECO of release 1.1 on rel10's top: eco flow 1 h 36 min 7 s (first route 58 min 52 s, repair 51 markers to 0 and 23 unchanged nets moved, 14 SLVT swaps); sign-off (33 min 35 s) SIGNOFF OPEN 29 passed, open ir (tool row); --release FAIL on ir alone, 30 passed; nets_rerouted 272, cells added 94, moved 0; figures as eco10; own checks pass on its layout"
wg1,kemi_way,5_1_grt,-3.6,n/a,-10.0,0,n/a,n/a,"first gated way (bank clock gates, macro clocks by hand, commit registers at the mean): reset_n clocked 43 ps after the mean at FF, hold -10.0 ps with no setup to spend; stopped at global route"
wg2,kemi_way,signoff,5.3,n/a,1.4,0,0,2963,"gated way with the 48 port registers and the key gate at the mean: route clean in 10 iterations, hold repair (4 endpoints under 5 ps) and its full route (28 iterations) moved other hold by up to 4.6 ps; flow 77 min 12 s; sign-off 28 passed, failed record only; power 52.84 mW (rel10 81.94)"
wg3,kemi_way,6_final,2.3,n/a,5.1,0,0,n/a,"wg2 with a BUFx2 ahead of the port registers' buffer and the stacks' M3 pads on the tracks: route clean in 10 iterations, hold repair route in 8 (17 min 29 s); flow 55 min 26 s from the floorplan (synthesis copied from wg2's folder); not signed off"
wf1,kemi_way,signoff,7.8,n/a,6.2,0,0,2943,"fresh clone of d27dcaa: files equal to wg3's through 5_3_eco; hold repair 124 endpoints; flow 57 min 51 s; sign-off 26 passed, failed clocks (port registers' BUFx8, 60.2 ps at TT), electrical (net2710 322 ps at FF) and record; power 52.96 mW"
wf2,kemi_way,signoff,2.8,n/a,7.0,0,0,2941,"fresh clone of 8b7ae75, with wf3 beside it (files equal through 5_3_eco, wf3 then stopped): port registers 11-14 ps late, hold repair 126 endpoints; flow 81 min 26 s under load; sign-off 27 passed, failed electrical (net2710 320.8 ps at FF) and record; power 52.96 mW"
wg2t,kemi_fre,6_final,11.4,n/a,3.0,0,0,n/a,"top from frozen RTL on wg2's way views (make signoff SIGNOFF_STEPS=way_views top_flow): 2 h 51 min beside way runs; ECO patch stage on it: except list of 40 cells; top sign-off started, SIGNOFF FAIL 27 passed (levels on the trial way report, record), ir open on its tool row 4.46%/3.93%; power 436.53 mW (goal 495); setup +13.7, hold +1.8 ps"
wf4,kemi_way,signoff,7.55,n/a,1.74,0,0,2946,"fresh clone of 61679b2 (slew rule in the hold repair, port delay chain): hold repair 63 endpoints and 4 nets over 85% of slew each given a BUFx12, route clean in 7 iterations; flow 59 min 14 s; sign-off 27 passed, failed electrical only on its empty pending row (removed) and record (open, moved figures); power 52.978 mW (goal 60.0)"
wf5,kemi_way,6_final,n/a,n/a,n/a,n/a,n/a,n/a,"second fresh clone of 61679b2 beside wf4's sign-off and CI: 59 min 26 s; every stage file from 1_synth.v to 6_final.gds the same as wf4's byte for byte (SPEF files and hand-off SDC differ only in their date lines); not signed off"
rel12,kemi_way,signoff,8.3,n/a,6.0,0,0,2936,"release run of 1.2 from a fresh clone of ae91980 (make clean, SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff, make views from 16:28:59): way flow 1 h 2 min 23 s; tree stage's mirroring gave 7,398 cells against wf4's 7,399 on the same 4_1_cts.odb; sign-off and --release FAIL on electrical alone (net2779 up to 360.3 ps at SS after the hold repair's route; 27 and 28 passed); power 52.959 mW; not a release"
wf8,kemi_way,signoff,9.47,n/a,2.25,0,0,2938,"fresh clone of bc97726 (far half of each net over 75% of slew behind a BUFx12, a second extraction and route after the hold repair, mirroring in a fixed setting) at /work/wf8: 1 h 12 min beside wf9build and rel12's top; 14 nets split, route clean, no pin over 90% after it; sign-off 28 passed, failed record alone (moved figures); worst slew 283.5 ps; power 52.962 mW (goal 60.0)"
wf9build,kemi_way,6_final,n/a,n/a,n/a,n/a,n/a,n/a,"fresh clone of bc97726 at /work/wf9build beside wf8: 6_final.gds, 6_final.def, netlist, swap list and picture the same as wf8's byte for byte; databases from the global route's first repair session on differ in bytes that are not in the DEF; not signed off"
rel13a,kemi_way,3_place,n/a,n/a,n/a,n/a,n/a,n/a,"fresh clone of ce1f0ee (scan_en timed in shift mode, chain inputs 270 ps, a BUFx2 chain ahead of the enable's tree): stopped when main's way placement of the same commit failed, FLW-0170 BUFx2_ASAP7_75t_R not loaded (the flows load LVT and SLVT only)"
rel13b,kemi_way,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,"fresh clone of 19d9320: the chain stood ahead of the enable's repair_design, which then built no tree; one BUFx2 drove 3,885 loads (shift setup -10,492.9 ps at SS on placement parasitics at 4_cts); stopped"
rel13c,kemi_way,signoff,-19.8,n/a,7.2,0,0,2930,"fresh clone of ff78fd3: way flow 1 h 7 min; sign-off FAIL 18 passed: netlist with a wire and a cell named scan_en_delay_0 (gatesim, equiv, rtl, structure, crossings, power, ir, goals), partial parasitics on the six chain nets, setup -19.8 ps at SS on key_data[63] to input_key[63] behind the hold repair's HB1xp67"
rel13d,kemi_way,signoff,-13.7,n/a,8.1,0,0,2930,"fresh clone of 3686a02 (names apart, hold repair cell by setup spare): way flow 1 h 4 min; sign-off FAIL on slack alone, 27 passed: input_key[63] -13.7 ps at SS with a BUFx2 from the hold repair (45.9 ps spare before it); power 53.03 mW; hold +8.1 ps (FF)"
rel13w,kemi_way,signoff,10.9,n/a,3.7,0,0,2930,"rel13: rel13d's clone from the way's hold repair on at b6d635a (no delay cell under 70 ps of setup spare; 47 HB1xp67, 14 endpoints left): 20 min 36 s; SIGNOFF PASS 28, --release PASS 29; power 53.018 mW (goal 60.0), worst slew 249.3 ps, IR 0.195%; scan_en shift setup +4,109.6 ps (SS), hold +42.8 ps (FF); chain inputs +322.3 ps (func SS)"
rel13f,kemi_fre,signoff,17.4,n/a,0.3,0,0,7659,"rel13 top on rel13w's way (b6d635a): flow 2 h 26 min 55 s; SIGNOFF OPEN 28 passed, open ir (tool row 4.47%/3.94%), --release FAIL on ir alone (29 passed); 438.08 mW; shift setup +3,690.0 ps with scan_en timed; own checks pass (flat +10.8/+0.3, ir 1.23%/1.09%, SLVT 4.13%); ECO steps left out"
eco13,kemi_fre_eco,signoff,17.4,n/a,0.2,0,0,7664,"release 1.1 ECO on rel13's top (clone of 71b2de5 on rel13's build): flow 1 h 45 min 35 s at 4 threads, 93 cells added, 37 removed, 0 moved, 254 nets rerouted (12 unchanged nets moved by the repair route), 16 SLVT swaps; SIGNOFF OPEN 29 passed, open ir (tool row 4.47%/3.94%), --release FAIL on ir alone (30 passed); 438.08 mW; own checks pass (flat +10.8/+0.2, ir 1.23%/1.09%, clock skew 99.8 ps of 100)"
rel14,both,signoff,17.4,n/a,0.2,0,0,7664,"fresh clone of 71b2de5, make clean and SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 SIGNOFF_CORES=10 make signoff in one invocation: way, top and ECO DEF and GDS byte for byte rel13's and eco13's (top odb differs in one byte, the build folder path); way SIGNOFF PASS, --release PASS; top SIGNOFF OPEN 28 passed, --release FAIL on ir alone (29); ECO SIGNOFF OPEN 29 passed, ir alone; every own check passed; eco_release still running when this landed"
