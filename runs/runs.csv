run,commit,stage,lanes,cells,std_area_um2,wns_ps,tns_ns,hold_ps,overflow,drc,utilisation,note
synth-l2-a,319522d,synthesis,2,70385,8622,+3,0,,,,,stock ABC script; LVT RVT SLVT; counting run for LANES
synth-l3-a,319522d,synthesis,3,86427,10401,,,,,,,stock ABC script; LVT RVT SLVT; counting run for LANES
place-a,319522d,detailed placement,2,69661,9016,-202,-26.6,not run,not run,not run,0.527,ripple carries in the image add and lane partial products
synth-b,b8e3892,synthesis,2,95415,10666,+10,0,,,,,ABC delay script; LVT RVT
place-b,4b56591,detailed placement,2,,,-131,-4.1,not run,not run,not run,,single core reset flip-flop; image_acc squarer
place-c,4cb4c5e,detailed placement,2,107165,12017,-150,-1.6,not run,not run,not run,0.507,15 endpoints left in the image add of image_acc
place-d,4647137,detailed placement,2,107231,12003,+22,0,not run,not run,not run,0.507,image add split over two cycles; timing met at placement
cts-a,pre-5dbb6ce,clock tree,2,,,,,,,,,stock tree with SRAM pins connected: macro tree balanced by 62 delay buffers; flops at 530 to 673 ps; not repaired
cts-b,pre-5dbb6ce,clock tree and repair,2,,,-77,,+15 in session,,,,SRAM buffers; place-order chains; 8947 hold buffers; a fresh session read hold -111 ps (clock wire estimate at 51 ohm/um)
cts-c,5dbb6ce,clock tree and repair,2,,,-74,-0.81,+15,,,,chains by clock group; clusters 16 within 40 um; 1598 hold endpoints and 2021 hold buffers
grt-a,5dbb6ce,global route,2,,,,,,103 gcells,,,0.25 on M2 to M7; 67 extra iterations without converging; stopped; overflow from a 5-iteration probe
grt-b,54f4a5e,global route and repair,2,,,-48,-0.70,+2,0,,,0.10 on M5 to M7; no overflow; 128 hold buffers after repair
route-a,54f4a5e,detailed route (stopped),2,,,,,,0,14363 after 3 iterations,,decap and fill placed before routing; 25 min an iteration at 8 threads and 37 GB; stopped
route-b,6498a70,detailed route (not finished),2,,,,,,0,12623 at 40% of iteration 3,,fill after routing without decap; 14 threads; 31 to 37 GB; counts as route-a
route-c,eecb5e4 (probe),detailed route (probe on grt-b; stopped),2,,,,,,0,43823 after iteration 0,,7 threads; iteration 0 repeated route-b's count exactly; no report written after iteration 0; stopped for route-d
place-e,eecb5e4,detailed placement,2,107305,12031,+12,0,not run,not run,not run,0.501,target density 0.55 (was 0.70); fence for 45% flip-flop density (30.24 um)
cts-d,eecb5e4,clock tree and repair,2,,,+2,0,+11,,,,1945 hold endpoints and 1409 hold buffers; SRAMs at 371 to 458 ps against 463 mean
grt-c,eecb5e4,global route and repair,2,,,-46,-0.34,+10,0,,0.437 of rows,19 bins over 0.7 (was 144); worst path the register-file write decode
route-d,eecb5e4,detailed route,2,102512,12413,,,,0,0 after iteration 20,0.518,10 threads; 3 h 44 min; peak 38 GB; 32372 after iteration 0; report_stage on placement estimates +5 ps setup -1 ps hold
signoff-a,6891e6b,full sign-off run (func and shift at SS TT FF),2,102512,12413,-99,-7.96,-10,0,0 router markers; 4 pin shorts; 4 DRC markers,0.518,SIGNOFF FAIL; after stale pending rows are removed the open checks are routing drc lvs grid ir slack electrical clocks gatesim; power 74.6 mW; VDD drop 0.81%
signoff-b,f5a18a1,full sign-off run again with the open rows of signoff-a,2,102512,12413,-99,-7.96,-10,0,as signoff-a,0.518,SIGNOFF OPEN: 20 passed (record within 2% of runs/signoff.csv); open gatesim grid routing ir drc lvs slack clocks electrical
place-f,678899c (work tree),detailed placement,2,,,+19,0,not run,not run,not run,,pins off the M5 straps; die-edge rows removed; fanout limit 24; slew margin 20%; the clock tree step was stopped when the row under the notch was found without its VSS rail
place-g,678899c (work tree),detailed placement,2,,,+21,0,not run,not run,not run,0.505 stitched,as place-f with the row under the notch cut at the notch corner
cts-e,678899c (work tree),clock tree and repair,2,,,-1,0,-27,,,,18 clock leaves split at 45 um; chain heads on the ungated clock; 201 hold buffers; one scan input left at -27 ps
grt-d,db33845,global route and repair,2,,,-42,-0.43,+2,0 before repair; 1 gcell over by one after,,,repair estimate -10.9 ps before the reroute; 188 buffers for slew and fanout
eco-a,db33845 (work tree),ECO on route-d,2,,,-2 (estimate),-0.002 (estimate),+5 (estimate),,not run,,repair on signoff-b SPEF: 1294 buffers; incremental global routing did not finish in 35 min; full global routing then detailed routing stopped at 30% of its first iteration
route-e,db33845,detailed route (not finished),2,,,,,,,2683 after iteration 5,,14 threads; 29808 11134 9849 4201 3060 2683; violations along the west and south edges of the register-file fence
eco-b,80a9abc,ECO on route-d,2,,,-2 (estimate),-0.002 (estimate),+5 (estimate),469 gcells (allowed),16238 at 70% of iteration 0,,incremental global routing with no adjustment: 2179 nets in under a minute; detailed routing routed the whole block again and was stopped
place-h,ffce0f8 (scratch copy),detailed placement (probe),2,,,+21,0,not run,not run,not run,,register-file region INCLUSIVE instead of EXCLUSIVE: placement identical to place-g; stopped in the clock tree step
place-i,7bf0929 (scratch copy),detailed placement (probe),2,,,+20,0,not run,not run,not run,,write-multiplexer cone (2048 cells) in the fence group; fence 38.88 um (3.1% of the core); 7 bins over 0.7 near the fence (max 0.79) against 9 (max 1.00) in place-g
place-j,49e60d2,detailed placement,2,108605,12085,+16,0,not run,not run,not run,0.503 stitched,fence group of the flip-flops and 2425 write-logic cells (38.88 um; 3.1% of the core); 474 repair buffers joined it; anchor row for the placer's check (a first try without it stopped on DPL-0008 for 44 fence cells in the fence's top row)
cts-f,49e60d2,clock tree and repair,2,,,+1,0,-35,,,,18 clock leaves split; 290 buffers joined the fence; 2101 hold endpoints and 106 hold buffers (RSZ-0064); hold TNS -44.6 ns; worst hold m_axis_tready to u_axis_out.m_axis_tvalid
grt-e,49e60d2,global route and repair,2,,,-40,-1.29,-4,0,,,-113.9 ps before repair (sequencer select tree to the multiplier operands); a first try stopped in setup repair on GRT-0229 (usage 65535); setup repair without buffer removal: 45 endpoints left; 1 hold buffer (RSZ-0064)
route-f,49e60d2,detailed route (stopped),2,,,,,,0,27480 after iteration 1,,14 threads; 50738 then 27480; 22550 of the 24419 listed violations over the fence and 10 um round it; stopped in iteration 2
place-k,e861fdc (scratch copy),detailed placement (probe),2,,,+6,0,not run,not run,not run,,5 threads; fence at 30% of its members (47.52 um); no 5.4 um bin over 0.70 over the fence and 10 um round it; 2457 nets cross the fence edge
place-l,49e60d2 (scratch copy),detailed placement (probe),2,,,+14,0,not run,not run,not run,,5 threads; flip-flops alone in a 30.24 um fence and no fanout limit (as route-d); 8 bins over 0.70 and 1 over 0.85; 3105 crossing nets
place-m,49e60d2 (scratch copy),detailed placement (probe),2,,,+18,0,not run,not run,not run,,5 threads; place-j with the 3862 read-side cells that the flip-flops drive in the group (49.68 um); 34 bins over 0.70 and 16 over 0.85; 3836 crossing nets
cts-g,e861fdc,clock tree and repair,2,,,-0.5,-0.45 (one endpoint),+11,,,,placement at 8 threads equal to place-k (+5.53 ps and the same fence figures); 22 clock leaves split; 1802 hold endpoints and 1834 hold buffers; 135 buffers joined the fence
grt-f,e861fdc,global route and repair,2,,,-28,-0.24,+10,0,,,-70.7 ps before repair; setup repair without buffer removal; 36 hold buffers; worst path coef_q to a multiplier register in lane 1
route-g,e861fdc,detailed route,2,104814,12571,,,,0,0 after iteration 19,0.521,14 threads; 1 h 47 min for the stage; peak 39.7 GB; 30917 7447 6606 1498 668 387 ... 8 6 6 0; 18 west-edge pin shorts to VSS cleared by iteration 19; 562307 fill cells
signoff-c,a201389,full sign-off run (func and shift at SS TT FF),2,104814,12571,-47,-1.47,-9,0,drc passes (139 of 693 windows),0.521,SIGNOFF FAIL: routing drc lvs grid ir pass their items and fail only on their stale open rows; placement fails on the placer's region check (30 fence members in the fence's top row); open slack clocks electrical; power 74.6 mW; IR VDD 0.81% VSS 0.78%; own checks 4 passed 1 failed (register-file write -31.7 ps)
signoff-d,cf3f4d1,full sign-off run again with the stale open rows removed,2,104814,12571,-47,-1.47,-9,0,drc passes,0.521,SIGNOFF OPEN: 25 passed; open placement (tool: the placer's region check) slack clocks electrical; record within its limits of runs/signoff.csv
synth-c,a70494f (work tree),synthesis,2,96722,,,,,,,,SLVT views in the lists and SLVT kept from mapping; same cell count; drive strengths differ on 3893 netlist lines
place-n,a70494f (work tree),detailed placement,2,108727,12161,+19.67,0.00,,,,,core inset by one row round the L; macros on the first grid line inside it; image-stream pins 115.7 to 155.9 um; 460 SLVT cells (0.4%)
cts-h,a70494f (work tree),clock tree,2,,,,,,,,,stopped: the leaf step estimated parasitics for every candidate and was too slow
cts-i,a70494f (work tree),clock tree,2,,,-22.66,-0.127,+13.6,,,,6 leaves moved; spoiled: the script was edited while it ran; database not used
cts-k,a70494f (work tree),clock tree,2,,,,,,,,,grouped repeaters; spoiled: the script was edited while it ran; database not used
cts-l,a70494f,clock tree,2,,,-26.32,-0.184,+13.45,,,,6 leaves and 33 clock gates moved; one repeater for 11 late leaves; 1830 hold buffers; 6 threads for the tree probe copy and 8 for this run
cts-v0,a70494f (probe),tree and global route without repair,2,,,-305.6,-129.1,-101.6,,,,stock tree with grouped far sinks; clk arrivals p5 427.7 p95 485.5 max 547.5 ps
cts-v1,a70494f (probe),tree and global route without repair,2,,,-305.6,-129.1,-101.6,,,,as cts-v0 with -balance_levels: no change
cts-v2,a70494f (probe),tree and global route without repair,2,,,-367.5,-135.9,-106.4,,,,as cts-v0 with -distance_between_buffers 50; p5 421.1 p95 503.4 max 522.9 ps
cts-v3,a70494f (probe),tree and global route without repair,2,,,-289.9,-112.6,-97.9,,,,as cts-l; p5 430.9 p95 484.2 max 527.9 ps
grt-g,a70494f,global route,2,,,-78.74,-0.397,+10.02,0,,,on cts-l; -194.65 ps and hold -63.70 ps before repair; worst path launched at 543.8 ps from a leaf moved onto a delay-chain net
cts-m,a70494f (probe),clock tree,2,,,-13.74,-0.022,+12.93,,,,as cts-l with the root's delay chains left out of the candidates
grt-h,a70494f (probe),global route,2,,,-127.08,-0.909,-4.71,0,,,on cts-m; -131.37 ps before repair; not used
extract-a,a70494f (probe),extraction on route-g,2,,,,,,,,,a DEF written after extract_parasitics kept 253 of 183205 patch rectangles: extraction stays out of the session that saves the database
eco-c,a70494f (probe),ECO repair on route-g without routing,2,,,-10.26 (estimate),-0.016 (estimate),+8.01 (estimate),,,,463 new or changed cells; before repair -47.04 ps and hold -13.41 ps on the extracted block
route-h,a70494f,detailed route,2,,,,,,0,46581 after iteration 2 (stopped),,on grt-g at 14 threads; 67854 46145 46581; 31462 of 33203 listed markers within the fence and 10 um round it; stopped after 51 min before its ECO round; peak 41.1 GB
place-o,f0009cd (work tree),detailed placement,2,,,+19.67,0.00,,,,,fence members legalised with one site of padding each side: 17 bins over 0.70 and 3 over 0.85 (densest 0.92) over the fence and 10 um round it
place-p,f0009cd (work tree),detailed placement,2,,,+19.67,0.00,,,,,two sites of padding: 11 bins over 0.70 and none over 0.85 (densest 0.75); place-n had 20 and 9 (0.99)
cts-n,9e2bd48,clock tree,2,,,-23.65,-0.160,+14.67,,,,on place-p; 22 far or late leaves and 29 clock gates moved; no repeater kept
grt-i,9e2bd48,global route,2,,,-61.25,-0.581,-4.79,0,,,on cts-n; -116.81 ps and hold -23.31 ps before repair; worst path a lane write enable into a register-file entry
route-i,29c8239,detailed route,2,,,,,,0,34097 after iteration 1 (stopped),,on grt-i at 14 threads; 54955 34097; 26544 of 28504 listed markers within the fence and 10 um round it; global-route demand 6.4% over grt-f (M5 +26%; M7 3.9x); stopped after 51 min before its ECO round; peak 40.5 GB
cts-o,119227f (probe),clock tree,2,,,-29.22,-0.246,-8.20,,,,on place-p; stock tree with grouped far sinks; no leaf or gate moves
grt-j,119227f (probe),global route,2,,,-11.81,-0.063,+8.13,0,,,on cts-o; -96.20 ps before repair; demand 1534606 as grt-i: the moves cost setup but not demand
route-j,8fe5503 (probe),detailed route (2 iterations),2,,,,,,0,21450 after iteration 1,,on grt-j at 14 threads; 44119 21450; 19089 of 21329 listed markers within the fence and 10 um round it; most at its west edge
dpl-a,a837fa8 (probe),detailed placement (probe),2,,,,,,,,,place-p's global placement and repair; each adopted buffer moved to its loads before legalisation: 0 of 3131 members moved more than 5 um (without the move 1823; 127 of the 463 adopted buffers stood outside the fence)
dpl-b,9ff5bcf (probe),detailed placement (probe),2,,,,,,,,,fence_legalise on a bad input (the move to the loads left out): stopped with 2132 of 3594 members moved more than 5 um
place-q,9ff5bcf (work tree),detailed placement,2,,,+19.67,0.00,,,,,8 threads; no fence member moved more than 5 um in any legalisation; 5.4 um bins over the fence and 10 um round it: 2 over 0.70; none over 0.85 (densest 0.77); 2456 nets cross the fence edge
cts-p,9ff5bcf (work tree),clock tree and repair,2,,,-14.65,-0.036,+14.76,,,,26 leaves split and 48 far-sink buffers; 1872 hold buffers; 111 buffers joined the fence
grt-k,9ff5bcf (work tree),global route and repair,2,101656,,+4.38,0.00,+10.10,0,,,before repair -62.50 ps; demand 1471317 (route-g's grt-f 1440887; grt-j 1534606); wirelength 1031200 um; 3711 fence members
route-k,aef0d4c,detailed route and ECO round (in signoff-e),2,,,-43.13 before the round; +10.41 estimated after,-1.517 before the round,-11.53 before; +8.06 estimated,0,0 after iteration 11; ECO route 0,,14 threads; 30261 6163 5355 578 155 52 41 41 2 2 2 0 in 67 min; 168 ECO cells and 421 nets; ECO route 5168 300 135 17 3 3 0; then stopped on ODB-0269 (unsubstituted report path in the retry wrapper); nothing of the round saved; peak 44.0 GB
signoff-e,aef0d4c,full make signoff from a clean checkout,2,,,,,,,,,stopped in the routing stage (route-k); place-q cts-p and grt-k reproduced byte for byte; the scratch fill on its routed block then stopped on DPL-0050 (no SLVT fillers)
route-l,63beca5,detailed route and ECO round (in signoff-f),2,105424,12608,-12.7 (sign-off),-0.073 (sign-off),+7.9 (sign-off),0,0 after iteration 11; ECO route 0,0.523,14 threads; same iterations as route-k; ECO -43.13 to +10.41 ps estimated (168 cells; 421 nets); ECO route 5168 300 135 17 3 3 0; antenna 0; stage 98.8 min; peak 43.5 GB; 544493 fillers; taps left PLACED by the round
signoff-f,63beca5,full make signoff from a clean checkout,2,105424,12608,-12.7,-0.073,+7.9,0,drc passes,0.523,SIGNOFF FAIL: 24 passed; failed placement and electrical only on stale open rows; open slack (setup at SS -12.7 ps on 10 register-file read paths) and clocks (clock slew 188.85 ps at TT on 4 pins); die area goal 65785 passes; own checks: floorplan fails (taps PLACED); register-file slack fails (read -12.7 ps; write +10.1); scan shift; four-state and notch pass
signoff-g,9dc07ae (build of signoff-f),full signoff run on signoff-f's build with the stale rows removed,2,105424,12608,-12.7,-0.073,+7.9,0,drc passes,0.523,SIGNOFF OPEN: 27 passed; open slack (setup at SS -12.7 ps on 10 endpoints) and clocks (clock slew 188.85 ps at TT on 4 pins); the open rows match what fails
cts-q,working tree of the clocking change (probe),clock tree and repair,2,,,-14.65,-0.043,,,,,far register sinks of branch nets split off as well: 38 nets split and 63 far-sink buffers (cts-p: 26 and 48)
grt-l,working tree of the clocking change (probe),global route and repair,2,,,+1.91,0.00,+5.89,0,,,on cts-q; demand 1470648 (grt-k 1471317); no register more than 45 um from the driver of its clock net (17 in signoff-f's final database)
measure-a,d47b1f9 (build of signoff-f),flow extraction and timing of signoff-f's routed database (probe),2,,,-12.68,-0.073,+7.94,,,,spef.tcl then both corners: the same worst setup and endpoint as sign-off; the first round's estimate (+10.4 ps) read 23 ps high on the nets it rebuilt
eco2-a,d47b1f9 (build of signoff-f),repair on measure-a's extraction without routing (probe),2,,,+15.23,0.00,+8.01,,,,setup margin 15 ps: 63 cells resized; 1 buffer and 1 hold buffer inserted; estimate only
ecotest-a,working tree of the ECO loop (probe),ECO loop logic with both routers stubbed (probe),2,,,+10.06,0.00,+8.01,,,,one round allowed on signoff-f's routed block without fill: 32 cells and 87 nets; the loop extracted again and stopped; the second extraction is of unrouted nets and is no figure
route-m,a367044,detailed route and ECO rounds (in signoff-h),2,105337,12604,+7.23,0.00,+6.90,0,0 router violations,0.523,12 iterations 30383 to 0 in 67 min; ECO round 1 on the extraction -33.55 ps setup and +3.40 ps hold (4 slew violators): 123 cells and 316 nets to 0 violations; round 2 -1.07 and +0.90: 29 cells and 73 nets to 0; round 3 +7.23 and +6.90 met; stage 138 min at 14 threads; peak 45.6 GB
signoff-h,a367044,full make signoff from a clean checkout,2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF FAIL: 26 passed; slack and clocks failed only on their open rows (nothing failed under them); every measured item passed: clock slew 50.3 ps at TT; port skew 45.5 ps; IR 0.81%; power 74.6 mW; own checks 7 passed (register-file read +7.2 ps and write +11.1 ps); 3 h 19 min
signoff-i,588a154 (build of signoff-h),make signoff with every open row removed; stages up to date by content,2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF PASS: 28 passed; not applicable frozen antenna rebuilt levels faults record; figures equal to signoff-h's
release-1.0,588a154 (build of signoff-h),signoff run --release on the build of signoff-h,2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF PASS: 29 passed (record 15 of 15 compared with runs/signoff.csv); not applicable frozen antenna rebuilt levels faults
model-a,1bc2022 (database of signoff-h),hand-off views rewritten on the final database and read back,2,105337,12604,,,,,,,timing models with derates annotated and clock-to-output arcs set to measured late and early arrivals: 444 port checks within +1.0 and -0.2 ps of the netlist at SS (+0.7 and -0.2 at TT and FF) against a bar of +2 and -25 (wrapper of b2b77be); release 1.0's models 443 443 and 444 of 444 outside at SS TT FF (up to +81.0 ps); abstract 1710 obstruction rectangles on M1 to M9 (was 107091 with implant layers); no shape outside the outline in either GDS
signoff-j,b2b77be,full make signoff from a clean checkout (release 1.1),2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF PASS: 29 passed; record 15 of 15 compared with runs/signoff.csv; not applicable frozen antenna rebuilt levels faults; own checks 7 passed 0 failed; every database from synthesis to final.odb byte for byte that of signoff-h and the GDS equal but for its record dates; route stage 129 min peak 44.5 GB; views models within +1.0 and -0.2 ps of the netlist at SS TT FF; abstract 1710 obstruction rectangles; 3 h 16 min
release-1.1,b2b77be (build of signoff-j),signoff run --release on the build of signoff-j,2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF PASS: 29 passed (record 15 of 15 compared with runs/signoff.csv); not applicable frozen antenna rebuilt levels faults; 1184 s
estimate-a,ac90e4e (database of signoff-j),power estimate on the final database,2,105337,12604,,,,,,,flow/scripts/power_estimate.tcl with sign-off's TT extraction and workload activity: standard cells 8.856 mW against sign-off's 8.873 (-0.2%); 8.738 mW at the tree stage and 6.134 mW at detailed placement (ideal clocks) of the same flow
cts-q1,ac90e4e (databases of signoff-j),clock tree,2,,,-9.0,,-10.2,,,,BUFx4 and BUFx8 below the root and no balancing loads: tree-stage estimate 8.506 mW (clock 2.59) against 8.738 (2.82); 94 ps between neighbouring registers of one branch; hold repair stopped with 54 buffers; not kept
cts-q2,ac90e4e (databases of signoff-j),clock tree,2,,,-6.0,,-10.3,,,,as cts-q1 with clusters of 30 within 50 um: 8.394 mW (clock 2.46); setup skew 362 ps against 284; hold repair stopped with 124 buffers; not kept
cts-q3,ac90e4e (databases of signoff-j),clock tree,2,,,-6.8,,+12.7,,,,no balancing load cells (431 in signoff-j): 8.582 mW (clock 2.67); setup skew 280 ps; 1736 hold buffers; kept
place-q48,ac90e4e (databases of signoff-j),detailed placement,2,,,+21.2,0,,,,,repair fanout limit 48 in place of 24: 1565 buffers in place of 2370; 5.950 mW with ideal clocks against 6.134
place-q96,ac90e4e (databases of signoff-j),detailed placement,2,,,+21.5,0,,,,,repair fanout limit 96: 1141 buffers in place of 2370; 5.879 mW with ideal clocks; kept
cts-q48,ac90e4e (placement of place-q48),clock tree,2,,,-5.1,,-8.3,,,,cts-q3's setting: 8.450 mW; hold repair stopped with 142 buffers; not kept
cts-q96,ac90e4e (placement of place-q96),clock tree,2,,,-9.8,,+12.4,,,,cts-q3's setting: 8.328 mW (clock 2.67 combinational 3.68); 1724 hold buffers; kept
cts-q96r,ac90e4e (placement of place-q96),clock tree,2,,,0.0,,-19.2,,,,RVT clock buffers: 8.210 mW (clock 2.51); insertion delay 496 ps against 420 and setup skew 349 ps; hold repair stopped with 224 buffers; not kept
vt-a,ac90e4e (database of cts-q96),Vt swap without timing,2,,,,,,,,,every flip-flop to RVT 8.233 mW and every clock cell to RVT 8.183 mW against 8.328; not kept
grt-q96,ac90e4e (database of cts-q96),global route,2,,,-3.3,0.0033,+10.2,0,,,cts-q3 and fanout 96 after global-route repair; signoff-j at that stage +1.9 and +5.9
cand-a,ac90e4e with SRAM clock gates in the wrappers,global route,2,,,-48.2,0.523,+9.8,0,,,a clock gate on each SRAM's chip enable with cts-q96's settings: tree stage +1.3 / -30.8 ps and 8.214 mW standard cells with its own workload activity (SRAM Liberty power 2.3 mW against 28.2); after global route -48.2 ps on m_axis_tready to u_axis_out's head-gate enable; not kept
cand-b,ac90e4e with SRAM clock gates in the wrappers,global route,2,,,-29.6,0.047,+10.0,0,,,as cand-a with balancing loads: tree stage 8.337 mW +5.4 / -34.6 ps; after global route -29.6 ps on the same path; not kept
model-range,b2b77be (views of signoff-j),views read back at other slews and loads,2,105337,12604,,,,,,,all 444 checks within the bar at 1.1 times the SDC driver's input slews and 1.75 times the SDC loads at SS TT FF; 37 outside at 1.25 times the slews; 60 outside at twice the loads; 287 outside at 320 ps on every input (up to +62.9 ps)
signoff-k,ac90e4e,full make signoff from a clean checkout; stopped in the routing stage's second ECO round,2,,,-57.8,1.10,+6.8,0,0 router violations after the first route and the first ECO route,,no balancing loads and fanout limit 96: databases to global placement byte for byte those of signoff-j; global route -3.3 / +10.2 ps; first detailed route -73.7 / -7.4 ps on the extraction; ECO round 1 313 cells and 780 nets; round 2 read -57.8 ps on 94 endpoints (register-file read address into the lanes) and its setup repair stopped on RSZ-0074; 2 h 7 min
signoff-l,7536c6d,full make signoff from a clean checkout; ended in its routing stage's third ECO round when its session ended,2,,,-64.5,,-10.2,0,0 router violations after the first route,,no balancing loads and fanout limit 24: databases to the stitched placement byte for byte those of signoff-j; tree stage -6.8 / +12.7 ps; global route +2.1 / +10.1 ps; first detailed route -64.5 / -10.2 ps on the extraction (signoff-j -33.6 / +3.4); ECO round 1 293 cells and 706 nets with an estimate of -2.0 / +8.1 ps; round 2 read -58.7 / +7.1 ps and its setup repair stopped on RSZ-0074 and was repeated without buffering (33 cells); no sign-off result; balancing loads restored in 4ece770
rel11-cts,b2b77be,make cts from a clean checkout (release 1.1),2,,,,,,,,,release 1.1 rebuilt through the tree stage on the machine of signoff-m: 1_synth.odb to 8_cts.odb byte for byte those of signoff-m
vt-b,4ece770 (database of signoff-m),Vt swap without timing on the final database,2,,,,,,,,,every LVT cell of one class swapped to RVT and the workload estimated with sign-off's TT extraction: 8.856 mW unswapped; clock cells 8.742; flip-flops 8.758; all other cells 8.711; at most 0.36 mW for all together before any timing cost; not kept
signoff-m,4ece770,full make signoff from a clean checkout (release 1.2),2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF PASS: 29 passed; record 15 of 15 compared with runs/signoff.csv; not applicable frozen antenna rebuilt levels faults; own checks 10 passed 0 failed; databases to 8_cts.odb byte for byte those of rel11-cts; routing stage step for step that of signoff-j (first route -33.55 / +3.40 ps; ECO rounds 123 and 29 cells); power 74.637 mW of which standard cells 8.873; views models within +1.0 and -0.2 ps of the netlist at SS TT FF and within the bar at the range edge; route stage 127 min peak 44.3 GB; 3 h 7 min
release-1.2,4ece770 (build of signoff-m),signoff run --release on the build of signoff-m,2,105337,12604,+7.2,0,+6.9,0,drc passes,0.523,SIGNOFF PASS: 29 passed (record 15 of 15 compared with runs/signoff.csv); not applicable frozen antenna rebuilt levels faults; 1271 s
cand-c,4ece770 with SRAM clock gates in the wrappers (release 1.2 flow),tree stage,2,,,,,,,,,gates taken for the SRAM pins' place as unloaded sinks of the tree builder: 74 delay buffers against 46 (a chain of 19 on the north row) and the registers' mean arrival 396.7 to 434.8 ps at SS; port reference 145.1 ps after the head-register gate against 78.5; m_axis_tready to the gate -110.6 ps and hold -522 ps (SS) before repair; repair stopped on ODB-0445; SRAM pin slew 291 ps from ICGx1; not kept
cand-d,bff840e less the final tap rule (taps against the mean of all scan flops at SS and FF),global route,2,,,-9.44,,+9.01,0,,,tree stage +0.75 / -47.7 ps with hold repair stopped on u_image write data (RSZ-0064; a far-leaf buffer before u_image's gate added 68 ps in an earlier build); global route -9.44 / +9.01 on a lane path; tree-stage estimate 8.491 mW standard cells and 2.32 mW SRAM Liberty power with the gated netlist's own activity; not kept
cand-e,bff840e,global route,2,,,-0.35,0.000,+10.05,0,,,SRAM gates off the tree and tapped at their input registers' arrival at SS and FF as ICGx4 beside their pins; tree stage +0.85 / -36.1 ps; global route before repair -67.55 / -17.96 and after -0.35 ps on one lane endpoint with hold +10.05; tree-stage estimate 8.533 mW standard cells; SRAM Liberty 2.32 mW; block 48.4 mW with the stated 37.5; the flow of the release 1.3 commit
gate-proofs-a,bff840e,make gate-proofs,2,,,,,,,,,axis_in and axis_out equal to release 1.2 on every output and register after a reset (k-induction at depth 24): both pass; both self-tests fail with a base-case counterexample
model-b,191a755 (database of signoff-m),views stage and read-back with table models,2,,,,,,,,,every data input timed at its SDC driver's slew and at 5 to 320 ps and every output from 1 fF to its limit (SS 50.7-51.5 fF; TT 77.3-79.2; FF 92.0-92.1): 444 checks within +1.5 / -0.7 ps at ten points of the range at SS TT FF; release 1.2's models 368 outside at 320 ps and 50 fF; planted short hold tables caught; views stage 818 s at 4 threads
mutant-proofs-b,bff840e,make mutant-proofs (JOBS 4),2,,,,,,,,,16 of 16 runs give their expected verdict (proofs of survivors 0 1 8 92 103 pass; every self-test fails with a counterexample); sequencer proof 491 s
ci-n,bff840e,.ci/run on a clean clone with an empty HOME and THREADS 4,2,,,,,,,,,6 passed 0 failed in 906 s
signoff-n,bff840e,full make signoff from a clean checkout (release 1.3 candidate),2,,12606,-7.7,0.008,+4.3,0,drc passes,,SIGNOFF FAIL: 26 passed; failed slack (setup -7.686 ps at SS on u_sequencer.iss_dst_b[5] to g_lane[1].u_lane.g_mult[1].x_im[12]; 1 of 14386 endpoints) and clocks (port skew 82.0 ps at SS; 12 of 139 clk port registers over; lane 0's reset copy latest) and record (power_mw 48.548 against 74.637); databases to 9_global_route.odb byte for byte those of cand-e; detailed route 0 violations after 13 passes; ECO rounds -65.62 to -7.73 to -11.90 to -7.69 ps (estimates +10.0 to +10.2 each); power 48.548 mW with SRAM Liberty 2.348 and standard cells 8.700; IR 0.40 / 0.47%; clock slew 54.7 ps at TT; gate-level simulation 24 of 24; routing stage 167 min peak 45.4 GB
loss-a,bff840e (databases of signoff-n),extraction of the first detailed route and its paths against global route,2,,,-65.6,,,,,,77 endpoints below 0 at SS on the first route: 55 lane operand registers (x_re x_im) from u_sequencer.iss_dst_a/b and 17 register-file entries from the lanes' wr_en_b; worst path launched 89 ps after its capture at global route (485.2 against 396.4 ps) and 89 ps after at first route (445.1 against 355.6); data path +71 ps on the read multiplexer's long nets (_071398_ 10.9 to 15.6 fF); signoff-n's tree stage put port registers up to 125 ps after the registers' mean at SS
p2,7fd4f09 (on signoff-n's 7_stitched.odb; scripts copied before the run),tree stage and global route,2,,,-4.17,0.007,+10.13,0,,,SRAM gates through BUFx8 tap buffers with each trial net estimated again; 2 of 10 delay buffers of the ungated tree removed (ungated mean 467.4 to 434.2 ps against 439.2 gated at SS); port registers 422.9 to 460.1 ps at SS and 0 over 25 ps (signoff-n: 23 and up to +125); one leaf moved; tree stage +0.90 / +11.31 ps; global route before repair -59.34 / +1.83 and after -4.17 / +10.13 on a lane multiplier path with no overflow; read addresses launch at 423.1 against 427.0 ps (signoff-n 470.3); earlier attempts of this probe overlapped in one folder and one read a script edited during the run and are not counted
model-c,eafcf9b scripts on signoff-n's final.odb,views stage and read-back,2,,,,,,,,,clock ports keep their driving cell while the model is written and the driver's delay into the model pin is taken out of the clock arcs (clk 21.0 / 23.3 ps at SS): 444 checks within -0.2 / +0.9 ps at SS TT FF and 0 outside at s320_lmax; before the change the same database gave 110 outside at SS (43 clk input setup and 67 output hold checks up to +3.1 ps) and 68 at TT; planted short hold arcs caught
ci-o,eafcf9b,.ci/run on a clean clone with an empty HOME and THREADS 4,2,,,,,,,,,6 passed 0 failed in 911 s
signoff-o,eafcf9b,full make signoff from a clean checkout (release 1.3),2,,12501,+21.7,0,+9.7,0,drc passes,,SIGNOFF FAIL only on record (power_mw 48.633 against the recorded 74.637 as the release intends): 28 passed; databases to 7_stitched.odb byte for byte those of signoff-n and 8_cts.odb and 9_global_route.odb those of p2; detailed route 0 violations after 13 passes; first route -85.00 / -4.59 ps; ECO round 1 at a margin of 30 ps (482 cells 1188 nets) estimated +30.03 and read -31.21; round 2 at 50 ps (2154 cells 5195 nets) estimated +49.75 and read +21.74 / +9.66; routing stage 154 min peak 44.5 GB; port skew 29.9 ps at SS; clock slew 54.0 ps at TT; IR 0.47%; power 48.633 mW with SRAM Liberty 2.348 and standard cells 8.785; own checks 9 passed 1 failed (views-readback: m_axis_tready hold +4.6 ps at SS); make signoff 3 h 45 min
record-1.3,eafcf9b (build of signoff-o),signoff run --record on the build of signoff-o,2,,12501,+21.7,0,+9.7,0,drc passes,,SIGNOFF PASS: 28 passed; 13 figures written to runs/signoff.csv (power_mw 48.633; setup 0.021737 ns; hold 0.009656 ns)
release-1.3,eafcf9b (build of signoff-o; runs/signoff.csv of record-1.3),signoff run --release on the build of signoff-o,2,,12501,+21.7,0,+9.7,0,drc passes,,SIGNOFF PASS: 29 passed; record 15 of 15 compared with runs/signoff.csv; not applicable frozen antenna rebuilt levels faults; 1157 s
model-d,5e05739 on signoff-o's final.odb,views stage and read-back,2,,,,,,,,,59230 plain delays widened (up to 31.94 ps before derating); 444 checks within the bar at SS TT FF with m_axis_tready hold +0.2 ps (release 1.3's views +4.6 at SS +3.1 at TT +2.4 at FF; cause one OA211x2 whose fastest state the SDF reader could not match); planted short hold arcs caught; views-range not run in this probe
function-14,93ebd7f with the port_edges case,signoff run --only lock design bench coverage mutants,2,,,,,,,,,SIGNOFF PARTIAL with 5 passed and none failed: bench 16 of 16 with 12 runs; 18604 cycles a sample; lines 99.3% and branches 97.5%; mutants 27 of 30 and 18 of 20 caught; survivors 0 1 8 92 104 (release 1.3's draw with the register file's reset copy renumbered from 103); 347 s at 6 jobs
port-edges,93ebd7f and two older RTL copies,Verilator build of the bench outside the sign-off with run port_edges,2,,,,,,,,,BENCH PASS on 93ebd7f; RTL before the mends fails at the reset-edge trial (DROP_COUNT 1 where 0 expected and the output stream stops at beat 2048); 93ebd7f with IMAGE_COUNT counted at the end of the last column pass fails the three reads with the sink held (count 1 2 3 read as 2 3 4)
lanes3-bench,93ebd7f with LANES 3 as the top's default,Verilator build of the bench outside the sign-off,3,,,,,,,,,FIGURE cycles_per_sample 16300 from the workload run; port_edges collisions backpressure malformed saturation lite_reset both_reset reset_sweep integration pass; axil and core_reset fail only where they read the lane count from PARAM (3 against the case's 2)
proofs-14,93ebd7f,make mutant-proofs and make gate-proofs,2,,,,,,,,,MUTANT PROOFS PASS: every proof passes and every self-test fails with a counterexample (sequencer 1481 s; 24 min 42 s at 4 jobs beside the flow); gate proofs passed with the reset pin of axis_in held high (axis_in and axis_out equal to release 1.2; both self-tests fail)
early-14,93ebd7f (7_stitched.odb of signoff-p),signoff run --early and the floorplan check's self-test on the stitched database,2,97838,,,,,,,0.507,SIGNOFF PARTIAL with 5 passed and none failed (29000 timed endpoints; 4 exceptions); floorplan check passes with die and core on the frozen 324.00 x 203.04 um L; self-test catches every planted fault including a die and core 4.32 um narrower (size) and scaled to 0.9 (util); 0.6% SLVT; four-state check of the synthesized netlist passes
signoff-p,93ebd7f (moved to ae32656 during detailed routing),make signoff from a clean checkout (release 1.4); stopped at 18:42 UTC in the first ECO round,2,97838,,-74.72,,+2.15,0,0 router violations,0.507,not completed: tree stage -0.52 / +10.93 ps with 14 clk port registers over 25 ps from the mean (worst s_axis_tready 33.8 ps); global route +0.94 / +10.03 ps with no overflow; detailed route 168 min to 0 violations after 15 iterations (33306 after the first); first route -74.72 / +2.15 ps on the flow's extraction; ECO round 1 at a margin of 30 ps estimated +30.04 / +10.03 with 521 cells and 1299 nets and its reroute stopped at 70% of the second iteration with 5877 violations (11342 after the first) since the rounds and the sign-off could not end within the session; no routed database GDS views or sign-off figures
ci-p,ed7575d,.ci/run on a clean clone with an empty HOME and THREADS 4,2,,,,,,,,,6 passed 0 failed in 2058 s; its first 16 min shared the cores with run signoff-p's routing
vt-lef,b1e5e47,LEF comparison of the kit's LVT RVT and SLVT flavours of each standard cell,,,,,,,,,,all 424 pairs (212 LVT cells against their RVT and SLVT twins) have the same size and the same pin and routing-obstruction shapes; only the implant layers (LVTN/RVTN/SLVTN and P) differ
vt-a,b1e5e47 (p_10_routed_first.odb and its extraction from signoff-p),repair_timing -setup -sequence vt_swap at a margin of 10 ps on the first route with its extraction at SS and FF,2,,,+10.51,0,+2.15,,,,from -74.72 ps and TNS -2.615 ns (158 endpoints) to an estimated +10.51 ps in 47 s with 111 cells changed to SLVT and one cell resized and one pin swap; no cell flop; the first try without global_route -start_incremental crashed in the global router's callback (signal 11)
eco-v,b1e5e47 (p_10_routed_first.odb of signoff-p),the ECO round with its threshold step (eco.tcl of f5caafe) up to detailed routing on signoff-p's first route and extraction,2,,,+10.51,0,+10.03,,,,round 1: 111 cells changed flavour only and keep their wires; 18 slew buffers and 62 hold buffers (56 hold endpoints) and 1 resized cell; 81 new or changed cells and 165 nets to route again against 521 and 1299 in signoff-p's round 1; estimate +10.51 / +10.03 ps; detailed routing left out of the probe
loss-a,b1e5e47 (9_global_route.odb and first route of signoff-p),global routing again with the stage's settings and the worst first-route path timed on its estimate; wire capacitance of a sample of signal nets on the estimate and on the extraction,2,,,-23.57,-0.230,,,,,worst path u_sequencer.iss_dst_b[6] to g_lane[1].u_lane.g_mult[1].x_im[8]: +8.7 ps on the estimate and -74.7 on the extraction; clock skew between its registers -53.5 and -52.9 ps; its data path 80 ps longer on the extraction (OAI21x1 load 12.2 to 17.2 fF and 92 to 125 ps); over 232 sampled nets the extracted wire capacitance is 0.93 of the estimate (1.00 over 39 nets above 5 fF) so the loss is no capacitance scale; wire resistance not compared
signoff-q,f5caafe (RTL of 93ebd7f),make signoff in signoff-p's clone with stages 1 to 9 reused by their content stamps (release 1.4),2,103784,12531,+9.96,0,+9.41,0,0 router violations,,SIGNOFF FAIL with 28 passed and clocks failed: clock slew 66.421 ps at TT against 60 on u_image_acc.read_q[32] and read_q[20] (one 30 fF leaf net that also feeds two far buffers); detailed route 172 min to 0 violations after 15 iterations (same counts as signoff-p); ECO stage 91 min: one round with 111 cells to SLVT and 81 new or changed cells and 165 nets rerouted (3555 576 500 22 3 1 1 0 violations) then met at +9.96 / +9.41 ps with the estimate 0.55 ps off; port skew 30.2 ps; IR 0.50%; power 48.76 mW with standard cells 8.92 mW (leakage of all instances 1.40); record passed; 3.3% SLVT
cslew-b,f07ae3a (final.odb of signoff-q and sign-off's TT extraction),slew and arrival of every pin on the failing leaf nets at TT; register clock pins over 45 ps; setup and hold slack through the slow registers at SS and FF,2,,,,,,,,,the two pins over 60 ps are u_image_acc.read_q[32] (66.4 ps) and g_lane[1].u_lane.g_mult[1].x_re[11] (60.5 ps; read_q[20] reads 26.4 ps); 22 register clock pins over 50 ps on 7 leaf nets; the old_gclk leaf carries 3.4 kOhm over 25 um; the slow registers keep at least 26.6 ps of setup at SS and 13.5 ps of hold at FF; tree buffer inputs read up to 133 ps (no limit applies to them)
cslew-fail,ce485c4 (10_routed.odb of signoff-q and the clock stage's first extraction),clock_slews.tcl at TT on the database before the clock ECO,2,,,,,,,,,stops with an error on 2 of 6508 register clock pins over 60 ps (66.4 and 60.5 ps): the check fails on a database that breaks the limit
signoff-r,ce485c4 (RTL of 93ebd7f),make clock-eco and make clock-rounds then make signoff in signoff-q's clone with stages 1 to 10 reused by their content stamps (release 1.4),2,103831,12535,+10.19,0,+10.07,0,0 router violations,,SIGNOFF PASS with 29 passed; own checks 10 passed 0 failed; clock ECO 65 min: 8 leaf buffers on 7 nets for 22 register clock pins over 50 ps at TT and 15 nets rerouted (397 239 240 0 violations) after which setup read +1.55 and hold -9.73 ps; ECO rounds stage 75 min: 2 flavour changes and 30 hold buffers and 78 nets rerouted (263 164 161 2 0 violations) then met at +10.18 / +10.07 ps with the estimate 0.27 ps off; clock slew 51.9 ps at TT (0 of 6508 over 60); port skew 30.0 ps; IR 0.49%; power 48.77 mW with standard cells 8.93 mW (leakage 0.11; all instances 1.40); record passed; 3.3% SLVT
signoff-s,70225ec (RTL of 93ebd7f),make signoff in a fresh clone with an empty build folder at THREADS 8 and ROUTE_THREADS 14 (release 1.4); ended during the clock ECO stage by the end of the working session,2,,,+9.96,0,+9.41,0,0 router violations,,"started 08:35 UTC; synthesis to global route 69 min; detailed route 11231 s (peak 39.9 GB); ECO rounds 6289 s (one round then met at +9.96 / +9.41 ps; peak 43.5 GB); every database from 1_synth.odb to 10_routed.odb byte for byte the same as signoff-r's build (cmp); no clock stages, finish, views, sign-off verdict or own checks"
function-ready,c07f2d6 with port_edges extended by the resets around the rise of s_axis_tready,signoff run --only lock design bench coverage mutants,2,,,,,,,,,SIGNOFF PARTIAL with 5 passed and none failed: bench 16 of 16 with 12 runs; 18604 cycles a sample; lines 99.3% and branches 97.5%; mutants 27 of 30 and 18 of 20 caught; survivors 0 1 8 92 104 as in function-14; 397 s at 8 jobs
ready-early,"c07f2d6 with the new port_edges case and sequencer.sv line 381 comparing the clear count with 8'hFE, in a scratch clone",signoff run --only lock design bench,2,,,,,,,,,"bench 15 of 16: port_edges fails (ERROR cycle 172484: read 0x0014: expected 00000000 got 00000001, after the second reset first seen low at 257 cycles; then the output stream stops) and the other eleven runs pass"
ready-late,"c07f2d6 with the new port_edges case and sequencer.sv line 381 setting the core ready in the first grid cycle, in a scratch clone",signoff run --only lock design bench,2,,,,,,,,,"bench 15 of 16: port_edges fails (ERROR cycle 191698: read 0x0014: expected 00000001 got 00000000, after the second reset first seen low at 258 cycles) and the other eleven runs pass"
