run,block,stage reached,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
level_place_1,nhr_level,detailed placement,func,1.0,0.0,,0.100,,,,,first complete run before the reset and scan budgets changed
level_place_2,nhr_level,detailed placement,func,-25.2,-45.6,,,,,,,chain valid bit pin at the south end of the west edge
level_place_3,nhr_level,detailed placement,func,2.5,0.0,,,,,,,valid bits next to the middle
level_place_4,nhr_level,detailed placement,func,2.0,0.0,20.0,0.100,,2683.3,17961,50.5,control pins grouped on the north edge; ideal clocks
level_place_4,nhr_level,detailed placement,shift,3029.6,0.0,,,,,,,test_mode released in the flow
adjacency_place_1,nhr_adjacency,detailed placement,func,-30.5,-9015.5,,,,,,,rst_n at 65% outside
adjacency_place_2,nhr_adjacency,detailed placement,func,-15.6,-15.6,,,,,,,rst_n at 35% outside
adjacency_place_3,nhr_adjacency,detailed placement,func,-12.5,-166.2,,,,,,,scan ports free in function mode
adjacency_place_4,nhr_adjacency,detailed placement,func,1.5,0.0,20.4,0.099,,1891.4,11519,54.5,control pins above the logic; ideal clocks
adjacency_place_4,nhr_adjacency,detailed placement,shift,3059.0,0.0,,,,,,,test_mode released in the flow
top_place_1,wewak_nhr,placement checks failed,func,191.4,0.0,,,,,,,reset inputs without input delay were untimed
top_place_2,wewak_nhr,detailed placement,shift,-6622.4,-144930.5,,,,,,,test_mode net unbuffered in the flow's shift analysis
top_place_3,wewak_nhr,detailed placement,func,191.4,0.0,19.9,0.100,,1898.5,12220,71.9,on slow views of the placed partitions; estimate
top_place_3,wewak_nhr,detailed placement,shift,326.5,0.0,,,,,,,on slow views of the placed partitions; estimate
adjacency_place_5,nhr_adjacency,detailed placement,func,1.4,0.0,19.9,,,2289.8,13699,54.7,newer RTL with 3141 flip-flops
adjacency_place_5,nhr_adjacency,detailed placement,shift,3098.4,0.0,,,,,,,newer RTL
top_place_4,wewak_nhr,detailed placement,func,202.1,0.0,19.9,,,1880.6,12110,72.0,on views of the newer partitions; estimate
top_place_4,wewak_nhr,detailed placement,shift,330.2,0.0,,,,,,,on views of the newer partitions; estimate
level_place_5,nhr_level,detailed placement,func,0.8,0.0,19.8,,,,17986,50.5,scan ports at the chain budget; routing layers recorded; ideal clocks
adjacency_place_6,nhr_adjacency,detailed placement,func,0.4,0.0,20.4,,,,13714,54.7,LIVENESS_DEPTH 1536; scan ports at the chain budget; ideal clocks
top_place_5,wewak_nhr,detailed placement,func,12.2,0.0,19.9,,,,12136,72.0,on views of level_place_5 and adjacency_place_6; estimate
level_cts_1,nhr_level,post-tree repair,func,-57.1,-158.1,6.6,,,,,53.0,balanced branches; SRAMs 15 to 48 ps ahead; 4106 hold buffers; hold is the fast corner's; placement parasitics
adjacency_cts_1,nhr_adjacency,post-tree repair,func,-19.3,-38.7,8.3,,,,,57.0,balanced branches; SRAMs 22 to 35 ps ahead; 2698 hold buffers; hold is the fast corner's; placement parasitics
level_route_1,nhr_level,global route,func,-62.7,-221.9,-4.4,0,,,,,quarter of each layer held back; clock rules on; hold is the fast corner's
level_route_1,nhr_level,detailed route,func,-43.6,-143.3,-23.3,0,0,3208.1,23847,52.8,extracted; 0 router violations; hold is the fast corner's; before hold repair
adjacency_route_1,nhr_adjacency,global route,func,,,,not converged,,,,,quarter of each layer held back; stopped after 20 min
adjacency_route_2,nhr_adjacency,global route,func,-42.1,-568.4,-1.5,0,,,,,no tracks held back; clock rules off; hold is the fast corner's
level_route_1,nhr_level,sign-off layout checks,func,-51.4,,-23.3,0,0,3208.1,23847,52.8,signoff SS setup and FF hold; before hold repair; clock slew 125.7 ps at TT
level_route_2,nhr_level,final,func,-44.5,-146.8,1.5,0,0,3244.1,24340,53.0,hold repair after routing (13 buffers); extracted; hold is the fast corner's
level_route_2,nhr_level,sign-off layout checks,func,-52.0,,1.5,0,0,3244.1,24340,53.0,signoff SS setup and FF hold; clock slew 125.8 ps at TT on 12 pins; 7 pins over 180 ps slew
adjacency_route_2,nhr_adjacency,detailed route,func,,,,0,10107,,,,stopped in the fourth iteration after 18872 10660 and 10107 violations
level_cts_2,nhr_level,post-tree repair,func,-0.5,-0.5,8.2,,,,,,SLVT tree with one transition repair per net and SRAM feed chains; register skew 32.8 ps and 62.9 ps with SRAMs at SS; hold is the fast corner's; placement parasitics
adjacency_cts_2,nhr_adjacency,post-tree repair,func,1.8,0.0,7.5,,,,,57.0,SLVT tree; register skew 31.1 ps and 51.8 ps with SRAMs at SS; 1563 hold buffers; placement parasitics
level_route_3,nhr_level,global route,func,-7.8,-108.1,2.7,0,,,,,after repair; quarter of each layer held back; hold is the fast corner's
adjacency_route_3,nhr_adjacency,global route,func,-16.1,-194.9,-10.6,0,,,,,placement density 0.45; 15% of each layer held back; after repair; hold is the fast corner's
level_route_3,nhr_level,final,func,-2.4,-2.4,2.6,0,0,3225.5,24110,52.8,extracted; insertion 322.1 ps and skew 73.1 ps with SRAMs at SS; hold is the fast corner's
level_route_3,nhr_level,signoff whole run,func,-6.6,,2.6,0,0,3225.5,24110,52.8,signoff: setup -6.6 ps at SS on output ecc_uncorrectable[0]; clock slew 34.0 ps at TT; IR 0.531%; DRC 0; power 51.9 mW (estimate)
adjacency_route_3,nhr_adjacency,detailed route,func,,,,0,0,,,,placement density 0.45; converged in 20.6 min on six threads
adjacency_route_3,nhr_adjacency,final,func,-62.3,-584.1,-8.1,0,0,2717.8,17979,57.4,repair after routing skipped: its routing failed (DRT-1231 then stalled full routes); hold is the fast corner's
adjacency_route_3,nhr_adjacency,signoff whole run,func,-62.3,,-9.2,0,0,2717.8,17979,57.4,signoff OPEN (adj_signoff_2): slack; electrical 120 pins; clock slew 70.0 ps at TT; IR 0.92%; DRC 0; power 29.8 mW (estimate)
level_route_3,nhr_level,signoff whole run,func,8.5,,2.7,0,0,3225.5,24110,52.8,signoff PASS (level_signoff_4) after the repair of setup on the routed block; IR 0.531%; DRC 0; clock slew 34.0 ps at TT
top_route_1,wewak_nhr,global route,func,8.9,0.0,6.7,0,,,,,after repair; on views of level_route_3 and adjacency_route_3; hold is the fast corner's
top_route_1,wewak_nhr,final,func,77.6,0.0,-10.3,0,0,2120.0,14290,72.3,repair after routing left out (DRT-1231); hold is the slow corner's; 13 pins over the transition limit
top_route_1,wewak_nhr,signoff whole run,func,72.1,,-22.4,0,,2120.0,14290,72.3,top_signoff_1: setup +72.1 ps SS; hold -22.4 ps SS and -16.1 ps FF; 1276 unlisted crossings; DRC 0; IR 0.70%; power 240.6 mW (estimate)
level_route_4,nhr_level,signoff whole run,func,10.0,,2.6,0,0,3208.6,23865,49.9,level_signoff_5 on the new outline (23796 um2): every check passed but record (figures not yet recorded); hold +21.4 SS; IR 0.578%; clock slew 34.9 ps at TT; repair routed 347 changes without DRT-1231
level_route_5,nhr_level,signoff whole run,func,8.0,,5.1,0,0,3099.3,22359,49.4,SIGNOFF PASS (level_signoff_7) on 23796 um2 with scan chains ordered by clock leaf; hold +28.1 SS; IR 0.589%; clock slew 33.9 ps at TT; check_targets: hold buffers 7.35%; insertion 349.7 ps; skew with SRAMs 87.7 ps (missed); repair routed 526 changes after one DRT-1231 round
adjacency_route_4,nhr_adjacency,global route,func,-112.0,-5009.3,-4.9,0,,,,,16240 um2 with both RTL register stages and its own clock addition; after repair; hold is the fast corner's
adjacency_route_4,nhr_adjacency,detailed route,func,-111.2,-4808.8,-7.6,0,0,,,,extracted; 219 pins over 180 ps; repair after routing stopped (DRT-1231 round then 57122/34933/32333 violations)
adjacency_var_a,nhr_adjacency,global route,func,,,,861,,,,,scratch: stock tree (skew 49.9 ps; 75.1 with SRAMs); density 0.45; GRT-0116
adjacency_var_e,nhr_adjacency,global route,func,,,,484,,,,,scratch: stock tree; clock on M4-M6; GRT-0116
adjacency_var_g,nhr_adjacency,global route,func,-123.1,-7129.2,-17.1,0,,,,,scratch: own clock addition; clock on M4-M6; after repair
b0_level_1,nhr_level,signoff whole run,func,-45.2,-88.6,-5.2,0,0,,23050,,B0 ECO on level_route_5: 691 added 41 resized (3.27%); level_b0_signoff_1 FAIL: slack and electrical (52 pins over 120 ps; worst 153.9 ps) and record; frozen equiv DRC IR 0.588% pass
adjacency_route_5,nhr_adjacency,detailed route,func,-36.2,-479.6,-3.1,0,0,,,,stopped in its repair after routing: every buffer had been removed in the clock stage (remove_buffers); 4118 scan enable pins at 207 ns
level_route_6,nhr_level,final,func,12.5,0.0,8.0,0,0,3075.4,22027,49.3,rebuilt from the clock stage with constraints read after parasitics; repair after routing in two rounds (320 then 3 cells); hold is the fast corner's
level_route_6,nhr_level,signoff whole run,func,10.4,,8.0,0,0,3075.4,22027,49.3,SIGNOFF PASS (level_signoff_10); hold +29.5 SS; IR 0.589%; clock slew 34.6 ps at TT; check_targets: insertion 343.9 ps; skew with SRAMs 79.8 ps; hold buffers 6.64%; SLVT 9.3%; B0 forecast 1.05%; latency 9
adjacency_route_6,nhr_adjacency,global route,func,1.2,0.0,-16.8,0,,,,,12% of tracks held back (6 overflows at 15%); after repair; hold is the fast corner's
adjacency_route_6,nhr_adjacency,detailed route,func,-25.4,-360.8,-14.1,0,0,,,,extracted; 219 pins over 180 ps; converged in 86.5 min; repair after routing stopped (DRT-1231 on an unchanged SE pin then 50265 violations in the retry)
adjacency_route_6,nhr_adjacency,signoff whole run,func,-25.3,,-14.1,0,0,2994.3,18543,54.3,adj_signoff_3 on the routed database taken through fill and final by hand without repair (not recorded): FAIL slack electrical clocks record; IR 0.222%; DRC 0; clock slew 34.4 ps at TT; check_targets: insertion 406.8 ps and skew 110.9 ps missed; B0 forecast 5.32% missed
b0_level_2,nhr_level,signoff whole run,func,-16.8,-23.5,4.2,0,0,3132.1,,,two ECO rounds on level_route_6: 761 changed (3.45%); level_b0_signoff_2 FAIL: slack (3 endpoints) electrical (16 pins over 120 ps; worst 136.5 ps); hold at FF
b0_level_3,nhr_level,signoff whole run,func,7.0,,4.2,0,0,3132.3,,,three ECO rounds on level_route_6: 764 changed (3.47%; no new flip-flop); level_b0_signoff_3 OPEN: electrical only (13 pins over 120 ps; worst 134.1 ps); IR 0.589%; DRC 0; frozen and equivalence pass; hold at FF
level_route_6,nhr_level,signoff whole run,func,10.4,,8.0,0,0,3075.4,22027,49.3,level_signoff_11 SIGNOFF PASS on the level rebuilt from its repair stage after the stage's block addition was added (final.odb not byte-identical; every figure equal to level_signoff_10)
top_trial_s5,wewak_nhr,repair after routing,func,-4.1,-4.1,-1.9,0,,,,,scratch on views of the unrepaired adjacency (four threads): global route -8.4 ps setup after repair; routed setup -4.1 SS; hold -8.0 SS -1.9 FF; repair round 1 stopped on DRT-1231 at unchanged pins
adjacency_route_6,nhr_adjacency,repair after routing,func,-71.4,-613.0,5.5,,,,,,round 1 routed every signal net again (converged in 114 min; hold +25.4 SS +5.5 FF; 72 pins over 180 ps); round 2 stopped on GRT-0116 then DRT-0352; stage rerun with the congestion allowed not ended in this record
b0_level_4,nhr_level,signoff whole run,func,6.7,,5.0,0,0,3133.0,,,ECO rounds 2 and 3 on level_route_6 (rebuilt) with nets of the largest drivers split in round 2: 770 changed (3.50%); level_b0_signoff_4 OPEN: electrical only (2 pins over 120 ps; worst 129.7 ps)
b0_level_5,nhr_level,signoff whole run,func,6.7,,5.0,0,0,3133.3,,,split in rounds 2 and 3 (4b01b7b): 772 changed (3.50%; no new flip-flop); level_b0_signoff_6 SIGNOFF PASS (recorded); 0 pins over 120 ps; IR 0.589%; sign-off's change count 3.66%
level_route_6,nhr_level,signoff whole run,func,10.4,,8.0,0,0,3075.4,22027,49.3,level_signoff_12 SIGNOFF PASS on the level rebuilt from its repair stage at c21ee77 (eco_route.tcl's route_changes gained options; final.v final.def and the three Liberty views and LEF byte-identical to level_signoff_11's); every figure equal
b0_level_6,nhr_level,signoff whole run,func,6.7,,5.0,0,0,3133.3,,,make b0-nhr_level THREADS=6 at c21ee77 on the rebuilt A0: B0 final timing equal to b0_level_5 (setup +7.3 SS; hold +5.0 FF; worst transition 119.9 ps); level_b0_signoff_7 SIGNOFF PASS with every figure equal to level_b0_signoff_6 (3.66% changed by sign-off's count)
adjacency_route_7,nhr_adjacency,signoff whole run,func,-71.1,,5.5,0,0,3036.1,19054,54.5,make abstract-nhr_adjacency THREADS=6 at c21ee77 on adjacency_route_6's routed database: repair round 1 (637 changes) routed every signal net again; round 2 (63 changes) ended its incremental route at 275 violations and was not applied; adj_signoff_4 open on slack (-71.1 SS; 38 endpoints) clocks (port skew 53.4) electrical (68 pins over 180 ps; 410.7 ps worst) and FAIL on its stale record row (removed); IR 0.221%; check_targets: insertion 408.8 ps and skew 113.4 ps miss; SLVT 14.8%; hold buffers 3.32%; B0 forecast 3.41%
top_route_2,wewak_nhr,signoff whole run,func,20.8,,9.1,0,0,2248.1,15700,73.4,make route-wewak_nhr THREADS=6 TOP_THREADS=12 at c21ee77 on level_route_6 and adjacency_route_7 views (locked outlines; die 157329 um2): repair round 1 (192 changes) routed every signal net again; round 2 nothing to repair; top_signoff_2 FAIL only on two stale pending rows (removed) and open on levels; IR 0.891%; clock-pin slew 58.0 ps TT; flat_timing PASS (setup +24.2 SS; hold +23.0 SS +5.7 FF; shift timed); check_targets: clk insertion 622.7 ps and skew 120.0 ps miss; SLVT 10.7%; hold buffers 8.17%; B0 forecast 2.46%
adjacency_route_7,nhr_adjacency,signoff whole run,func,-71.1,,5.5,0,0,3036.1,19054,54.5,adj_signoff_5 after the stale record row was removed: SIGNOFF OPEN (slack clocks electrical) with the figures of adj_signoff_4; record passes
top_route_2,wewak_nhr,signoff whole run,func,20.8,,9.1,0,0,2248.1,15700,73.4,top_signoff_3 after the two stale rows were removed: SIGNOFF OPEN on levels only (adjacency not signed off); 29 checks pass with the figures of top_signoff_2
level_route_6,nhr_level,signoff whole run,func,10.4,,8.0,0,0,3075.4,22027,49.3,level_signoff_13 SIGNOFF PASS on the level rebuilt from synthesis in an empty build folder at 69b9f70 (make abstract-nhr_level THREADS=6); every figure equal to level_signoff_12's
b0_level_7,nhr_level,signoff whole run,func,6.7,,5.0,0,0,3133.3,22719,,make b0-nhr_level THREADS=6 at 69b9f70 on the level rebuilt from synthesis (level_signoff_13): three rounds; B0 final timing equal to b0_level_6 (setup +7.3 SS; hold +5.0 FF; worst transition 119.9 ps); level_b0_signoff_8 SIGNOFF PASS (30 checks) with every figure equal to level_b0_signoff_7 (3.66% changed by sign-off's count)
adjacency_route_8,nhr_adjacency,global route,func,-23.2,-23.2,2.1,0,,,,,make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=12 at 3dfdfca from synthesis: the clock flavour balance (7 rounds; 79 swaps) took the registers from -45.5 / +59.9 ps about their mean to -39.4 / +38.2 ps (308.6 to 386.2 ps; skew with the SRAM pins 77.6 ps); after the stage's repair; hold is the fast corner's (-1.6 ps at SS)
level_route_7,nhr_level,signoff whole run,func,10.4,,8.0,0,0,3075.4,22027,49.3,make abstract-nhr_level THREADS=6 at af4bf7f: detailed route onward rerun after the routing scripts changed (no cap or clearing for the level); every stage's figures equal to level_route_6's; level_signoff_14 (signoff run signoff/nhr_level.toml -j 4) SIGNOFF PASS with every figure equal to level_signoff_13's
adjacency_route_9,nhr_adjacency,detailed route,func,,,,0,8,,,,make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=8 at af4bf7f: global routes equal to adjacency_route_8's; detailed route capped at 40 iterations left 2 violations; the first clearing version (wires off 245 nets within 2 um) left 8 after 16 iterations and its second round (784 nets) was stopped; no database saved
b0_level_8,nhr_level,signoff whole run,func,6.7,,5.0,0,0,3133.3,22719,,make b0-nhr_level THREADS=6 at 5070b5e on level_route_7: three rounds; B0 final timing equal to b0_level_7 (setup +7.3 SS; hold +5.0 FF; worst transition 119.9 ps); level_b0_signoff_9 (signoff run signoff/nhr_level_b0.toml -j 4) SIGNOFF PASS (30 checks) with every figure equal to level_b0_signoff_8 (3.66% changed by sign-off's count)
adjacency_route_10,nhr_adjacency,detailed route,func,,,,0,2,,,,make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=10 at 1bfce15: 40 iterations left the same 2 violations (M3 spacing to grid via-stack pads); rerouting the 2 violating nets left both; the second clearing round (88 nets within 1 um) stood at 132 after about ten iterations and was stopped; no database saved
adjacency_route_11,nhr_adjacency,route repair round 1,func,-52.3,-5457.6,-13.1,0,2,,,,make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=12 at 23a8ee0: detailed route 5100 s (40 iterations 2 violations; own-net reroute 2; supply keep-out with 2 flops moved 2 by the router's own report though the saved database has no net7765 shape in the first box); routed and extracted before repair (WNS and hold at SS): registers mean 311.1 ps -46.8/+36.2 ps; routed flavour balance 1 swap -> -40.2/+36.2 ps; 107 pins over the transition limit; repair round 1 (489 changes) rerouting every signal net when recorded
adjacency_route_11_routing,nhr_adjacency,detailed route (sign-off routing check only),,,,,,0,,,,"signoff run --only routing (1.6d) on adjacency_route_11's 5_2_route.odb in a scratch configuration: routing PASS, 0 violations, 0 opens, 0 shorts, 329390.8 um of signal wire; the router's in-session report had named 2"
adjacency_route_12_routing,nhr_adjacency,detailed route (sign-off routing check only),,,,,,0,,,,"signoff run --only routing (1.6d) on adjacency_route_12's 5_2_route.odb (detailed route at 08afab9's scripts, 6169 s on 8 threads, the router's report 2 violations as in adjacency_route_11): routing PASS, 0 violations, 0 opens, 0 shorts"
level_route_8,nhr_level,signoff whole run,func,10.4,,8.0,0,0,3075.4,22027,49.3,make abstract-nhr_level THREADS=6 at 08afab9: detailed route onward rerun after eco_route.tcl changed; every printed figure equal to level_route_7's; level_signoff_15 (signoff run signoff/nhr_level.toml -j 4) SIGNOFF PASS with every figure equal to level_signoff_14's; the four-thread rebuild from synthesis that make b0-nhr_level THREADS=4 started gave a byte-identical DEF
b0_level_9,nhr_level,signoff whole run,func,6.7,,5.0,0,0,3133.3,22719,,"make b0-nhr_level THREADS=4 on level_route_8 (rebuilt at four threads, byte-identical DEF): three rounds as b0_level_8; worst transition 119.9 ps; level_b0_signoff_10 (signoff run signoff/nhr_level_b0.toml -j 4) SIGNOFF PASS (30 checks) with every figure equal to level_b0_signoff_9 (3.66% changed by sign-off's count)"
adjacency_route_12,nhr_adjacency,route repair round 2,func,-113.5,-1104.6,2.8,0,0,,,,"make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=8 at 5490b70 on adjacency_route_12's detailed route: routed balance 2 swaps (-38.0/+35.6 ps); before repair setup -49.7 SS, hold -13.6 SS/-9.2 FF, 108 slew pins; round 1 494 changes (219 buffers timed without wire), every signal net rerouted in 131 min on 8 threads, router report 2 (sign-off routing check on the saved round: 0); extracted after round 1 (WNS/TNS/hold FF here): -113.5 ps through a round-1 BUFx2 on a long wire from chain0_in[0]; round 2 sizing to -13.2 ps estimated, 112 changes, its whole reroute stopped in iteration 18 before landing; no final database"
adjacency_route_12_round1_routing,nhr_adjacency,route repair round 1 (sign-off routing check only),,,,,,0,,,,"signoff run --only routing (1.6d) on the database saved by adjacency_route_12's repair round 1 (scratch configuration): routing PASS, 0 violations, 0 opens, 0 shorts; the router's report had named a VDD pad spacing and an M2 short"
adjacency_route_12_sizing,nhr_adjacency,"route repair trial (scratch, not routed)",func,-11.8,-156.1,9.5,,,,,,"sizing-only first round on adjacency_route_12's routed database and extraction (4 threads): upsizing 28 drivers left 67 of 108 slew pins (largest sizes reached); setup -49.7 -> -32.6 after sizing, -11.8 after hold repair; hold +12.9 SS/+9.5 FF; 367 cells changed; 63 slew pins left"
adjacency_route_12_gr_margin,nhr_adjacency,"global route trial (scratch, not routed)",func,3.7,0.0,1.6,,,,,,"global-routing stage on adjacency_route_8's 4_2_repair.odb with transition margin 35% and setup margin 30 ps: 806 buffers on 483 nets; setup +3.7 SS (flow: -23.2), hold +14.8 SS/+1.6 FF; 14 pins over the transition limit, 9 of them clock-gate scan enables on net7687 that repair_design leaves (also with scan_en free: adjacency_route_12_se)"
adjacency_route_12_se,nhr_adjacency,"global route trial (scratch, not routed)",func,-21.4,-439.1,3.3,,,,,,"on adjacency_route_12_gr_margin's database: scan_en freed from case analysis, repair_design (35% transition margin), incremental global route: 14 -> 9 pins over the transition limit (the clock-gate scan enables on net7687 unchanged, 270 to 287 ps); setup -21.4 SS, hold +14.8 SS/+3.3 FF"
b0_level_10,nhr_level,B0 final database (sign-off not rerun),func,6.7,,5.0,,0,3133.3,22719,,"make b0-nhr_level THREADS=4 at 1315934 (setup trigger compared in ps): same three rounds and figures as b0_level_9; final.def byte-identical to the DEF exported by level_b0_signoff_10, which therefore stands for it"
adjacency_route_12_est,nhr_adjacency,"route repair trial (scratch, not routed)",func,8.1,0.0,10.0,,,,,,"adjacency_route_12's routed database opened with placement estimates and then the extraction: slacks as read equal to the extraction alone (-52.3 SS setup, -8.0 FF hold); repair_design's 218 buffers read -46.4 ps SS with estimates against -30.5 ps without (EST-0027); the repair stage up to its route: 457 changes, setup +8.1 SS / +94.3 FF, hold +13.9 / +10.0 by the estimate, 43 pins over the transition limit (40 scan enables along the liveness column), 0 after split_long_nets (19 buffers)"
adjacency_route_13,nhr_adjacency,route repair round 2 (stopped before its whole reroute),func,-16.1,-329.2,6.2,0,,,,,"make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=10 at 1315934 (detailed routing 6,828 s), repair stage at ef924c0 with ROUTE_THREADS=14 (droute stamp rewritten from unchanged inputs): global routing with margin and long-net split +0.1 SS / hold -1.6 SS, +2.1 FF; routed -30.0 SS, hold -12.7/-11.9, 27 slew pins; round 1 202 changes, whole reroute, extracted -16.1 SS / +86.3 FF, hold +15.7/+6.2, 6 slew pins; round 2 (11 changes) incremental route stopped on DRT-1231 twice and stood at 614 violations; stopped before its whole reroute; first try at 58c14b5 failed with GRT-0703 (placement estimates under the extraction)"
adjacency_route_13_routing,nhr_adjacency,detailed route (sign-off routing check only),,,,,,1,,,,"signoff run --only routing on adjacency_route_13's 5_2_route.odb (scratch configuration): 1 violation, M3 spacing VSS and _01752_ at (32.752, 200.340) um; router's report 5"
adjacency_route_13_r1_signoff,nhr_adjacency,"route repair round 1 (sign-off routing, slack, clocks, electrical only)",func,-17.8,-439.9,5.6,,2,,,,"signoff run --only routing,slack,clocks,electrical -j 4 on round 1's 5_3_route_repair.odb (scratch configuration): clocks PASS (port skew inside 44.4 ps); setup -17.8 SS (tbl_addr[4] to u_liveness.select[47], 67 endpoints); hold +5.6; 6 pins over 180 ps (place6612/A 231.1 ps); routing 2 (M3 spacing VSS/net5585 at 32.752 204.660, M3 short VDD/_01710_ at 32.849 200.070)"
top_cts_13,wewak_nhr,"clock tree (scratch, on adjacency_route_13 round-1 views)",,,,,,,,,,"d7ab6f0's per-feed stage count, floorplan to clock tree in scratch at 12 threads: adjacency feed 334.9 um took 6 stages (as the longest, east 386.8 um), its pin at 250.9 ps SS (top_route_2: 233.9); registers 560.1 to 582.8 ps, insertion max 583.0, late 639.2, skew by means 28.2; change reverted in 00be35e"
adjacency_route_13_r2,nhr_adjacency,"second repair round as its own stage (stopped in its whole route)",func,-1.4,-1.9,6.2,,,,,,"make rrepair2-nhr_adjacency THREADS=6 ROUTE_THREADS=14 at 62cb7ae and later on round 1's database (rrepair stamp written from unchanged inputs): 7 flavour swaps -16.1 to -3.9 ps SS, sizing -1.4 ps (u_liveness.u_gate_select.u_icg/ENA), 0 pins over the transition limit, 16 cells changed; the incremental try stopped on DRT-1231 (u_lane0.table_rdata[107]/SE, u_liveness.g_word[5].word[20]/D) each time; whole routes with supply pad-gap keep-outs held over them stalled (1,229 violations at iteration 16 with keep-outs 0.1 um wider; 239 at iteration 29 with keep-outs of the violations' width) and were stopped; no database"
adj_select_mux,nhr_adjacency,clock tree (liveness select registers loaded through a multiplexer),func,-45.1,-1249.3,7.0,,,,,,"make postcts-nhr_adjacency THREADS=12 on RTL 8103d95: -185.6 ps before repair at u_liveness.select[0] (tbl_req folded into the decoder); hold +24.8 SS / +7.0 FF; global routing not judged (stopped for the next form)"
adj_select_keep,nhr_adjacency,"global routing (select registers through a multiplexer, decode kept)",func,-50.4,-4858.1,,overflow,,,,,"make groute-nhr_adjacency THREADS=12 on RTL 1c2fb88: after the tree's repair -31.2 ps SS (178 endpoints, u_table.table_addr[7]); global routing -51.8 ps, after the stage's setup repair with margin -50.4 ps; the stage stopped with GRT-0116"
adj_select_free_t12,nhr_adjacency,global routing (select registers loaded every cycle),func,-6.7,,-10.6,overflow,,,,,"make groute-nhr_adjacency THREADS=12 on RTL f19e6e6: after the tree's repair -0.6 ps SS, hold +25.8 / +8.4; after global routing -25.9 ps, after the flavour balance -61.7 ps, after setup repair with margin -23.3 ps; shared repair -6.7 ps (u_liveness.select[11]), hold -10.6 ps; its incremental route ended with GRT-0116; no database"
adj_select_free_t6,nhr_adjacency,global routing (select registers loaded every cycle),func,-16.8,-798.7,-19.3,,,,,,"make groute-nhr_adjacency THREADS=6 on RTL f19e6e6: after global routing -47.6 ps SS (hold +0.7), after the flavour balance -75.9 ps (register mean 313.6 to 356.2 ps), after setup repair with margin -16.8 ps; the shared setup repair stopped with GRT-0228 (edge usage 65533 against 3300, a wrapped count); RTL reverted in 01be3d6"
adjacency_route_14,nhr_adjacency,global routing,func,0.1,0.0,-1.6,0,,,,,"make groute-nhr_adjacency THREADS=6 at 01be3d6 (liveness RTL back to 9539923): -24.5 ps SS after global routing, +14.7 after setup repair with margin, +0.1 SS / +88.9 FF after the shared repair, hold -1.6 SS / +2.1 FF, no overflow (adjacency_route_13's figures; database not byte-identical); detailed routing not started"
adjacency_route_14_r1,nhr_adjacency,route repair round 1,func,-6.0,-108.2,7.8,,5,,,,"make rrepair2-nhr_adjacency THREADS=6 ROUTE_THREADS=14 (repair stage at 1322c19's additions): routed -30.0 ps SS, skew 22 swaps, 181 changes, every signal net routed again; its extraction -6.0 ps SS, hold +10.0 SS / +7.8 FF, 8 pins over the transition limit; 5 router violations in the report (2 places; the clearing found no net)"
adjacency_route_14,nhr_adjacency,second repair round (rrepair2) and flavour repair,func,10.2,0.0,8.2,,1,,,,"rrepair2 at 202846b: skew 9 swaps, 34 data-path flavour swaps to +10.4 ps, 3 drivers upsized, every signal net routed again (1 violation after 40 iterations, 4 in the report after the clearing, the same box); extracted again: +9.0 ps SS, hold +9.9 SS / +8.2 FF, 0 pins over the transition limit; flavour repair 4 swaps, +10.2 ps SS / +87.7 FF"
adjacency_route_14_r2_signoff,nhr_adjacency,"second repair round (sign-off routing, slack, clocks, electrical only)",func,8.0,,6.6,,1,,,,"signoff run --only routing,slack,clocks,electrical -j 8 on rrepair2's 5_3_route_repair2.odb (scratch configuration): slack, clocks and electrical PASS (setup +8.0 ps, hold +6.6 ps); routing FAIL, 1 M3 spacing between VDD and _02191_ at 32.938, 201.150 um"
adjacency_route_14,nhr_adjacency,signoff whole run,func,8.0,,6.6,,1,3134.4,19645,55.1,"adj_signoff_6 (signoff run signoff/nhr_adjacency.toml -j 14): SIGNOFF FAIL on routing (1 M3 spacing, VDD and _02191_ at 32.938, 201.150 um), on slack, clocks and electrical only by their stale pending rows, and on record (older figures); adj_signoff_7 after the pending rows and runs/signoff.csv were brought up to it: SIGNOFF OPEN on routing alone, 28 checks pass; setup +8.0 SS / +88.7 FF, hold +9.9 SS / +6.6 FF, shift setup +3,040.5 / +3,234.5, port skew 41.0 ps, IR 0.266%, DRC 0; check_targets: insertion 421.2 ps and utilization 55.1% missed, skew 77.9 ps, SLVT 15.3%, hold buffers 2.94%, B0 forecast 2.08%"
adjacency_route_14,nhr_adjacency,fill with the supply trim,func,8.0,,6.6,,0,3134.4,19645,55.1,"make final-nhr_adjacency then make abstract-nhr_adjacency THREADS=6 (fill stage with flow/scripts/supply_trim.tcl): 1 VDD strap via stack taken out beside _02191_ at 32.892, 201.150 um (its rail keeps 9 stacks); views byte-identical to the earlier ones"
adjacency_route_14,nhr_adjacency,signoff whole run,func,8.0,,6.6,,0,3134.4,19645,55.1,"adj_signoff_8 (signoff run signoff/nhr_adjacency.toml -j 4): routing passes, FAIL only because the pending row nhr_adjacency:routing no longer held; adj_signoff_9 (-j 3) after the row was removed: SIGNOFF PASS, 29 checks; setup +8.0 SS / +88.7 FF, hold +9.9 SS / +6.6 FF, IR 0.266%, DRC 0, router violations 0"
top_route_3,wewak_nhr,final (route-wewak_nhr),func,23.9,0.0,9.9,0,0,2298.4,16375,73.4,"make route-wewak_nhr THREADS=6 TOP_THREADS=12 -o abstract-nhr_level -o abstract-nhr_adjacency at 678a419, on adjacency_route_14's and level_route_8's views: no overflow, 0 router violations; round 1 changed 141 cells and routed every signal net again (0 violations); round 2 and the flavour repair changed nothing; setup +23.9 SS, hold +9.9 FF"
top_route_3,wewak_nhr,signoff whole run,func,23.9,,9.9,,0,2298.4,16375,73.4,"top_signoff_4 (-j 6): FAIL on levels (nhr_level's GDS written again after level_signoff_15) and record (cell area; power without the levels' own runs); level_signoff_16 (signoff run signoff/nhr_level.toml -j 4) PASS on the present level GDS, figures of level_signoff_15; top_signoff_5 (-j 4): every check passes but the stale pending row wewak_nhr:levels, since removed; setup +23.9 / +267.4, hold +25.6 / +9.9, shift setup +235.4 / +480.1, IR 0.944%, DRC 0, power 243.0 mW"
top_route_3,wewak_nhr,flat timing and check_targets,func,21.1,0.0,-0.3,,,,,,"scripts/flat_timing --jobs 4: setup +21.1 SS / +273.5 FF, shift +231.1 / +460.2, hold +9.9 SS / -0.3 FF (1 endpoint, u_ingress_lane1.t2_signature[45] to u_level_service/u_lane1.c1_chain[59]); clk insertion 642.6 ps (missed), skew 87.3 ps; check_targets wewak_nhr: insertion missed, SLVT 10.2%, hold buffers 9.99%, B0 forecast 2.32%"
top_route_3,wewak_nhr,signoff whole run,func,23.9,,9.9,,0,2298.4,16375,73.4,"top_signoff_6 (signoff run signoff/wewak_nhr.toml -j 6) after the pending row was removed: SIGNOFF PASS, 30 checks; figures of top_signoff_5"
b0_level_11,nhr_level,B0 ECO (make b0-nhr_level),func,7.3,0.0,5.0,,0,,,,make b0-nhr_level THREADS=4 B0_AFTER_A0=0 with b0_eco.tcl at 326ac8e: final DEF byte-identical to b0_level_10's (cmp); level_b0_signoff_10 stands; a first start was ended by the out-of-memory killer
b0_adjacency_1,nhr_adjacency,B0 ECO round 1 (stopped),func,,,,,,,,,"make b0-nhr_adjacency THREADS=4 B0_AFTER_A0=0 at 45606de: 1,337 pins over 120 ps; repair_design inserted 1,199 buffers; ECO 1,217 added, 82 resized (6.6%); stopped in the whole route"
b0_adjacency_2,nhr_adjacency,B0 ECO round 1 route (stopped),func,11.0,0.0,5.1,,208,,,,"make b0-nhr_adjacency THREADS=8 B0_AFTER_A0=0: drivers sized first (495), 43 nets split, 17 pins over; 62 added, 396 resized (2.33%); whole route at 208 violations after its 20th iteration, stopped"
b0_adjacency_3,nhr_adjacency,B0 ECO through report (make b0-nhr_adjacency),func,10.1,0.0,2.1,,0,3144.4,19688,55.2,"make b0-nhr_adjacency THREADS=12 B0_AFTER_A0=0 at 326ac8e: flavour start 387 swaps (1,337 to 303 pins over), sizing round 202 sized, 24 split, 18 hold buffers; whole route 0 violations at its 33rd iteration; end round 30 setup and 43 transition swaps; 130 pins over 120 ps (worst 162.7); check_eco_count 523 changed (2.66%), no new flip-flop"
b0_adjacency_3,nhr_adjacency,B0 signoff whole run,func,10.5,,3.8,,0,3144.4,19688,55.2,"adj_b0_signoff_1 (signoff run signoff/nhr_adjacency_b0.toml -j 14): FAIL on electrical (130 pins over 120 ps at SS, 30 TT, 28 FF) and record (no row yet); frozen, equiv, slack, routing, DRC, LVS, IR 0.267% pass; adj_b0_signoff_2 with --record"
top_route_4,wewak_nhr,fill and final again (stage commands of make final-wewak_nhr THREADS=6 TOP_THREADS=12),func,23.9,0.0,9.9,,0,2298.4,16375,73.4,"top_route_3 with the partition input hold step in its fill stage (899208f): 1 flavour swap (u_ingress_lane1.t2_signature[45] L to R, chain1_in[59] +10.6 to +17.7 ps at FF in the top's view)"
top_route_4,wewak_nhr,flat timing (scripts/flat_timing --jobs 2),func,21.1,0.0,4.2,,,,,,"PASS: setup +21.1 SS / +273.5 FF, hold +9.9 SS / +4.2 FF in both modes; insertion 642.6 ps, skew 87.3 ps at SS; B0 hold uncertainty -0.8 ps at FF"
top_route_4,wewak_nhr,signoff whole run,func,23.9,,9.9,,0,2298.4,16375,73.4,"top_signoff_7 (signoff run signoff/wewak_nhr.toml -j 3): SIGNOFF PASS, figures of top_signoff_6; IR 0.944%, power 243.0 mW"
b0_level_12,nhr_level,B0 ECO through views (make abstract-b0-nhr_level),func,7.3,0.0,5.0,,0,,,,make abstract-b0-nhr_level THREADS=4 B0_AFTER_A0=0 after b0_eco.tcl gained the block-pin split place and the held-route hook: final DEF byte-identical to b0_level_11's (cmp)
b0_level_12,nhr_level,B0 signoff whole run,func,6.7,,5.0,,0,,22719,49.6,"level_b0_signoff_11 (signoff run signoff/nhr_level_b0.toml -j 3) on the GDS written again: SIGNOFF PASS with level_b0_signoff_10's figures (setup +6.7 SS / +107.1 FF, hold +24.4 SS / +5.0 FF, IR 0.589%, ECO 3.66% by sign-off's count)"
b0_adjacency_4,nhr_adjacency,B0 ECO round 1 route (stopped),func,,,,,,,,,"make abstract-b0-nhr_adjacency THREADS=8 B0_AFTER_A0=0 B0_HELD=nhr_adjacency: start and sizing round as b0_adjacency_3; wires kept on 1,150 near-limit nets, 17,783 taken off; whole route 4 violations at its 40th iteration; its clearing's keep-out step began a second whole route through the replaced route_changes; stopped"
b0_top_4,wewak_nhr,B0 ECO through report (stage commands of make b0-wewak_nhr),func,33.2,0.0,5.4,,0,2306.1,16400,73.4,"at a72e597, THREADS_wewak_nhr=12, on top_route_4 and the B0 views of b0_level_12 and b0_adjacency_3: flavour start 377 swaps (703 to 191 pins over); sizing 1 (whole route) 150 upsizes, 15 splits; sizing 2 and 3 routed incrementally clean; end 4 swaps; fill 5 partition-hold swaps; 3 pins over 120 ps (worst 182.5); check_eco_count 447 changed (2.73%), no new flip-flop"
b0_top_4,wewak_nhr,flat timing B0 (scripts/flat_timing --build build/b0 --b0 --jobs 2),func,12.2,0.0,0.2,,,,,,"PASS: setup +12.2 SS / +275.1 FF, B0 hold +8.6 SS / +0.2 FF in both modes; insertion 642.4 ps, skew 90.8 ps at SS"
b0_top_4,wewak_nhr,B0 signoff whole run,func,33.2,,5.4,,0,2306.1,16400,73.4,"top_b0_signoff_1 (signoff run signoff/wewak_nhr_b0.toml -j 6 --record): SIGNOFF OPEN on electrical (3 pins over 120 ps, worst b0_split_79992/A 182.5 ps) and levels (adjacency B0 OPEN); frozen, equiv, slack, DRC, LVS pass; IR 0.945%; ECO 3.61% by sign-off's count"
b0_top_4_r4,wewak_nhr,B0 fourth sizing round (scratch),func,33.2,0.0,5.4,,0,,,,"scratch: sizing only on b0_top_4's result: 6 upsizes, incremental route clean; the 3 pins stay over (168.1, 123.2, 122.1 ps)"
top_route_4,wewak_nhr,check_targets (scripts/check_targets wewak_nhr),func,,,,,,2298.4,16375,73.4,"insertion 642.6 ps missed (595); skew 87.3 ps, SLVT 10.2%, hold buffers 9.99%, B0 forecast 2.32% pass"
b0_adjacency_5s,nhr_adjacency,B0 ECO round 1 route (scratch; stopped),func,,,,,,,,,"scratch at 4 threads with the mended held route (9dec1e5): whole route repeated b0_adjacency_4 iteration by iteration (4 violations at the 40th); stopped in its clearing, no extraction"
level_route_9,nhr_level,final (make abstract-nhr_level THREADS=4),func,4.5,0.0,9.8,,0,2782.3,19085,48.1,"at cd920a7 (GF(2^32) level hash), outline 23,796 um2: repair stage stopped after round 1 on the Makefile's joined commands (mended in 4916669), last two commands run by the stage runner; 3,374 flip-flops"
level_route_9,nhr_level,signoff whole run,func,4.6,,9.8,,0,2782.3,19085,48.1,"level_signoff_17 (signoff run signoff/nhr_level.toml -j 4): FAIL on record only (figures of the earlier RTL); IR 0.621%, DRC 0, LVS, equiv, gatesim pass"
level_route_9,nhr_level,check_targets (scripts/check_targets nhr_level),func,,,,,,2782.3,19085,48.1,"utilization 48.1% missed (50 within 1), skew 83.7 ps missed (80; 226.0 to 309.7 ps); SLVT 8.4%, hold buffers 5.00%, insertion 309.7 ps, B0 forecast 0.99%, latency 9 pass"
level_route_10,nhr_level,final (make abstract-nhr_level THREADS=4),func,5.6,0.0,8.3,,0,2826.7,19643,49.3,"at 4916669 from the floorplan with the level's smallest outline (65.826 x 354.240 um, 23,318 um2; committed in 4ae702a): repair round 1 411 changes from -13.9 ps, round 2 10 resized from -29.0 ps; 0 router violations"
level_route_10,nhr_level,check_targets (scripts/check_targets nhr_level),func,,,,,,2826.7,19643,49.3,"skew 87.3 ps missed (80; 241.7 to 329.0 ps); utilization 49.3%, SLVT 7.9%, hold buffers 6.49%, insertion 329.0 ps, B0 forecast 0.94%, latency 9 pass"
level_route_10,nhr_level,scan shift (make scan-shift),func,,,,,,,,,"nhr_level: PASS every chain shifts (5 chains, 3,374 flip-flops, scan_chains_cts.json); nhr_adjacency and wewak_nhr FAIL: no final database in the present tree"
adjacency_route_15,nhr_adjacency,detailed routing (make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=14; stopped after),func,,,,,6,,,,"from synthesis at bb1eeb4, whose nhr_pkg predates the hash change; synthesis and floorplan run again on the present tree gave byte-identical synth.v and 2_1_floorplan.odb (sha256), so the later stamps stand; detailed routing ended with 6 violations after its clearing (about 3 h 50 min, with the level's runs beside it); the make was stopped once its stamp was written, before the repair after routing"
level_route_10,nhr_level,signoff whole run,func,5.8,,8.2,,0,2826.7,19643,49.3,"level_signoff_18 (signoff run signoff/nhr_level.toml -j 4 --record, the first run on the new RTL and outline): SIGNOFF PASS; setup +5.8 SS / +120.3 FF, hold +28.5 SS / +8.2 FF, shift setup +2,954.7 / +3,186.8; IR 0.480%, DRC 0, port skew 35.3 ps, power 51.7 mW; check_targets misses skew, so the level is not signed off"
b0_level_13,nhr_level,B0 ECO (make b0-nhr_level THREADS=4 B0_AFTER_A0=0; failed),func,5.6,0.0,5.0,,0,,,,"on level_route_10 and level_signoff_18's parasitics: round 1 582 added, 38 resized (3.16%), 450 to 61 pins over 120 ps (worst 133.8 ps), routed clean; round 2 upsized 7 drivers and split 4 nets, 3 with one late load (RSZ-0069: insert_buffer ignores -net), setup fell to -58.6 ps at SS; the short-branch hold step stopped on ODB-0440 (hold8062/A to a null net, b0_eco.tcl); stage failed after 2,034 s"
level_route_10,nhr_level,signoff whole run (unintended),func,5.8,,8.2,,0,2826.7,19643,49.3,"level_signoff_19: a make -n signoff-b0, meant as a dry run, ran the signoff-a0 recipe's sign-off commands, since make runs every recipe line that holds $(MAKE); SIGNOFF PASS with level_signoff_18's figures (not recorded); the adjacency's run failed for want of a database and the top's was stopped"
level_route_11,nhr_level,abstract (make abstract-nhr_level THREADS=4),func,13.8,0.0,7.9,0,0,2778.9,18993,49.1,"at 58d1b84 (clock nets held to M5-M6 by the level's clock-stage addition), from the clock stage of level_route_10's placement; global route 0 overflow, setup -16.3 ps SS before and -1.1 ps after its repair; detailed route 0 violations; repair round 1 from -3.4 ps SS / -7.6 ps FF hold (254 cells), round 2 nothing to repair; check_targets (SS, final.spef): insertion 307.3 ps pass, skew 81.4 ps FAIL (225.9 to 307.3 ps; registers 245.7 to 307.3 ps, 61.6 ps; earliest SRAM pin u_lane0_slot_bank0 at 225.9 ps), B0 forecast 1.03%, latency 9"
level_route_11,nhr_level,signoff whole run,func,13.8,,8.4,,0,2778.9,18993,49.1,"level_signoff_20 (signoff run signoff/nhr_level.toml -j 4, not recorded): SIGNOFF PASS; setup +13.8 SS / +68.2 TT / +99.5 FF, hold +28.0 SS / +8.4 FF, shift setup +2,932.9 / +3,168.3; IR 0.475%, DRC 0, port skew 32.8 ps, clock slew 35.6 ps, power 51.6 mW; its parasitics feed the B0 trial b0_level_14"
level_cts_12a,nhr_level,"clock stage (scratch clone, make cts-nhr_level THREADS=4)",func,,,,,,,,,"at 1658ac0: SRAM pins outside 4 ps fed again from other tree nets, five passes; predictions missed by up to 25 ps either way, ended on feeds 7 to 10 ps off; register skew 49.3 ps against 46.8 ps (moved loads); dropped"
level_cts_12b,nhr_level,"clock stage (scratch clone, make cts-nhr_level THREADS=4)",func,,,,,,,,,"at 732d0da: early SRAM chains slowed by flavour; the arrival was read without a timing update, so every chain buffer went to RVT; replaced"
level_route_12,nhr_level,"abstract (make abstract-nhr_level THREADS=4, in a clone of the tree with its own build folder; then the fill stage again at beb9830)",func,11.2,0.0,8.6,0,0,2789.2,19133,49.1,"clock stage at a2a55bf (early SRAM chains slowed by flavour: every SRAM pin at or after 242.1 ps against 246.1 ps, register skew 46.6 ps), the clock stage run again at 8aafa99 (comments only) gave a byte-identical 4_1_cts.odb (sha256); global route 0 overflow, -0.8 ps SS after its repair; detailed route 0 violations; repair round 1 from -14.6 ps SS / -8.8 ps FF hold (384 cells), round 2 from -1.6 ps (21 cells); before the fill stage's SRAM flavour step check_targets read skew 82.3 ps (228.7 to 311.0 ps, u_lane0_slot_bank1 earliest) FAIL; the fill stage's sram_clock_flavour.tcl swapped 1 chain buffer (u_lane0_slot_bank1, 215.0 to 220.5 ps flow measure); check_targets then passes every item: utilization 49.1%, SLVT 8.2%, hold buffers 5.26%, insertion 311.0 ps, skew 78.0 ps (233.0 to 311.0 ps), B0 forecast 1.02%, latency 9"
adjacency_route_15,nhr_adjacency,"repair after routing, round 1 (rrepair); second round (rrepair2) stopped",func,,,,,5,,,,"make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=14 from the detailed route; its figures repeat adjacency_route_14's (round 1 from -30.0 ps SS, TNS -528.6 ps after the routed skew; 181 changes; 5 router violations after the pad gaps); the droute stamp was written again by stage.py with the command true on unchanged inputs after a restart at ROUTE_THREADS=10 had removed it and overwritten its log; rrepair2 stopped after about 1.5 h to free the machine for the level's sign-off, since the adjacency is to be built again from its clock stage (runs/nhr_adjacency_insertion.rst)"
adjacency_gr_g,nhr_adjacency,"global routing (scratch clone, make groute-nhr_adjacency THREADS=4)",func,4.2,,7.0,,,,,,"runs/nhr_adjacency_insertion_trial.patch on 58d1b84 (delay buffers taken out, clock range M5-M6, roots beside the clk pin): insertion 324.3 ps SS, skew with SRAM pins 86.1 ps (registers 74.5 ps), hold +17.9 SS / +7.0 FF; a second build from identical inputs (G2) read 322.6 ps, skew 71.8 ps, setup -34.8 ps SS on u_lane1.a4_liveness_word[12]/D; not routed in detail"
b0_level_14,nhr_level,"B0 ECO trial (make b0-nhr_level THREADS=4 B0_AFTER_A0=0; on level_route_11, not the delivered A0)",func,10.4,0.0,5.0,,0,,,,"on level_route_11 and level_signoff_20's parasitics, at beb9830's B0 scripts (round 1 sizes before it splits): round 1 130 drivers resized and 67 cells added, 450 to 50 pins over 120 ps blind, routed clean; round 2 20 added, 18 resized; round 3 2 added, 1 resized; B0 final (flow timing): setup +10.4 SS / +105.3 FF, hold +22.8 SS / +5.0 FF, 0 pins over the transition limit (worst 120.0 ps); about 238 changed instances (1.25%), no new flip-flop; no B0 sign-off, checks-b0 or scan shift run on it"
level_route_12,nhr_level,signoff whole run (in the clone; lock and record not applicable there),func,10.7,,8.6,,0,2789.2,19133,49.1,"level_signoff_21 (signoff run signoff/nhr_level.toml -j 4 --record): SIGNOFF PASS; setup +10.7 SS / +88.7 TT / +122.2 FF, hold +28.3 SS / +8.6 FF, shift setup +2,949.9 / +3,179.3; IR 0.462%, DRC 0, port skew 36.6 ps, clock slew 39.6 ps, power 51.6 mW; check_targets passes every item; make scan-shift: nhr_level PASS (5 chains), nhr_adjacency and wewak_nhr FAIL (no final database)"
adjacency_route_16,nhr_adjacency,"global routing (copy of 3debcdb with the adjacency's own flow changes, make groute-nhr_adjacency THREADS=6)",func,12.3,0.0,10.0,0,,3037.1,18626,54.35,"trial G of runs/nhr_adjacency_insertion.rst on the 852-site outline, no dummy loads, clock wires over 35 ps repeated before the balance, balance 8 ps under the latest sink and within 31 ps, SRAM flavour pass, closing passes: insertion 339.7 ps SS (about 330 aimed at), skew 73.5 ps, hold +12.7 SS / +10.0 FF, FF setup +88.8; five earlier builds of the stage on the same clock stage read 342.4 to 355.1 ps"
level_route_13,nhr_level,"abstract (make abstract-nhr_level THREADS=4 at 3f2c5d9, three-round level hash)",func,11.6,0.0,10.0,0,0,3212.2,22472,50.9,"synthesis 16,670 cells, 3,402 flip-flops (14,080 and 3,374 on the old hash); placed 49.4%, WNS +0.7 ps ideal clocks; global route after its repair -7.6 ps SS / hold +1.8 ps FF; detailed route 0 violations; repair round 1 from -3.9 ps SS / -2.2 ps FF hold (282 cells), round 2 from -8.3 ps FF hold (15 cells); fill stage's SRAM flavour step changed nothing (every SRAM pin after its target); final +11.6 ps SS / hold +10.0 ps FF; check_targets passes every item: utilization 50.9%, SLVT 12.8%, hold buffers 6.10%, insertion 338.3 ps, skew 56.8 ps (281.5 to 338.3 ps), B0 forecast 0.89%, latency 9; make scan-shift: nhr_level PASS (5 chains), nhr_adjacency and wewak_nhr FAIL (no final database)"
level_route_13,nhr_level,signoff whole run (project tree),func,11.6,,9.9,,0,3212.2,22472,50.9,"level_signoff_22 (signoff run signoff/nhr_level.toml -j 4 --record): SIGNOFF PASS, 28 passed, frozen/antenna/rebuilt/levels/faults not applicable, record wrote 16 figures to runs/signoff.csv (first run on this RTL); setup +11.6 SS / +81.6 TT / +113.8 FF, hold +25.4 SS / +9.9 FF, shift setup +2,891.7 / +3,147.3; IR 0.529%, DRC 0, port skew 19.3 ps, clock slew 35.9 ps, power 52.0 mW"
adjacency_route_16,nhr_adjacency,"detailed routing (make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=8, stopped after the stage)",func,7.7,0.0,-0.9,,0,3037.1,18626,54.3,"0 router violations after the 34th iteration (131 min); scratch extraction of 5_2_route.odb: setup +7.7 SS / +90.3 FF, hold +3.5 SS / -0.9 FF, 5 pins over the transition limit; check_targets --database 5_2_route.odb: insertion 345.6 ps pass, skew 89.5 ps FAIL, utilization 54.3%, SLVT 14.6%, hold buffers 1.96%, B0 forecast 2.68%; repair rounds, fill and views not built"
b0_level_15,nhr_level,"B0 ECO (make b0-nhr_level THREADS=4 B0_AFTER_A0=0, on level_route_13 and level_signoff_22's parasitics)",func,7.0,0.0,5.0,,0,,,,"round 1: 227 drivers upsized, 33 nets split; round 2: 21 upsized, 4 split; round 3 routed with 0 violations; B0 final (flow timing): setup +7.0 SS / +114.2 FF, hold +19.7 SS / +5.0 FF, 0 pins over the transition limit (worst 119.9 ps); no B0 sign-off, checks-b0 or scan-shift-b0 run"
b0_level_15,nhr_level,signoff whole run,func,7.0,,5.0,0,0,3224.8,22523,51.0,"level_b0_signoff_11 (signoff run signoff/nhr_level_b0.toml -j 4 --record, in the project tree, at 5edb242): SIGNOFF PASS, 29 checks; setup +7.0 SS / +81.3 TT / +114.2 FF, hold +19.7 SS / +10.2 TT / +5.0 FF, IR 0.538%, DRC 0, router violations 0, 1.34% changed by sign-off's count; record wrote its 17 figures to runs/signoff.csv. scripts/check_targets nhr_level --revision b0 --build build/b0: PASS (utilization 51.0%, SLVT 12.8%, hold buffers 6.11%, insertion 337.3 ps, skew 55.7 ps). make scan-shift-b0: the level shifts all 5 chains (3402 flip-flops); the adjacency and the top fail for lack of a B0 database"
level_route_13,nhr_level,fill again (make abstract-nhr_level THREADS=4 at 5edb242),func,11.6,0.0,10.0,,,,,,"fill stage run again after the SRAM clock flavour floors were mended (sta::worst_slack read as ps): 0 swaps as before, final.odb and the views up to date by content, so level_signoff_22 and b0_level_15 stand"
