run,date,commit,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,note
slice_place_sd5_a,2026-12-22,36dd0c3,lsu_slice,4_place,-13.5,-25,2.1,,,7442,22504,"145.368 x 95.04 um outline; 55.5% utilization; floorplan check failed on width grid and utilization; ideal clocks"
slice_place_sd5_b,2026-12-22,eae70bb,lsu_slice,4_place,0.0,0,2.1,0,,7484,22584,"148.608 x 95.04 um outline; 54.6% utilization; worst setup +56.9 ps; overflow from global route estimate; ideal clocks"
top_place_sd5_a,2026-12-22,00c6454,pessac_lsu,4_place,,,,,,,,"stopped in check_placement: DPL-0011 padding on u_slice2 and u_slice3, no row at y = 0"
top_place_sd5_b,2026-12-22,00c6454,pessac_lsu,4_place,,,,,,,,"stopped in check_supplies: PSM-0069, 12 cells under the keep-out without a rail"
top_place_sd5_c,2026-12-22,00c6454,pessac_lsu,4_place,-3914.2,-26795135,4.0,472474,,66427,62702,"design area includes the four slices; 307.368 x 230.31 um die; spine band 72.0%; scan_en buffered as a chain (-1082.9 ps without it, RTL path from u_coalesce.started); overflow after 5 extra global route iterations, M6 at 112%; ideal clocks"
top_place_sd5_d,2026-12-22,00c6454,pessac_lsu,4_place,-1295.2,-3061028,4.1,465984,,66323,62737,"design area includes the four slices; scan_en rebuilt as a three-level tree; worst paths: slice scan_en budget (-1295.2 ps) and RTL path u_coalesce.started to iss_ready (-1081.9 ps); spine band 71.2%; overflow after 5 extra global route iterations; ideal clocks"
top_place_rtl_fa3782a,2026-12-22,fa3782a,pessac_lsu,4_place,-1277.5,-862636,3.5,,,66172,60177,"scratch copy with the top flow scripts of 03:20, before the scan_en tree; worst functional path iss_store to iss_ready -684.7 ps (scan_en aside, separate timing session); spine band 70.4%; ideal clocks"
top_place_sd5_e,2026-12-22,90f16f6,pessac_lsu,4_place,-1354.3,-1462761,4.2,,,,59623,"worst paths are the slices' scan_en pins; worst functional path u_issue.entry_uniform to iss_ready -642.8 ps and iss_valid into the request entries -526.9 ps (scan_en aside); spine band 70.1%; overflow not measured; ideal clocks"
top_place_sd5_f,2026-12-22,a31cc69,pessac_lsu,4_place,-1318.3,-728304,4.9,,,66160,59870,"worst paths are the slices' scan_en pins; worst functional path iss_store to iss_ready -711.0 ps, then line_out_data and ret_data outputs -283 and -244 ps, ret_ready -280 ps, C into the request entries -247 ps, T1 into the replay queue -163 ps (scan_en aside); spine band 70.5%; overflow not measured; ideal clocks"
slice_cts_sd5,2026-12-22,90f16f6,lsu_slice,5_cts,0.0,0,0.2,,,7981,26948,"insertion 338.4 ps and skew 68.3 ps over 5205 registers at SS; SRAM clock pins lead the mean register by 21.2 to 43.5 ps; 2967 hold cells 302.8 um2; placement parasitics"
slice_groute_sd5,2026-12-22,90f16f6,lsu_slice,6_groute,-71.7,,-3.8,381,,8010,27229,"after repair on global routes; overflow of the first global route after 3 congestion passes, kept with -allow_congestion; 3244 hold cells 331.1 um2, 7.8% of cell area; global route parasitics"
slice_route_sd5_a,2026-12-22,90f16f6,lsu_slice,6_route,,,,381,514,,27229,"stopped in detailed routing after iteration 8 (21363, 7014, 6185, 1749, 1020, 753, 611, 563, 514 router violations); no routed database; global route overflow kept with -allow_congestion; M5 carries 35 mm of wire against 116 mm on M3"
top_place_rtl_base,2026-12-22,a31cc69,pessac_lsu,4_place,-1318.3,-728304,4.9,,,66160,59870,"spine RTL of a31cc69 rebuilt at ba13f2a on 2 threads; reproduces top_place_sd5_f; functional worst -711.0 ps iss_store to iss_ready, functional TNS -499378 ps (scan_en aside); spine band 70.5%; ideal clocks"
top_place_rtl_ready,2026-12-22,ba13f2a,pessac_lsu,4_place,-1285.1,-496433,4.2,,,65681,57548,"working-copy RTL on ba13f2a: registered readiness per request kind, one offset register, 4-bit outstanding counts, replay-queue payload written into the free entry; 46754 spine cells at synthesis; functional worst -347.5 ps iss_offset to entry_uniform, iss_store to iss_ready -338.0 ps, functional TNS -387428 ps (scan_en aside); spine band 67.5%; overflow not measured; ideal clocks"
top_place_rtl_t1,2026-12-22,1a4fc36,pessac_lsu,4_place,-1357.8,-498718,4.0,,,65813,57292,"registered T1 writes (dirty and pseudo-LRU rows, miss-table entry, line-out messages), load table written from its own input register, four-phase APB handshake; 47148 spine cells at synthesis; slice views rebuilt in this tree; functional worst -295.2 ps line_out_data outputs, then iss_mask to entry_uniform -272.1 ps and iss_store to iss_ready -263.2 ps, functional TNS -150190 ps over 1358 endpoints (scan_en aside); spine band 69.8%; ideal clocks"
top_place_rtl_c,2026-12-22,f8e308b,pessac_lsu,4_place,-1273.1,-216636,4.0,,,65645,56478,"as top_place_rtl_t1 with the replay-queue room test and split-store flag registered at C and the T1 results selecting precomputed load and store-set counts; 46847 spine cells at synthesis; functional worst -344.2 ps iss_mask to entry_uniform, then line_out_data -281.2 ps, T1 kind into the issue readiness and replay-queue flags -259 to -226 ps, ret_data -252.9 ps, iss_store to iss_ready -246.8 ps; functional TNS -137607 ps over 1207 endpoints (scan_en aside); spine band 67.2%; ideal clocks"
top_place_h60,2026-12-22,7a26514,pessac_lsu,4_place,-1286.8,-623894,5.7,94556,,65465,57616,"design area includes the four slices; 307.368 x 250.29 um die, 60.21 um spine at 47.0%; side pins in the spine stretch first (1054 west and 627 east beside slices); port registers fenced at their edges; overflow after 5 extra global route iterations, M4 86% and M2 82%; ret_data +228 ps, line_out_data +189 ps, iss_ready -91 ps, functional worst -208 ps u_issue.ready_load (scan_en aside); floorplan check 73 of 74 (two M4 pins 6 nm past the spine edge); ideal clocks"
top_place_h80,2026-12-22,caa2c69,pessac_lsu,4_place,-1370.0,-798528,-5.4,6060,,65508,57910,"307.368 x 270.27 um die, 80.19 um spine at 35.2%; 571 west and 144 east pins beside slices; overflow after 5 extra global route iterations, M2 68% and M4 71%, rest over the west slices; worst functional endpoint u_miss.message_line -269 ps (place stage report); floorplan check 74 of 74; ideal clocks"
slice_route_sd5_b,2026-12-22,b0b40fb,lsu_slice,6_route,-54.5,,-8.0,467,6377,,,"rebuilt on a new machine, NUM_CORES=8; tree 338.5 ps insertion and 68.4 ps skew, 2971 hold cells; WNS and hold at global route after repair; stopped in detailed routing after iteration 2 (20579, 6533, 6377 violations, about 25 minutes an iteration); overflow from data SRAM read nets routed over the macros to transpose write selects placed in the pockets under the transpose banks"
top_place_m80,2026-12-22,82a72a9,pessac_lsu,4_place,-1366.1,-486614,-6.8,5355,,65473,56498,"merged RTL of top_place_rtl_c and the 80.19 um spine of top_place_h80; slice views of the first slice placement; functional worst -297.0 ps iss_mask to u_issue.offset_held, then entry_uniform -274.9 ps, ready_store -189.6 ps, T1 into the issue set counts and the replay queue -140 to -178 ps; functional TNS -36744 ps (scan_en aside, separate timing session); spine 35.0%; overflow after 5 extra iterations, 1389 spine horizontal and 3426 over the two west slices; floorplan check 74 of 74; ideal clocks"
slice_route_sd5_c,2026-12-22,9e0cd24,lsu_slice,6_route,-14.7,,-0.2,71,38,,,"soft placement blockages over the pockets under the transpose banks; 22586 cells placed; tree 349.2 ps insertion and 67.6 ps skew, 2489 hold cells (6.0%); WNS and hold at global route after repair; detailed routing stopped in iteration 12 (stubborn tiles) with 38 violations after 11 iterations; no routed database"
top_place_rtl_u,2026-12-22,82e2dc3,pessac_lsu,4_place,-1303.5,-286050,4.4,,,65889,57806,"uniform-offset test registered beside the pins, T1 decision on replay-queue data inputs, store-set registers selected by d_store_done; 47064 spine cells at synthesis; functional worst -337.7 ps queue_valid to the C register, iss_mask to accepted_uniform -56.9 ps, iss_store to iss_ready -298.0 ps; functional TNS -160607 ps over 1522 endpoints (make top-functional); spine band 71.0%; ideal clocks"
top_place_rtl3_a,2026-12-23,f83564f,pessac_lsu,4_place,-1368.7,-496093,3.1,,,8577,55582,"T1 lookups and the dirty and pseudo-LRU row registered a cycle ahead from the line at C, one-hot replay select, slice way and entry chosen by kind; 80 um spine; 46303 spine cells at synthesis; functional worst -181.4 ps iss_store to iss_ready, T1 families within -44.7 ps, line_out_data -102.1 ps, rd_mask -81.9 ps; functional TNS -25271 ps over 657 endpoints (make top-functional); spine band 34.8%; ideal clocks"
top_place_rtl3_b,2026-12-23,572b5f5,pessac_lsu,4_place,-1376.6,-543016,2.9,,,8539,55443,"as top_place_rtl3_a with the replay eligibility registered, the return ready-queue head and line-out head registered, load-table slots set one edge after acceptance, iss_store selecting last in the issue flow control and the rows reset from a local copy; 46602 spine cells and 12893 flip-flops at synthesis; functional worst -177.5 ps ret_ready to u_return.launch_id (synthesis shared the two queue reads), iss_store to iss_ready -132.5 ps, ret_ready to beats_waiting -95.8 ps, tag SRAM to load_outstanding -72.8 ps; functional TNS -10120 ps over 350 endpoints against -58155 ps over 687 for 9fdf064 in the main build; spine band 34.6%; ideal clocks"
top_route_a,2026-12-23,9fdf064,pessac_lsu,6_groute,-1918.7,,-187.9,32227,,,57098,"merged RTL of 9fdf064 on the 80.19 um spine; placed functional WNS -214.6 ps, TNS -58200 ps over 688 endpoints (make top-functional); H-tree taps within 1.2 ps at SS and 1.1 ps at FF; leaf trees on the early views of the global-routed slice: insertion 458.4 ps and skew 92.1 ps at SS, 2913 hold cells (3.2%), hold -47.1 ps at FF after the tree; global route after 5 extra iterations with overflow at x below 30 um (16365 spine, 8936 over the west slices) and above 270 um; WNS and hold at global route before repair (scan_en timed at one cycle); repair stopped, no detailed routing"
top_place_px_a,2026-12-23,cafdc89,pessac_lsu,4_place,,,,,,,,"working copy of cafdc89 with side pins on every M4 and M6 track of the spine stretch (none beside a slice), edge bands at 30% density (38.9 um wide) and the scan_en multicycle in the flow SDC; global placement diverged (GPL-0305) in its timing-driven iterations; no database"
top_route_b,2026-12-23,cafdc89,pessac_lsu,6_groute,-397.8,,-191.2,20114,,,57549,"working copy of cafdc89 with side pins on every M4 and M6 track of the spine stretch (none beside a slice, committed in the floorplan script since) and the scan_en multicycle of 47af831 in the flow SDC; placed at SS with the flow SDC -230.4 ps, TNS -90040 ps; after the tree -54.6 ps, TNS -823 ps, hold -30.0 ps at FF, 2907 hold cells (3.1%), insertion 458.4 ps and skew 92.1 ps on the early slice views; global route after 5 extra iterations, overflow 1698 over the west slices, 13935 in the spine below x = 30 um and 3613 above 270 um; WNS and hold at global route before repair; no detailed routing"
slice_route_sd5_d,2026-12-23,2b83a18,lsu_slice,6_route,,,,71,21,,,"detailed route from the global-routed database of slice_route_sd5_c, NUM_CORES=8, -droute_end_iter 14; 21 violations after iterations 12 and 13; stopped at 40% of the stubborn-tiles iteration 14; no routed database; the stage now stops after iteration 13"
top_route_c,2026-12-23,5696bcf,pessac_lsu,6_groute,-96.6,,-76.1,38795,,9561,,"RTL of aa3f155 with the select between iss_store and iss_ready moved beside its pins, a 10% global-route reserve on M4, M6 and M7, and the tree stage estimating every net (it had read the drawn tree's SPEF over the estimate, which left all other nets with pin loads only); placed -139.8 ps, TNS -30320 ps over 509 endpoints (functional, scan_en aside, the same); after the tree with setup and hold repair -48.0 ps, TNS -1017 ps, hold +1.2 ps at FF, 5241 hold cells (5.6%), insertion 545.1 ps and skew 111.4 ps at SS on early slice views; 4642 hold cells in the two edge bands; global route overflow 38795, nearly all in the edge bands; WNS and hold at global route before repair; after repair and a second global route -198.3 ps and hold -14.2 ps, legalization having moved cells up to 46 um (wire length +7%); no detailed routing"
slice_route_sd5_e,2026-12-23,7a19dd2,lsu_slice,6_final,-42.6,-552,-0.8,71,21,4213,,"detailed route from the global-routed database of slice_route_sd5_c, NUM_CORES=8, iterations 0 to 13: 21 violations; a rerouting round of the 23 nets named took the count to 889 and was stopped; final stage on the first pass: extracted insertion 352.2 ps and skew 73.3 ps at SS, hold cells 2751 (6.7%); GDS and four views written; area is cell area without fillers"
slice_signoff_b,2026-12-23,51f207f,lsu_slice,signoff,-42.6,-552,-1.1,,21,4213,,"whole sign-off of slice_route_sd5_e: SIGNOFF FAIL with routing, ir, drc, lvs, slack, clocks and electrical failing, 20 checks passing; the first run (slice_signoff_a) also failed gatesim (bench resets without an edge) and structure (test_mode unread), both fixed"
top_place_rtl4,2026-12-23,40ffbe7,pessac_lsu,4_place,-201.2,-2496,2.2,,,8604,56148,"spine units reset from their own registered copies of the core reset, head pop formed without the hole takes and selecting the request entries last, flush resource test registered, load-table decrement registered, C line summed for both kinds of head; 80 um spine; 46946 spine cells at synthesis, 12913 scan flops; functional worst -201.2 ps iss_store to iss_ready (iss_store buffered to ten loads and the shared select loaded 60 um into the spine), iss_store to ready_load -145.3 ps, divergent_offset to c_line -70.4 ps, tag SRAM to set_count -62.8 ps; functional TNS -2496 ps over 86 endpoints (make top-functional) against -30320 ps over 509 for aa3f155 in the main build; spine band 34.9%; ideal clocks"
slice_eco_a,2026-12-23,eeb7ef9,lsu_slice,6_eco,5.7,,5.0,,1469,,,"repair after extraction on the routed slice of slice_route_sd5_e with its SPEF: 7 slew buffers, 31 resized cells, 80 hold buffers, 745 nets rerouted; WNS and hold after the repair on the SPEF with the changed nets estimated; detailed router 9708 then 1469 violations, stopped in iteration 2 by DRT-1231 on an untouched pin; no database written"
top_place_rtl4_b,2026-12-23,5215f74,pessac_lsu,4_place,-189.1,-4564,2.9,,,8603,56156,"RTL of 40ffbe7 with the select's other loads split off by a buffer placed among them; functional -189.1 ps (iss_store to iss_ready), TNS -4564 ps over 136 endpoints, against -201.2 ps and -2496 ps over 86 in top_place_rtl4; the split buffers stand among their far loads, so the select still drives 14 fF of wire to them, and the output buffer of iss_ready is not at its pin; tag SRAM read to the slice ports' op_valid -93.5 ps and divergent_offset to c_line -90.0 ps follow"
top_place_rtl5,2026-12-23,adcc097,pessac_lsu,4_place,-233.4,-5154,1.9,,,8651,56490,"RTL of adcc097 (late selects kept as modules in front of the readiness and store-set registers, registered T1 hit and op_valid select in each slice port, registered divergent line) with the place script of 9fd9c4e (select buffers removed, split buffers beside the select, iss_ready driven by a BUFx6f at its pin); 47311 spine cells at synthesis, 12954 scan flops; functional -233.4 ps finishing_id to ready_load, TNS -5154 ps over 145 endpoints (make top-functional) against -189.1 ps and -4564 ps over 136 in top_place_rtl4_b; iss_store to iss_ready -34.8 ps, tag read to op_valid, divergent_offset to c_line and to lru_row and dirty_row gone, set_count -19.6 ps; the kept first-beat select put the whole outcome logic in front of the readiness registers (-233.4 and -217.5 ps) and the divergent line step brought iss_valid into its carry chain (-147.0 ps); spine band 35.1%; ideal clocks"
top_route_d,2026-12-23,14fabb7,pessac_lsu,6_groute,-78.2,,-33.0,10845,,,,"placed database of top_place_rtl4_b (RTL of 40ffbe7); tree stage with a BUFx12 driver for every branch of the balance chains and the two clock gates of the port-fed input registers 30 ps ahead of the spine target; routed slice views; after the tree insertion 527.1 ps and skew 100.3 ps at SS, -44.7 ps, TNS -105 ps, hold +1.6 ps at FF, 4050 hold cells (4.4%); global route overflow 10845, 16546 of 18260 overflowing track-gcells at x below 30 um; repair at global route -157.2 to -16.5 ps and hold -50.3 to +5.0 ps, then -78.2 ps and hold -33.0 ps after legalization (up to 43 um) and the second global route; a first attempt with the early clock alone read insertion 645.2 ps and skew 217.9 ps and was stopped after the tree"
slice_eco_b,2026-12-23,14fabb7,lsu_slice,6_eco,6.1,,5.0,,,,,"repair after extraction on the routed slice of slice_route_sd5_e with far clock sinks moved (4), slew repaired with a 25% margin (61 misses found, 64 buffers), 31 setup endpoints and 85 hold buffers; 690 changed cells and 3332 beside them, 6851 nets rerouted; router 31754 then 4608 violations, stopped in iteration 2 by DRT-1231 on the same scan input as slice_eco_a; the restarted router read 35654 after its first iteration and was stopped; no database written"
slice_eco_c,2026-12-23,1fc43ac,lsu_slice,6_eco,6.1,,5.0,,,,,"repair after extraction on the routed slice of slice_route_sd5_e, NUM_CORES=4: same repair as slice_eco_b (61 slew misses, 64 buffers, 22 resized, 2 cloned, 85 hold buffers); unchanged cells locked in legalization, 173 cells changed, 36 pins under a wire split on a gcell line, 381 nets rerouted; pin_access found an access point for every pin; the detailed router in the same session read 734830 violations at 30% and 1162858 at 60% of iteration 0 and was stopped; no database written"
slice_eco_d,2026-12-23,a64e6ea,lsu_slice,6_eco,,,,,1875882,,,"pin access check and detailed route in sessions of their own on the placed database of slice_eco_c, NUM_CORES=4: check passed; router 734830 violations at 30% of iteration 0 as in slice_eco_c, 1875882 after it (49 minutes), then broken connectivity on 1292 nets and a segmentation fault; no DRT-1231; no database written"
slice_eco_e,2026-12-23,a64e6ea,lsu_slice,6_eco,,,,,652439,,,"probe: the repair stage of a64e6ea with the locking in legalization taken out (not committed), NUM_CORES=4: 760 cells changed, 35 split pins, 1589 nets rerouted, every pin with an access point; router 652439 violations at 30% of iteration 0, stopped; no database written"
top_route_d_final,2026-12-23,b387f31,pessac_lsu,6_final,-66.9,-1344,-37.7,,89759,9493,,"detailed route of the global-routed database of top_route_d, two iterations at 8 threads (137514 then 89759 violations; 33626 of the 43581 listed at x below 30 um, 8782 above 270 um); the west H-tree arm clk_arm_west has no wire (taken off in the repair at global route); final stage with extraction and merged GDS: WNS and hold from the flow's extraction on that layout, 5075 hold cells (5.5%); area is cell area without fillers"
top_signoff_d,2026-12-23,c915904,pessac_lsu,signoff,-66.9,,-24.2,,89759,,,"signoff run --only timing,layout on the routed top of top_route_d, stopped after 35 minutes before clocks, sdc, constrained and exceptions reported; placement, grid, macros, corners and power pass; parasitics and routing fail (clk, clk_arm_west and clk_arm_east open: the drawn tree does not reach the buffers' M1 pins), slack -66.9 ps setup at SS (59 endpoints), -24.2 ps hold at TT, 822 slew pins at SS, IR 59.5% VDD and 40.7% VSS at the die edges"
top_place_rtl5_b,2026-12-23,4a78a3e,pessac_lsu,4_place,-150.0,-4863,1.8,,,8664,56633,"RTL of 4a78a3e (first beat left to synthesis in front of the readiness registers, divergent line step through a kept select) with the place script of 9fd9c4e, tree of fc59316; 47340 spine cells at synthesis, 12954 scan flops; functional -150.0 ps finishing_id to ready_load, -147.7 ps queue_valid to ready_store, TNS -4863 ps over 230 endpoints (make top-functional) against -233.4 ps and -5154 ps over 145 in top_place_rtl5; iss_valid to divergent_line -76.2 ps, accepted_uniform to c_line -55.3 ps (47 endpoints), message_count to walk_pointer -47.5 ps; ret_ready to ret_last, launch_id, send_write and the store-set family gone; spine band 35.1%; ideal clocks"
top_place_rtl5_c,2026-12-23,8f48eb9,pessac_lsu,4_place,-123.4,-4324,2.3,,,,,"RTL of 8f48eb9 (finishing load beat count registered at T, replay queue free count in a register, walk states read the idle test one cycle late), floorplan and place scripts of fc59316; functional -123.4 ps over 140 endpoints (iss_valid to ready_store, ret_ready to ready_load -121.5, iss_valid to the divergent line -106.7 over 33)"
top_place_pins2,2026-12-23,16ebb73,pessac_lsu,4_place,-179.9,-6146,4.1,6918,,,,"trial, not committed: side pins on every second M4 and M6 track, 529 west and 316 east pins on each side beside the slices; flow SDC figure of the place stage; global route estimate after placement 6918 (6066 over the slices) against 593 on the placement of top_place_rtl4_b; rejected"
top_signoff_e,2026-12-23,6a89c6d,pessac_lsu,signoff,-66.9,,-37.7,,89759,9493,,"first whole sign-off run of the top, on a copy of the routed top of top_route_d (-j 3, 2 h 50 min): SIGNOFF FAIL, 16 checks pass; fail rtl, structure, crossings, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels, record; gatesim 24 of 24 and bench 16 of 16 on the routed netlist; drc on 174 of 868 windows"
flat_timing_e,2026-12-23,d6b5758,pessac_lsu,flat,-109.8,,-38.2,,,,,"flat timing of the routed top of top_signoff_e with the routed slice of slice_signoff_b, extracted both levels: func SS setup -109.8 ps, hold -18.3 ps; FF setup +73.9 ps, hold -38.2 ps; boundary setup -109.8 ps SS, boundary hold +47.0 ps FF over 4388 bits; clk insertion 456.9 ps and skew 121.1 ps over 33654 flip-flops; the three tree nets have no parasitics"
scan_top_routed_d,2026-12-23,d6b5758,pessac_lsu,scan_sim,,,,,,,,"scan shift simulation of the routed top netlist of top_route_d with the routed slice netlist: 21 chains, 33737 registers, PASS in 1049 s"
top_route_e,2026-12-23,bd2f288,pessac_lsu,6_groute,-78.7,,-4.3,10845,,,,"placed database of top_place_rtl4_b (RTL of 40ffbe7); tree drawn one path per segment and via; tree stage as top_route_d (insertion 527.1 ps, skew 100.3 ps at SS); repair at global route then a second round with slew margin 20%: first round -33.6 ps and hold -31.1 ps after legalization, second round 526 slew misses and 639 buffers, legalization up to 48 um, -78.7 ps and hold -4.3 ps; clk_arm_west lost its wires again in the repair and was drawn again (FLW-0103)"
top_route_e_final,2026-12-23,bd2f288,pessac_lsu,6_final,-127.3,-879,-23.9,,102398,9616,,"two detailed-router iterations (151522 then 102398 violations; 34779 of the 46453 listed at x below 30 um and 10507 above 270 um); flow extraction WNS -127.3 ps, TNS -879 ps at SS, hold -23.9 ps at FF; 5262 hold cells (5.6%); merged GDS"
top_signoff_f,2026-12-23,d6b5758,pessac_lsu,signoff,-127.9,,-26.2,,102398,,,"signoff run --only structure,crossings,routing,lvs,parasitics,slack,electrical,clocks,ir on the routed top of top_route_e: structure, crossings and parasitics pass (the drawn tree connected); lvs 583 shorts and no open; slack -127.9 ps setup at SS, hold -26.2 ps at FF; 158 slew pins at SS; IR 38.1% VDD, 19.6% VSS at 182 feed points a rail"
slice_route_sd5_f,2026-12-24,499a6d5,lsu_slice,6_final,-25.4,-204,0.7,71,1,4264,27221,"slice rebuilt from synthesis on a new machine, NUM_CORES=8; repair at global route with a 25% slew margin, 30 ps setup and 8 ps hold margins (global route figures +20.8 ps and -2.4 ps); detailed route iterations 0 to 13 left 1 violation (M2 spacing at the left edge of data SRAM 2); extracted insertion 353.7 ps, skew 76.2 ps; hold cells 7.73%; utilization 58.72%"
top_place_rtl5_d,2026-12-24,499a6d5,pessac_lsu,4_place,,,,,,,,"RTL of 8f48eb9 on the floorplan without the spine rows that abut the slices, edge bands at 40% density, early slice views of slice_route_sd5_f, NUM_CORES=4: global placement diverged (GPL-0305) after 3,710 iterations with its overflow between 0.78 and 0.90 from iteration 640 on; the rest of the spine was left at exactly the target density"
top_place_rtl5_e,2026-12-24,7cd7410,pessac_lsu,4_place,-109.7,-3770,2.2,,,8633,56359,"as top_place_rtl5_d with the edge bands at 55%: converged; spine utilization 35.3%; functional setup at SS -109.7 ps (u_tag_pipe.t_valid to u_issue.ready_load, 22 logic levels), TNS -3.77 ns over 208 endpoints"
top_place_rtl7_a,2026-12-24,a93d623,pessac_lsu,4_place,-156.6,-5542,2.4,,,8701,56952,"RTL of a93d623 (issue port, ret_ready and the store outcome at T choose last at the readiness registers by a one-hot code; ret_ready selects last at the return registers, launch state and load valid bits; divergent line held as upper bits, upper plus one and low bits) with the early slice views and the scripts of 8220bb2; make top-place and make top-functional at 4 threads, ideal clocks; functional -156.6 ps over 118 endpoints: fresh to c_line (25), c_final to ready_load -137.1, fresh to ready_store -91.8, tag read to the replay queue match -81.7; iss_valid and ret_ready families gone (worst pin slack +61.0 and +80.7 ps); spine band 35.6%"
top_place_rtl7_b,2026-12-24,479b63a,pessac_lsu,4_place,-105.4,-3680,2.1,,,8690,56793,"RTL of 479b63a (a93d623 plus a kept copy of the fresh flags for C and the readiness, a fresh head's line summed from the test register, the finishing beats registered at C and at T) with the early slice views and the scripts of 8220bb2; make top-place and make top-functional at 4 threads, ideal clocks; functional -105.4 ps over 228 endpoints: c_valid to ready_load, iss_store to fresh_copy -98.0, accepted_uniform to ready_store -86.9, iss_store to iss_ready -51.4, send_write to line_out_data -47.2 (46); fresh to c_line, c_final to ready_load and fresh to ready_store gone, tag read to queue_match -11.7; worst pin slack iss_valid +55.3, ret_ready +70.3 ps; spine band 35.5%"
slice_signoff_c,2026-12-24,7cd7410,lsu_slice,signoff,-25.4,-204,0.7,,1,4264,,"whole sign-off of slice_route_sd5_f with --record, -j 4: SIGNOFF FAIL, 19 checks pass; drc and lvs pass (their pending rows removed); open routing (1), slack, electrical (2 pins), clocks (86.6 ps at TT), ir (1.14%); gatesim fails 0 of 22 on a spine assertion at the first edge of random starts"
top_route_f,2026-12-24,499a6d5,pessac_lsu,6_groute,-49.9,-108,1.7,6644,,9369,,"placed database of top_place_rtl5_e (RTL of 8f48eb9); tree on the early views of slice_route_sd5_f: insertion 534.0 ps, skew 100.3 ps at SS, 3,177 hold cells (3.5%); global route after the tree 6,644 overflow, 5,970 in the spine at x below 30 um (752 estimated on the placed database); figures in WNS/TNS/hold are after the tree; after the two repair rounds at global route setup -86.0 ps and hold -10.5 ps (the second round inserted 857 slew buffers and legalization moved cells up to 40.6 um; FLW-0103 drew clk_arm_east again)"
top_route_g,2026-12-24,7cd7410,pessac_lsu,6_groute,-49.9,-108,1.8,6997,,9203,,"as top_route_f with 1,620 port buffers made delay cells in the tree stage: 1,557 hold cells after the tree (1.7%); global route after the tree 6,997 overflow; hold repair at global route again worked through the issue data registers (-48.7 ps) and the stage was stopped there; figures in WNS/TNS/hold are after the tree"
top_place_rtl8_a,2026-12-24,81bff29,pessac_lsu,4_place,-65.5,-726,2.0,,,8690,56729,"RTL of 81bff29 (park flag of C for the readiness from a kept flip-flop set by head_take, fresh copy selected by iss_store at its flip-flops, fresh entry counted as uniform in the readiness) with the routed slice views; make top-place NUM_CORES=4, 86 min on a shared machine, ideal clocks; make top-functional: 20 violating endpoints; iss_size to ready_store -65.5, iss_store to set_busy -61.4, iss_store to entry_valid -53.8, accepted_uniform to ready_load -46.1; c_valid to ready_load, iss_store to fresh_copy and accepted_uniform to ready_store no longer worst; spine band 35.5%"
slice_route_sd5_g,2026-12-24,0130df1,lsu_slice,6_final,-22.6,-23,3.8,,8,4121,25584,"one-hot store select register per data SRAM and far clock sinks moved to a nearer leaf (7 at the tree); router stopped after iteration 11 with 8 M4 shorts across data SRAM 2 (read data of SRAM 2 and the SRAM branch clock net delaynet_9_clk); insertion 339.6 ps, skew 62.6 ps; hold cells 8.45% (SRAM clocks lead by 12 to 27 ps, not 30); utilization 57.67%; figures are extracted, setup and hold as sign-off read them"
slice_signoff_d,2026-12-24,0130df1,lsu_slice,signoff,-22.6,-23,3.8,,10,,,"--only slack,clocks,electrical,ir,routing on slice_route_sd5_g: clocks and electrical pass (clock slew 23.8 ps at TT, no data slew over), setup -22.6 ps at one endpoint (op_entry_q to a staging clock-gate enable), routing 10 markers and 5 shorts over data SRAM 2, VDD drop 1.14% at transpose bank 1 unchanged"
top_place_rtl9_a,2026-12-24,0f855f6,pessac_lsu,4_place,-143.8,-1363,2.3,,,8706,57009,"RTL of 0f855f6 (iss_size and the offset hold in the readiness's one-hot code, store-set and queue-valid registers selected by the port at their flip-flops, C's view of the head for the readiness with a fresh head taken as uniform) with the routed slice views; make top-place NUM_CORES=4, 79 min, ideal clocks; make top-functional: 47 violating endpoints; launch_id to port2 rd_mask -143.8, accepted_id to ready_load -119.7, c_valid to ready_store -93.4, iss_store to iss_ready -63.6, launch_id to port0 rd_mask -41.8; worst pin slack iss_valid +129.3, iss_size +97.2, ret_ready +66.7; iss_size to ready_store and iss_store to set_busy and entry_valid no longer among the worst paths of their endpoints; spine band 35.6%"
top_place_rtl9_b,2026-12-24,c9128fc,pessac_lsu,4_place,-178.2,-6615,2.7,,,8711,56792,"RTL of c9128fc (rtl9_a plus a kept launch id for each slice port, a saturating free-slot count for the readiness, iss_ready on a select of its own and a direct release decode of the store set at T) with the routed slice views; make top-place NUM_CORES=4, 80 min, ideal clocks; make top-functional: 81 violating endpoints; send_write to line_out_data -178.2 (49), epoch to ready_load -116.2, tag read to ready_store -75.6 and to set_count -65.3 (through d_store_done in the one-hot codes), launch_id to port_id -12.6; iss_store to iss_ready +36.2, launch_id to rd_mask, accepted_id and c_valid to the readiness no longer among the worst; worst pin slack iss_valid +44.0, iss_store +23.8, iss_size +63.0, ret_ready +44.4; spine band 35.6%"
slice_signoff_e,2026-12-24,2888a2e,lsu_slice,signoff,-22.6,-23,3.8,,10,4121,,"whole sign-off of slice_route_sd5_g with --record, -j 4, 29 min: SIGNOFF FAIL, 23 checks pass; gatesim 22 of 22 with the spine's assertions qualified; drc passes; lvs fails on 1 short from the router shorts over data SRAM 2 (pending row added); open routing, ir (1.14%), slack (-22.6 ps at one endpoint)"
top_route_h,2026-12-24,c862a47,pessac_lsu,6_groute,-22.0,-47,-0.9,3559,,9334,56981,"trial on branch top100: 100 um spine (100.17 um, die 307.368 x 290.25) with the netlist of top_route_f (RTL 8f48eb9), routed slice views of slice_route_sd5_f, 4 threads; placed -141.8 ps (flow SDC); after the tree insertion 545.1 ps, skew 99.2 ps, tap spread 1.7 ps, 1,861 hold cells (2.0%); global route after the tree 3,559 overflow (6,644 on 80 um), 3,022 of it within 6 um of the west edge and 531 at the east edge; WNS/TNS/hold are after the tree; stopped after the first global route"
top_route_i,2026-12-24,46cfdc2,pessac_lsu,6_groute,-19.7,-34,-0.6,3,,9235,,"as top_route_h with the side pins spread evenly over the whole spine stretch (69% of the west tracks, 57% of the east); placed -101.1 ps (flow SDC, against -109.7 ps for the same netlist on 80 um); after the tree insertion 571.4 ps, skew 125.6 ps at SS (spine alone 120.6 ps, open), 1,603 hold cells (1.8%); global route after the tree 3 overflow; WNS/TNS/hold are after the tree; the repair rounds at global route were stopped before they finished"
top_place_rtl10_a,2026-12-24,2dd627d,pessac_lsu,4_place,-88.5,-201,2.5,,,8732,57169,"RTL of 2dd627d (kept send_write copies for each eighth of line_out_data, a registered sum of the waiting beats and the current epoch's beats in flight for waiting_dropped, d_store_done last in a two-way select at the store readiness and set flip-flops) with the routed slice views; make top-place NUM_CORES=4, 78 min, ideal clocks; figures from the placement log (make top-functional not run): 3 violating endpoints, ready_load -88.5, ready_store -84.0, accepted_uniform -28.4; line_out_data, set_count and port_id no longer violate; spine band 35.7%"
top_place_rtl11_a,2026-12-24,d6f70b7,pessac_lsu,4_place,-64.0,-482,2.6,,,8746,57153,"RTL of the tenth round with kept copies of ready_load, ready_store and receiving for the hole choice at C, on the 100 um spine with spread side pins, routed slice views of slice_route_sd5_g; make top-place NUM_CORES=4, 70 min, ideal clocks; make top-functional: 22 violating endpoints; miss-table stage and replay flags through base_ok into ready_load_copy -64.0 and ready_store_copy -44.5, tag read to queue_match -29.5 and set_count -21.9, iss_mask to accepted_uniform -28.0; the ready_load loop of rtl10_a (-88.5) is gone; spine band 28.4%"
top_cts_rtl11_a,2026-12-24,1fe1c8d,pessac_lsu,5_cts,-10.3,-10,-1.0,,,9341,,"tree stage on the placement of top_place_rtl11_a with the earliest and latest registers listed; insertion 565.7 ps, skew 112.3 ps at SS (latest: core reset synchronizer and APB core clk registers in the south channel, 546 to 566 ps; earliest: line-in capture, 453.4 ps, 30 ps lead by design); 1,688 hold buffers (1.8%); estimated wires"
top_cts_rtl11_b,2026-12-24,7536604,pessac_lsu,5_cts,-8.9,-9,-0.7,,,9287,,"as top_cts_rtl11_a with the 11 clk registers outside the spine band on a tree of their own, hung from the spine chain; insertion 533.5 ps, skew 82.8 ps at SS, 73.8 ps at FF; 1,399 hold buffers (1.5%); estimated wires"
top_place_rtl12_a,2026-12-24,bb43a60,pessac_lsu,4_place,-156.6,-4720,2.7,,,8733,57079,"rtl11_a plus base_ok as a late two-way select at each readiness flip-flop; make top-place NUM_CORES=4, 73 min, ideal clocks, figures from the placement log; c_valid through the store-set bookkeeping and u_store_done_open to ready_store_copy -156.6, finishing_valid to ready_load_copy -140.9, ready_load_copy to divergent_offset -122.1, tag read to set_busy -91.4; the serial selects add about 50 ps behind every outcome and the placement stretched the c_valid nets (12.75 fF, 165 ps slew); reverted"
slice_route_sd5_h,2026-12-24,14c9954,lsu_slice,6_final,0.0,0,2.6,,0,4075,25452,"staging merge and allocation decoded into registers of their own per entry, and SRAM branch buffers take their source only from drivers within 20 um across; make slice-route, slice-final and slice-views NUM_CORES=8, 2 h 22 min; detailed route 13,569, 3,315, 2,850, 307, 55, 26, 26, 0 violations (1 h 43 min); extracted WNS 0.0 ps at SS, hold +2.6 ps at FF; insertion 308.4 ps, skew 51.6 ps at SS; hold cells 7.65% (3,056 cells); utilization 57.33%; SRAM branch arrivals at placement 239.7 to 275.3 ps against a 254.3 ps target"
slice_signoff_f,2026-12-24,288a7ba,lsu_slice,signoff,1.4,0,3.6,,0,4075,,"whole sign-off of slice_route_sd5_h with --record, -j 4, 24 min: SIGNOFF FAIL, 23 checks pass; routing, lvs and slack fail only because their pending rows no longer cover a failure; ir open (1.14% at transpose bank 1); equiv passes against the RTL of 288a7ba"
slice_signoff_g,2026-12-24,288a7ba,lsu_slice,signoff,1.4,0,3.6,,0,,,"--only routing,lvs,slack on slice_route_sd5_h after the stale pending rows were removed: all three pass"
top_place_rtl11_p,2026-12-24,713a78c,pessac_lsu,4_place,2.8,0,,,,,,"probe outside the build chain: repair_timing -setup -setup_margin 5 -repair_tns 100 and legalization on the database of top_place_rtl11_a, 3 threads; WNS -64.0 to +2.8 ps, TNS -482 to 0"
top_place_rtl11_b,2026-12-24,fd447d0,pessac_lsu,4_place,0.0,0,2.6,,,8746,57152,"RTL of 713a78c (as top_place_rtl11_a) with setup repaired in the placement stage; make top-place NUM_CORES=4, 73 min, ideal clocks; before the repair -67.3 ps over 26 endpoints, after it +5.1 ps with the 5 ps margin (96 cells resized, 88 of them to LVT, 1 buffer removed); make top-functional: 0 violating endpoints; spine band 28.4%"
top_cts_rtl11_c,2026-12-24,2ca4e6a,pessac_lsu,5_cts,0.0,0,-2.0,,,9294,,"make top-cts NUM_CORES=4 on the placement of top_place_rtl11_b (RTL of the freeze) with the channel subtree (11 registers); tap inputs 185.9 to 186.5 ps at SS; insertion 533.5 ps, skew 72.3 ps at SS, 71.2 ps at FF; earliest the line-in capture registers (463.2 ps, 30 ps lead by design), latest the send_write copies of the miss table (533.5 ps); 1,284 hold buffers (1.4%); hold -2.0 ps at FF before routing; estimated wires"
top_check_rtl11_b,2026-12-24,2dc733b,pessac_lsu,4_place,,,,,,,,"make top-check on the placement of top_place_rtl11_b: first 71 of 74 items, failing on the north slice origins and the spine height because the check still held the 80 um spine; with the check set to the 100 um spine of the plan, 74 of 74 pass (13,036 of 13,036 flip-flops on a chain)"
top_route_j,2026-12-24,2ca4e6a,pessac_lsu,6_groute,5.3,0,-40.0,48,,,,"make top-groute NUM_CORES=4 on the tree of top_cts_rtl11_c (frozen RTL, 100 um spine); first global route 48 overflow (M2 15, M4 14, M3 6, M6 5, M7 5, M5 3), 1,210,552 um; before repair setup -53.9 ps and hold -40.0 ps on global-route parasitics; design rules repaired (228 buffers), setup repaired to +5.3 ps (105 cells resized); hold repair over 3,395 endpoints was still running when the run was stopped, so no database was written; the WNS column is after the setup repair and the hold column before the hold repair"
handoff_slice_a,2026-12-24,22a97e5,lsu_slice,handoff,,,,,,,,"make handoff-slice NUM_CORES=2 on the routed slice of slice_route_sd5_h, 11 min 56 s: GDS, abstract (equal to the views' abstract), Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at SS, TT and FF (equal to the final stage's but for the date), SDC of func and shift (read back); make handoff-top stops on the missing routed top; runs/checks.rst, Hand-off views"
slice_ir_probe_a,2026-12-24,dbed535,lsu_slice,probe,,,,,,,,"VDD solve of our own on the routed slice of slice_route_sd5_h with its grid rebuilt, the sign-off's resistances, powers and M5 sources: 1.14% as the grid stands (equal to slice_signoff_f), 0.58% with extra M5 pairs at half the pitch over the transpose banks (6 pairs), 0.38% at a quarter of the pitch (17 pairs); the half-pitch pairs were taken (commit c77b58f)"
top_place_k,2026-12-24,57e1bb2,pessac_lsu,4_place,0.0,0,2.8,,,8765,57405,"make top-place NUM_CORES=4, 84 min, frozen RTL, slice views of slice_route_sd5_h, grid of the floorplan; port register bands stopped at the edge bands; ideal clocks"
top_cts_k,2026-12-24,f4ae253,pessac_lsu,5_cts,-12.4,-12,1.3,,,9294,,"make top-cts NUM_CORES=4, 18 min, on top_place_k; drawn tree nets with their extraction in every estimate, SDC read after the balance; insertion 440.9 ps, skew 105.5 ps at SS (67.5 ps at FF); 1,253 hold buffers (1.4%); estimated wires"
top_route_k,2026-12-24,f4ae253,pessac_lsu,6_groute,,,,1818,,,,"make top-groute NUM_CORES=4 on top_cts_k; the first global route (20 extra iterations, congestion not allowed) overflowed by 1,818 (M6 571, M2 451, M4 334) within 8 um of the west edge and the stage stopped there, as it now must; no database"
top_route_k_probe,2026-12-24,7147ad4,pessac_lsu,probe,-45.1,-397,-2.8,305,,,,"probe of the first global route of top_cts_k with 5 extra iterations and congestion allowed, estimate with the drawn nets' extraction, SDC read on it: overflow 305, hold -2.8 ps over 8 endpoints (iss_base inputs) against -40.0 ps over 3,395 in top_route_j, setup -45.1 ps over 29 endpoints before repair"
top_ir_probe_a,2026-12-24,cae9617,pessac_lsu,probe,,,,,,,,"VDD solve of our own on the placement of top_place_rtl11_b with the check's resistances, 57.2 mW a slice, 37.7 mW over the spine cells: 6.79% at the slices with the floorplan's grid; 1.57% with M6 over each slice laid out from its middle, M7 1.088 um at 5.4 um and M8, M9 2.0 um wide (runs/pessac_lsu_route.rst)"
top_rtl_a,2026-12-24,aa64b8e,pessac_lsu,signoff,,,,,,,,"signoff run --only rtl -j 3 on the tree of top_cts_rtl11_c (frozen RTL, synthesis of the freeze settings), own configuration naming its 1_synth.v and 5_cts.odb: 4,953 of 11,822 registers, 145 of 2,500 slice inputs and iss_ready differ; 1,894 RTL and 1,504 netlist registers unpaired; 922 s"
top_rtl_b,2026-12-24,aa64b8e,pessac_lsu,signoff,,,,,,,,"as top_rtl_a on the floorplan of a new synthesis with the register arrays mapped word by word (working tree before baa4db4, FSM pass still on), -j 1: 4,905 of 12,819 registers and 139 slice inputs differ; u_return.accepted_id recoded one-hot and unpaired; 533 s"
top_rtl_c,2026-12-24,baa4db4,pessac_lsu,signoff,,,,,,,,"as top_rtl_b with -nofsm as well (make top-floorplan NUM_CORES=3): 2,132 outputs, 13,232 of 13,243 registers and 2,500 slice inputs proved, 11 age-matrix diagonal bits on 64 random runs of 20,000 cycles without a difference; fails only on the stale pending row; 47,918 spine cells at synthesis; 523 s"
top_place_rtl11_c,2026-12-25,baa4db4,pessac_lsu,4_place,0.0,0,2.5,,,8766,57337,"frozen RTL with the synthesis settings of baa4db4; make top-place NUM_CORES=2, about 65 min, ideal clocks; before the stage's setup repair -70.7 ps over 34 endpoints (u_issue.ready_load_copy), after it 0.0 ps; make top-functional: 0 violating endpoints; spine band 28.5%"
top_rtl_d,2026-12-25,baa4db4,pessac_lsu,signoff,,,,,,,,"signoff run --only rtl -j 1 on the placement of top_place_rtl11_c (scan flops in) with the pessac_lsu:rtl pending row removed: PASS, 7 of 7 items, the same 11 points on random cycles; 583 s"
slice_route_sd5_i,2026-12-24,c77b58f,lsu_slice,6_final,-5.4,-10,1.7,19,9,,,"make slice-groute, slice-route, slice-final, slice-views NUM_CORES=8 from the power-grid stage with M5 pairs at half the pitch over the transpose banks; global route overflow 19; the router stopped after 14 iterations with 9 violations (M4 shorts of two nets across data SRAM 2 beside bank 1); extracted insertion 304.9 ps, skew 56.9 ps at SS; hold cells 8.16% (limit 8%); utilization 53.42% placed, 57.47% routed; static VDD drop 0.58% at sign-off"
slice_route_frozen_a,2026-12-25,835f831,lsu_slice,6_final,-29.0,-54,2.1,,0,4081,,"make slice-final NUM_CORES=3 from the placement of the CI run on 835f831 (slice RTL unchanged since 14c9954), 5 h 4 min; detailed route 14,035, 3,396, 2,984, 296, 85, 45, 44, 44, 1, 1, 1, 0 violations; extracted WNS -29.0 ps at SS against 0.0 ps for slice_route_sd5_h at eight threads; insertion 319.0 ps, skew 63.6 ps; hold cells 7.9%; built only for the power comparison"
so_power_slice_before,2026-12-25,835f831,lsu_slice,signoff,,,,,,,,"--only power,ir on slice_route_frozen_a with the configuration of 4913ffc (activity of the whole workload run, 4,042.5 ns): power 57.27 mW, switching 3.40 mW; VDD drop 1.1383% (open)"
so_power_slice,2026-12-25,835f831,lsu_slice,signoff,,,,,,,,"--only power,ir on slice_route_frozen_a with the sustained window of 835f831 (1,496 to 3,999 ns): power 58.82 mW, switching 4.37 mW; VDD drop 1.1408% (open)"
slice_route_sd5_j,2026-12-25,37e8f8d,lsu_slice,6_groute,,,,34,,,,"make slice-views NUM_CORES=8 from the power-grid stage with the extra bank straps' via stacks removed below the banks (4,864 vias and pads); first global route 34 overflow with nets from the pocket under bank 1 across data SRAMs 1 and 2 (net2405, net6084); stopped at global route; the flow files of this run were not committed on their own, commit 37e8f8d holds this change with those of sd5_k and sd5_l"
slice_route_sd5_k,2026-12-25,37e8f8d,lsu_slice,6_groute,0.0,0,4.1,42,,3959,,"as sd5_j with the pocket rows removed (208 rows) and a hard blockage; after the tree insertion 363.6 ps, skew 90.0 ps at SS (staging dword gates' registers 326 to 356 ps against 301.5 ps ungated), hold cells 4.4%; first global route 42 overflow, 29 of it one net (net2502, bank write address) across data SRAM 1; stopped at global route"
slice_route_sd5_l,2026-12-25,37e8f8d,lsu_slice,6_final,0.0,0,0.5,16,0,4138,26066,"make slice-views NUM_CORES=8 from the floorplan with no pocket rows, via stacks removed below the banks, 31 clock gates moved to the ungated tree, 24 nets given 48 channel buffers; after the tree insertion 334.3 ps, skew 54.6 ps; first global route 16 overflow (one gcell at a macro corner); router 14,103, 3,399, 2,935, 249, 35, 4, 4, 0 violations (81 min); extracted insertion 331.3 ps, skew 53.8 ps at SS, WNS 0.0 ps, hold +0.5 ps at FF; hold cells 8.91% (over 8%); placed utilization 53.33%"
slice_signoff_i,2026-12-25,37e8f8d,lsu_slice,signoff,7.6,0,1.1,,0,4138,,"whole sign-off of slice_route_sd5_l with --record, -j 3, 24 min: SIGNOFF PASS, 28 checks pass; VDD 0.58%, VSS 0.53%; power 58.84 mW; runs/signoff.csv 16 figures"
top_place_l,2026-12-25,45fb1ff,pessac_lsu,4_place,-6.1,-8,2.6,1,,8817,57785,"make top-place NUM_CORES=4, 78 min, frozen RTL with the synthesis of baa4db4, grid of cae9617, slice views of slice_route_sd5_i; edge bands over the whole stretch with 66 and 68 corner slice port cells; make top-congestion 1 overflow (19 on top_place_rtl11_c); the tree stage then stopped on FLW-0066 (clk pin beside an M7 strap pair)"
top_cts_l_probe,2026-12-25,45fb1ff,pessac_lsu,probe,-39.8,-94,-2.3,130,,9385,,"probe: top_place_l with the clk pin moved to the M7 gap of commit 80cc187, make top-groute NUM_CORES=3; tap spread 0.3 ps; insertion 429.4 ps, skew 88.9 ps at SS, 65.0 ps at FF; first global route after the tree 130 overflow, all within 10 um of the west edge; the stage stopped there"
top_groute_l_probe,2026-12-25,45fb1ff,pessac_lsu,probe,,,,2,,,,"probe: the tree of top_cts_l_probe with the 2,098 output port buffers of the side edges removed; global route with 5 extra iterations and congestion allowed: 2 overflow (M4 1, M6 1)"
top_place_m,2026-12-25,a240bfc,pessac_lsu,4_place,-6.1,-8,1.9,,,8664,55688,"make top-place NUM_CORES=6 from the floorplan with the clk pin in the M7 gap (x = 152.336 um) and the output port buffers of the side edges removed (2,097); ideal clocks"
top_cts_m,2026-12-25,a240bfc,pessac_lsu,5_cts,-39.8,-84,-6.0,,,9234,,"make top-cts NUM_CORES=6 on top_place_m; tap spread 0.3 ps at SS, 0.2 ps at FF; insertion 429.4 ps, skew 88.9 ps at SS, 245.5 and 65.0 ps at FF; earliest the line-in capture registers (340.6 ps), latest send_write_copy and slice_port_rst_n (429.4 ps); 1,505 hold buffers (1.7%); estimated wires"
top_route_m,2026-12-25,a240bfc,pessac_lsu,6_groute,,,,22,,,,"make top-groute NUM_CORES=6 on top_cts_m, 11 min: first global route 22 overflow (M2 5, M4 5, M6 4, M3 3, M5 3, M7 2), all within 5.2 um of the west edge at y 98 to 107 and 182 to 193 um, mostly iss_data wires and their port buffer nets; the stage stopped on the overflow, as it must; no database"
top_groute_m_probe,2026-12-25,a240bfc,pessac_lsu,probe,,,,0,,,,"probe: the tree of top_cts_m with the 2,513 input port buffers of the side edges removed as well; global route with 5 extra iterations and congestion allowed: no overflow; hold not repaired"
handoff_slice_b,2026-12-25,37e8f8d,lsu_slice,handoff,,,,,,,,"make handoff-slice NUM_CORES=4 on the signed-off slice of slice_route_sd5_l, 10 min 20 s: GDS, abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at three corners, SDC of func and shift (each SDC reads back with its clock)"
slice_route_sd5_m,2026-12-25,37e8f8d,lsu_slice,6_final,0.0,0,2.0,13,0,4150,,"as slice_route_sd5_l from its placement, NUM_CORES=6, with the gate move aimed at the ungated mean left by each pass (working tree of 37e8f8d, not committed): means 306.7 and 310.2 ps after the tree, skew 61.0 ps; first global route 13 overflow; router 8 iterations to 0; extracted WNS 0.0 ps, hold +2.0 ps at FF; hold cells 9.2% (3,148 of 3,748 on scan inputs), so the change was dropped"
