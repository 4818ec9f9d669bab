run,record,netlist,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,notes
1,001_first_synthesis,first RTL,synthesis,,,,,,59184,7941.5,10552 flops; outline not yet placed
2,002_scan_enable_net,first RTL,global placement stopped,,,,,,,,timing-driven repair stalled on the 10602-pin scan_en net
3,003_placement_density,second RTL,detailed placement stopped,-427.0,-111208,-6.2,congestion 1.66,,70982,,timing after resizing; routability mode on; partial blockage stalled detailed placement
4,003_placement_density,third RTL,detailed placement stopped,-132.2,-6434,1.6,0.10,,,,timing after resizing; routability off; partial blockage stalled detailed placement
5,004_first_placement,fourth RTL,detailed placement,-136.0,-20353,4.1,0.10,,72327,10331,reg-to-reg worst +21.3 ps; failing paths start at l2_rd_rsp_tag and l2_wr_req_ready; utilization 42.99 % base and 45.14 % placed
6,005_table_size,ENTRIES 16 and 20 copies,bench workload,,,,,,,,16 entries 979 rows/kcycle at L=233; 20 entries 1006 at L=291; 24 entries 1020 at L=350
7,007_input_registers,RTL of cea6e62,detailed placement,11.6,0,6.1,,,,9962.2,input pins registered before decode; worst path the stale count carry chain
8,006_clock_tree,fourth RTL,clock tree stopped in setup repair,-744.9,-2810448,,,,,,first tree with -balance_levels; axi_clk registers 280 ps late behind 18 delay buffers; east channel macros 23 ps ahead at FF
9,006_clock_tree,fourth RTL,clock tree stopped in setup repair,-730.6,-2852046,-281.4,,,,,macros 64 to 112 ps ahead at FF and 93 to 182 at SS; hold capped at 1604 buffers; setup repair on scan_en SE pins did not end
10,008_clean_checkout,RTL of cea6e62,detailed placement,-215.9,-6896,4.3,,,72702,10485,clean-clone .ci/run passed in 37 min; 8-thread placement; load step adder and bypass 23 levels
11,009_stepped_line,RTL of 40fb091,detailed placement,-120.2,-1084,6.2,,,,,stepped line registered; worst path the store row ready; flops 12285 in chains of 767 and 768; utilization 43.00 % base and 45.56 % placed
12,010_clock_tree_taps,RTL of cea6e62 (run 008 placement),clock tree,-63.5,-280,-56.1,,,,,macro taps; register spread 99 ps at SS; macro advance 66.1 to 81.3 ps at FF; hold buffers capped at 1636
13,011_first_tree_and_global_route,RTL of 40fb091,global route stopped,-35.2,-103,-17.4,20291 after 5 iterations,,,,9890 hold buffers (cap); overflow over pairs 0 and 1 on the bank write buses
14,012_grouped_chains,RTL of 40fb091,global route,-37.8,-133,0.7,3337 after 5 iterations,,,,chains by clock group; 4926 hold buffers; 10 % track reserve above M3; overflow in the pin channels
15,013_write_ready_and_channel_regions,RTL of 2153600,detailed placement,-219.0,-31438,,,,,11166,channel regions for the bank write multiplexers; control region 57.4 um at 55.1 % density (check fails)
16,013_write_ready_and_channel_regions,RTL of 2153600,detailed placement,-328.7,-95695,,,,,11316,depth rounded down; l2_wr_req_ready on 580 data inputs; control region 63.9 um at 60.0 % (check fails); 48.24 % placed
17,014_frozen_rtl_placement,RTL of 588319d,detailed placement,-147.0,-771,6.6,,,72581,10510,RTL freeze; depth rounded down; control region 62.0 um at 36.7 %; utilization 42.99 % base and 45.27 % placed
18,015_global_route_iterations,RTL of 40fb091,global route stopped after 30 iterations,,,,728 after 25 iterations,,,,overflow 3337 1395 811 1328 728 at 5 to 25 iterations; rest in the pair 1 channel
19,016_placement_repair,RTL of 588319d,detailed placement and repair,-4.9,-6,6.6,,,,10515,flow's repair step after placement: 65 cells resized and 50 hold buffers; supplies connected after it
20,017_frozen_rtl_clock_tree,RTL of 588319d,clock tree,-95.5,-163,6.7,,,,,6740 hold buffers; all macros 66.7 to 76.7 ps ahead at FF; three write gate enables behind l2_wr_req_ready left
21,016_placement_repair,RTL of 588319d (commit e0601e9),clean-checkout CI,-4.9,-6,6.6,,,72630,10515,.ci/run on a fresh clone with an empty home passed in 41 min: bench coverage mutants flow through placement and repair floorplan check early sign-off own checks
22,018_route_trial_lower_reserve,RTL of 588319d (run 017 tree),global route with congestion allowed,,,,828,,,,trial: reserve 15 % on M2-M3 and 5 % above; clock NDR off; overflow on M4 and M6 in the pair 1 channel; flow stopped in power recovery (GRT-0116)
23,019_pin_channel_width,RTL of 588319d (commit d7a1170),clock tree,-95.5,-163,6.7,,,,,rebuild on a replaced machine: placement and tree identical to runs 016 and 017
24,019_pin_channel_width,RTL of 588319d,short global route on the placed design,,,,1850,,,,14 um channels: trial route with 5 extra iterations; 1300 of the overflow over macro edges beside the channels on M6
25,019_pin_channel_width,RTL of 588319d,short global route on the placed design,,,,772,,,,17.5 um channels and a 48 um control region (33.6 %)
26,019_pin_channel_width,RTL of 588319d,short global route on the placed design,,,,96435,,,,17.5 um channels with the write multiplexers held in channel regions: wire length up by half
27,019_pin_channel_width,RTL of 588319d,short global route on the placed design,,,,410,,,,20 um channels and a 37.8 um control region (30.9 %)
28,019_pin_channel_width,RTL of 588319d,clock tree and global route stopped,-97.0,-213,9.9,191,,,,17.5 um channels: flow's route after the tree at extra iteration 15 of 30; stopped for the 20 um floorplan
29,020_write_gates_and_port_buffers,RTL of 588319d,clock tree,-41.4,-254,5.9,,,,,20 um channels; 35 write gate copies and 394 input buffers moved to their pins; 6410 hold buffers
30,019_pin_channel_width,RTL of 588319d (commit 805899c),clean-checkout CI,,,,,,72163,10462,.ci/run on a fresh clone with an empty home passed in 37 min on the 20 um channel floorplan
31,021_global_route_converges,RTL of 588319d (commit ba14999),global route and repair stopped,-53.6,-258,-260.0,0,,,,no overflow after 21 extra iterations; 3632 read register hold misses at global route; stopped in hold repair
32,022_read_gates_and_corner_sessions,RTL of 588319d,clock tree,-67.1,-299,4.9,,,,,read gates split too (10 gates into 162 copies); spread 135.1 ps at SS; 6633 hold buffers; one corner at a time with global route parasitics: setup -64.6 and hold -19.9 at SS
33,022_read_gates_and_corner_sessions,RTL of 588319d (commit f297323),clean-checkout CI,,,,,,72163,10462,.ci/run on a fresh clone with an empty home passed in 44 min
34,022_read_gates_and_corner_sessions,RTL of 588319d (commit f297323),global route and setup repair stopped,-90.1,-20490,,0,,,,global_route.tcl: no overflow after 23 extra iterations; 945 slew buffers; setup repair from -103.5 ps on 673 endpoints stopped at the end of the session
35,023_first_detailed_route,RTL of 588319d (commit b74aaae),global route with bounded setup repair,-158.8,-6148,-339.6,0,,,,same route as run 022; setup repair stopped after 972 moves at -220.5 ps on a write gate copy; the stage's report after the last incremental route is given; hold misses from long clock delay nets
36,023_first_detailed_route,RTL of 588319d,trial: clock nets on M6 and M7 only,-626.7,,-283.1,0,,,,global route parasitics before any repair; no overflow after 23 iterations; hold barely better so layer choice is not the fix
37,023_first_detailed_route,RTL of 588319d (commit 187397a),clean-checkout CI,,,,,,72163,10462,.ci/run on a fresh clone with an empty home passed in 48 min
38,023_first_detailed_route,RTL of 588319d (commit 737ff03),detailed route stopped,,,,,82221,,,first router iteration 45 minutes on twelve threads; stopped 16 minutes into the second
39,023_first_detailed_route,RTL of 588319d (commit d98f687),quick pass: two router iterations and no repair; whole sign-off run,-201.9,-35760,-378.3,,31997,82817,11980.6,sign-off in both modes: 9 groups pass and 13 more pass but for their pending rows; open: slack routing drc lvs ir clocks electrical record; power 116.08 mW; drop 3.68 %; utilization 51.60 %
40,023_first_detailed_route,RTL of 588319d (commit 469bc67),clean-checkout CI,,,,,,72163,10462,.ci/run on a fresh clone with an empty home passed in 55 min
41,024_clock_first_route,RTL of 588319d (commit 57e24e9),global route with the clock nets first; stopped in repair,,,,434,,,,clock route 61404 um in 7 s; incremental signal route 2:03 and 1690109 um; repair_design stopped after 45000 of 87000 nets
42,024_clock_first_route,RTL of 588319d (commit 57e24e9),clock tree D: far sinks moved and ports buffered,-67.1,-299.4,4.7,,,,,register spread 135.1 ps at SS; 6602 hold buffers; own session with placement estimate: 227 port registers over 55.6 ps at SS
43,024_clock_first_route,RTL of 588319d (commit 5b2c0fa),clock tree E: groups trimmed at gates and ungated root,-29.7,-211.3,3.0,,,,,register spread 59.9 ps at SS and 58.4 at FF; 236 trim buffers; 6695 hold buffers; no port register over 55.6 ps by estimate
44,024_clock_first_route,RTL of 588319d (commit adc9f5a),global route of tree E; stopped in the trim on routed clocks,,,,79,,,,30 extra iterations 1:40:32 and 1626229 um; trim buffer names taken (fixed in 24ff229)
45,024_clock_first_route,RTL of 588319d (commit 0a12851),clock tree F: ungated leaves trimmed and input groups 30 ps ahead,-27.6,-207.2,5.4,,,,,register spread 86.6 ps at SS and 67.4 at FF; 661 trim buffers; 5986 hold buffers; no port register over 55.6 ps by estimate
46,024_clock_first_route,RTL of 588319d (commit 0a12851),global route of tree F; stopped in the trim on routed clocks,,,,0,,,,22 extra iterations 1:04:04 and 1597017 um; trim buffer names taken (fixed in 24ff229)
47,024_clock_first_route,RTL of 588319d (commit 80e75eb),clean-checkout CI,,,,,,72163,10462,.ci/run on a fresh clone with an empty home passed in 41 min
48,024_clock_first_route,RTL of 588319d (commit 24ff229),trial: global route of tree F before repair,-547.0,-29266,-377.5,0,,,,own one-corner session with global route parasitics at SS: register clock sd 77.4 ps; 623 port registers over 55.6 ps; trim on routed clocks added 4200 buffers in its first round; its end not recorded
49,025_power_grid,RTL of 588319d (commit dd9ed68),floorplan; mesh rebuilt on the quick-pass layout of run 023,,,,,,,,static drop at SS 1.64 % on VDD and 1.51 % on VSS by sign-off (3.37 % and 4.41 % with the 1.6 um mesh); M8 and M9 straps 1.8 um at 10.8 um
50,026_ready_registers_trial,RTL of branch rtl-ready (commit 70130b3),synthesis; not merged,,,,,,72357,9870.3,13979 flops and 61 clock gates; each output ready reaches 4 flops; base netlist about 46.9 % of the outline; six bench runs stop on the 6-cycle store bound; left out of the base revision
51,028_forwarding_synthesis,final revision (eco/fwd/rtl.patch of commit 20e2131),floorplan with scan replacement,,,,,,74844,9962.9,12473 flops; 46.83 % of the free area after scan replacement (10872.2 um2) against 42.99 % for the frozen RTL; the trial with the hold at the head slot gave 76097 cells and 47.40 % and was reverted
52,027_clock_trunk_and_channel_regions,RTL of 588319d (commit 93dd16d),placement with channel regions and the first trunk tree,-83.3,-1285.2,6.8,,,,,flow report after the tree: register spread 177.0 ps at SS; 95 tap and 1373 trim delay buffers; own session at SS: sd 23.2 ps and no port register over 55.6 ps
53,027_clock_trunk_and_channel_regions,RTL of 588319d (commit 93dd16d),global route of the channel-region placement; stopped at extra iteration 11,,,,3910,,,,overflow 7138 after five extra iterations and 3910 after ten (run 024: 1113 and 274); write and load crossbar nets in the field
54,027_clock_trunk_and_channel_regions,RTL of 588319d (commit 45526d3 with the field gates copied),placement without the merge cells in the channels and the trunk tree; global route stopped in pin access,-33.4,-137.3,10.1,,,,,register spread 68.9 ps at SS and 51.1 at FF; 47 tap and 628 trim delay buffers
55,027_clock_trunk_and_channel_regions,RTL of 588319d (commit dba50e2 on the placement of run 024 tree F),trunk tree with the field gates copied,-39.1,-258.4,12.0,,,85098,12341.4,register spread 63.1 ps at SS and 59.6 at FF; own session sd 11.1 and 9.7 ps and no port register over 55.6 ps; 39 tap 469 trim and 5 axi_clk delay buffers; 8089 hold buffers
56,027_clock_trunk_and_channel_regions,RTL of 588319d (commit dba50e2 on the placement of run 024 tree F),trunk tree; global route before repair,-504.6,-54053,-144.4,0,,,,23 extra iterations 58:09 and 1621843 um; own one-corner sessions with global route parasitics: register clock mean 542.9 ps at SS (estimate 542.4) sd 20.5 ps SS and 17.2 FF; 68 port registers over 55.6 ps at SS (worst 171.2) and 41 at FF; south macros of pair 0 172 ps late at FF
57,027_clock_trunk_and_channel_regions,RTL of 588319d (commit b361cf1),clean-checkout CI,,,,,,,,.ci/run on a fresh clone with an empty home passed in 44 min; bench coverage and mutants of both revisions; check-review-latency with its listed misses
58,029_trunk_repair_and_detailed_route,RTL of 588319d (run 027's saved global route; scripts of ef5de0e),global route repaired without the trim,-43.4,-695.8,-145.0,0,,,,own one-corner sessions with global route parasitics: hold -174.9 ps at FF on pair 0's south macro inputs; register clock sd 20.8 and 17.2 ps; 70 and 44 port registers over 55.6 ps; repair_design 1036 buffers; 14 min on eight threads
59,029_trunk_repair_and_detailed_route,RTL of 588319d (as row 58),detailed route stopped in its second iteration,,,,,136419,,,first iteration 70 min on eleven threads; mostly M2 and M3 end-of-line keep-out and shorts; band west half and control region at 80 to 95 % cell density after global route
60,030_macro_clock_feeds,RTL of 588319d (commit 5441d6a; four threads),clock tree and global route before repair,-576.7,-42591.0,-162.7,0,,,,macro feeds tapped from the trunk: advance 68.7 to 100.9 ps at FF after global route; register clock sd 16.4 and 14.7 ps; 7 and 9 port registers over 55.6 ps; 22 extra iterations 1:02:45
61,030_macro_clock_feeds,RTL of 588319d (commit 5441d6a; make grt on eight threads),global route; the stage stopped in legalization (DPL-0036) and its repair was replayed from the saved route,-23.9,-87.8,-130.1,0,,,,before repair: advance 66.9 to 101.9 ps at FF; 50 and 34 port registers over 55.6 ps; 25 extra iterations 1:11:56; after repair: hold -152.3 ps at FF; sd 18.2 and 15.8 ps
62,031_placement_density,RTL of 588319d (trial branch density; four threads),global route stopped after extra iteration 25,,,,238,,,,placement density 0.50: placement setup +0.008 ns with ideal clocks; tree with BUFx8 root and lane gates copied: 6815 hold buffers; overflow 1026 591 369 470 238 after 5 10 15 20 25 extra iterations
63,032_gate_feeds_and_root_buffer,RTL of 588319d (branch trial-gate-feeds; four threads),clock tree with gate feeds BUFx8 root and lane gates copied,-12.1,-32600.6,,,,,,6193 hold buffers (8050 in run 030); 555 trim delay buffers; 27 BUFx24; macro advance 31.5 to 80.3 ps at FF from too few correction passes
64,032_gate_feeds_and_root_buffer,RTL of 588319d (as row 63),global route before repair,-431.9,-35502.4,-206.2,0,,,,21 extra iterations 50:51 and 1593975 um; 19 and 3 port registers over 55.6 ps; bank 1 read registers up to 254 ps late at FF (hold -215.1 ps); gate feeds not taken over
65,032_gate_feeds_and_root_buffer,RTL of 588319d (branch trial-gate-feeds with measured macro passes; four threads),clock tree,-12.5,-32600.9,,,,,,macro advance 67.5 to 80.5 ps at FF and 86.4 to 113.5 at SS; 6210 hold buffers
66,030_macro_clock_feeds,RTL of 588319d (commit 5441d6a),clean-checkout CI,,,,,,,,.ci/run on a fresh clone with an empty home passed in 46 min
67,032_gate_feeds_and_root_buffer,RTL of 588319d (commit 8110a93; make cts on eight threads),clock tree,-22.3,-32893.3,,,,,,BUFx8 root and lane gates copied without gate feeds: macro advance 66.0 to 79.1 ps at FF and 92.7 to 115.3 at SS; 6475 hold buffers; 831 trim delay buffers; 26 BUFx24
68,033_global_route_of_the_bufx8_tree,RTL of 588319d (commit 7916ce1; make grt on eight threads; machine shared),global route after repair,-145.4,-2128.0,-99.9,0,,,,our one-corner SS session; 28 extra iterations 1:29:16 and 1605818 um; repair_design 1060 buffers on 497 nets; flow's session -31.3 ps on 6 endpoints; FF setup +151.8 and hold -99.0; 3 port registers over 55.6 ps (worst 141.0); macro advance 60.9 to 86.2 ps at FF; band west half 66 to 87 % dense
69,034_density_by_region,RTL of 588319d (branch trial-density; seven threads),placement,,,,,,,,density limits by region: band west half 46 to 55 % and control region 35 to 53 % after placement (62 to 69 % and 37 to 68 % on main); setup +1.2 ps with ideal clocks
70,034_density_by_region,RTL of 588319d (as row 69),clock tree,-76.9,-393.6,,,,,,main's tree scripts of 7916ce1: 6490 hold buffers; band west half 50 to 73 %; macro advance 65.5 to 81.3 ps at FF
71,034_density_by_region,RTL of 588319d (as row 69),global route after repair,-111.1,-397.4,-132.5,0,,,,our one-corner SS session; 17 extra iterations 0:40:12 and 1600025 um; repair_design 778 buffers on 372 nets; flow's session -74.8 ps on 22 endpoints; FF setup +33.2 and hold -161.0 (bank 3 read gate copy 5 across two channels); 16 port registers over 55.6 ps (worst 118.5); band west half 51 to 74 %
72,035_input_taps_scan_order_gate_gaps,RTL of 588319d (branch trial-input-tap; four threads),clock tree with input taps and scan reorder,-22.6,-31.9,,,,,,5762 hold buffers (6475); response part data inputs 1015 -> 486; scan reorder relinked 6837 inputs and left 1782 hold buffers on scan inputs (1699); not taken over
73,035_input_taps_scan_order_gate_gaps,RTL of 588319d (branch trial-input-tap; four threads),clock tree with input taps and gate gaps,-75.9,-669.7,,,,,,5571 hold buffers; 44 gates into 687 copies; register spread 63.4 ps at SS (117.6) and 39.7 at FF (61.9); setup on l2_wr_req_ready to lane 0 write gate enable
74,036_main_with_density_limits_and_gate_gaps,RTL of 588319d (commit 692d128),clean-checkout CI,,,,,,,,.ci/run on a fresh clone with an empty home passed in 47 min while other runs shared the machine
75,034_density_by_region,RTL of 588319d (as row 69; eight threads),detailed route first iteration,,,,,78664,,,65 min and 33.5 GB; 1411867 um; second iteration at 53322 after 60 % of its work when a machine restart ended the run
76,036_main_with_density_limits_and_gate_gaps,RTL of 588319d (commit 692d128; seven threads),clock tree,-25.6,-223.5,20.0,,,,,5296 hold buffers; input taps and gate gaps; register spread 57.5 ps at SS and 39.4 at FF; macro advance 55.0 to 76.5 ps at FF (six under 60); global route ended by a machine restart in its 22nd extra iteration
77,037_main_to_detailed_route,RTL of 588319d (commits 64ee247 to 8a54e9f; eight threads),placement,1.2,,,,,,,setup after repair with ideal clocks; utilization 45.20 % as placed
78,037_main_to_detailed_route,RTL of 588319d (commits 64ee247 to 8a54e9f; eight threads),clock tree,-25.6,-203.6,20.0,,,,,5309 hold buffers; macro advance 65.4 to 79.2 ps at FF by estimate
79,037_main_to_detailed_route,RTL of 588319d (commits 64ee247 to 8a54e9f; eight threads),global route (one corner a session),-103.7,-370.3,-8.9,0,,,,no overflow after 20 extra iterations (42 min); +145.4 ps setup and -32.4 ps hold at FF; register spread 10.3 ps (SS) and 7.6 ps (FF) standard deviation; 0 of 2566 port registers over 55.6 ps; macro advance 67.0 to 83.3 ps at FF
80,037_main_to_detailed_route,RTL of 588319d (commits 64ee247 to 8a54e9f; eight threads),detailed route (stopped),,,,,29837,,,78093 after the first iteration (1:09:54; 33.2 GB; 1401197 um); 39649 at 80-90 % of the second; 29837 at 40 % of the third when stopped
81,038_final_revision_placement,final revision patch on 588319d (commit 0ce16ab; six threads),placement,0.8,,,,,82261,,placer step 1.03 (diverged at 1.05); utilization 46.83 % synthesized and 50.04 % as placed
82,038_final_revision_placement,final revision patch on 588319d (commit 0ce16ab; six threads),clock tree,-69.2,-12036,,,,,,5002 hold buffers
83,038_final_revision_placement,final revision patch on 588319d (commit 0ce16ab; six threads),global route (stopped),,,,2175,,,,gcells with overflow after 25 extra iterations; not converged after 30; column x 120-160 um on the bank write and read data buses
84,039_padding_reserve_and_delay_cells,RTL of 588319d (commits 32d49fc to 528db5d; eight threads),placement with cell padding,-7.6,,,,,,,global placer converged at overflow 0.098 (without padding it reverts to 0.172); one repair buffer 25 um inside a macro needed a wider legalizer reach
85,039_padding_reserve_and_delay_cells,RTL of 588319d (commits 32d49fc to 528db5d; eight threads),clock tree with cell padding,-73.9,,,,,,,5895 hold buffers (BUFx2); density after the tree 62-74 % along the north edge
86,039_padding_reserve_and_delay_cells,RTL of 588319d (commits 32d49fc to 528db5d; eight threads),global route with cell padding (stopped),,,,445,,,,gcells over capacity after 5/10/15/20 extra iterations: 941/517/379/445 (run 037: 582/124/39/1); at the bank 2 and bank 3 low macros' pin edges
87,039_padding_reserve_and_delay_cells,RTL of 588319d (commits 7fed89c to 528db5d; four threads),global route with a 50 % reserve on M2 and 35 % on M3 (stopped),,,,1110,,,,gcells over capacity after 5/10/15 extra iterations: 2555/1655/1110; padded tree
88,039_padding_reserve_and_delay_cells,RTL of 588319d (commit f313ddf with padding; eight threads),clock tree with delay cells for hold and the dispatch gate copied,-71.6,,,,,,,2606 hold buffers (HB4xp67) against 5895; dispatch inputs 826 -> 141; global route 833 gcells over capacity after five extra iterations (941)
89,040_delay_cells_to_detailed_route,RTL of 588319d (commit 0de0777; eight threads),clock tree,-28.5,-201.4,19.4,,,,,2478 hold buffers (HB4xp67); register spread 59.0 ps at SS and 39.4 at FF; macro advance 66.8 to 83.7 ps at FF
90,040_delay_cells_to_detailed_route,RTL of 588319d (commit 0de0777; eight threads),global route (one corner a session),-158.2,-1747.2,-4.2,0,,,,no overflow after 18 extra iterations (21 min); l2_wr_req_ready to lane 0 write gates; +7.7 ps setup and -6.4 ps hold at FF; register deviation 11.2/8.3 ps; 0 of 2566 port registers over 55.6 ps; macro advance 71.9 to 86.9 ps at FF
91,040_delay_cells_to_detailed_route,RTL of 588319d (commit 0de0777; eight threads),detailed route (stopped),,,,,223,,,74071 -> 27635 -> 26173 -> 5889 -> 2947 -> 2166 -> 1848 -> 1528 -> 1246 -> 1039 -> 676 -> 550 -> 447 -> 287 -> 245 -> 223 at the end of iterations 1 to 16; first iteration 36:41; peak 36.0 GB
92,040_delay_cells_to_detailed_route,final revision patch on 588319d (commit 0de0777; six threads),global route (stopped),,,,1984,,,,2462 hold buffers; setup -66.0 ps after the tree; gcells over capacity after 5/10/15: 2726/2257/1984; with a density limit on the channel x 160-180: 2617 after 5
93,041_global_placer_divergence,RTL of 588319d (commit cf92087; two to eight threads),global placement (trials),,,,,,,,"five settings (resizer changes undone; the same with the mouth regions; timing-driven steps off; net weighting at overflows 0.64 and 0.35; 256 x 256 bins): every one diverged at an overflow of 0.15 to 0.26, and was reverted to 0.223 to 0.230 or not caught"
94,043_channel_mouth_density,RTL of 588319d (commit cf92087; three threads),global route (stopped in its repair),,,,0,,,,"band density region over channel mouths B and C: no overflow after 28 extra iterations (run 040: 18), 523/108/14/7/1 gcells over capacity after 5/10/15/20/25; wire length 1632286 um (+3.6 %); not taken"
95,044_write_queue_head_at_the_pins,L2 write change (commit e8649c1),synthesis,,,,,,68914,9212.0,"43.55 % after scan replacement (frozen RTL 42.99 %); l2_wr_req_ready reaches write_parked copies and write_taken only, 406.5 ps of slack with ideal clocks and no wires"
96,044_write_queue_head_at_the_pins,L2 write change (commit 9403450; four threads),placement,-8.0,-45.9,6.6,,,,,"global placer back to overflow 0.177; worst lane group 0's bank copy to l2_wr_req_data; the ready to its flops +152.5 ps"
97,044_write_queue_head_at_the_pins,L2 write change (commit 9403450; four threads),clock tree,-18.3,-131.9,9.4,,,,,"2605 hold buffers; register spread 61.2 ps at SS and 37.6 at FF; macro advance 65.9 to 79.8 ps at FF; hold -3.4 ps at FF"
98,044_write_queue_head_at_the_pins,L2 write change (commit 9403450; four threads),global route (one corner a session),-191.4,-23802.5,-0.8,0,,,,"no overflow after 19 extra iterations (602/179/39 after 5/10/15), 1618432 um; worst on the write data selects with 684.7 ps of slew left by the stage; -52.7 ps setup and -10.5 ps hold at FF; a second repair at SS alone gave -18.7 ps (TNS -104.6 ps); 0 of 4723 port registers over 55.6 ps"
99,044_write_queue_head_at_the_pins,final revision with the single forwarding compare (commit bb80384; six threads),placement,-269.5,-253849.8,,,,,,"47.05 % after scan replacement (46.55 % without the write copies); placer diverged uncaught at step 1.03 and was stopped at overflow 0.15 on the second try; -536.5 ps before repair on 1401 dependency matrix rows; taken out"
100,044_write_queue_head_at_the_pins,final revision with the per-slot compare (commit dc0ada5; six threads),placement,0.1,,,,,,,"47.80 % after scan replacement, over the 47 % limit; placer back to overflow 0.183"
101,042_detailed_route_to_twenty_iterations,RTL of 588319d (commit cf92087; eight threads),detailed route (20 iterations),,,,,121,,,"run 040's global route again with TOU_DRT_END_ITERATION=19: iterations 1 to 16 repeat run 040's counts exactly; 211 -> 245 -> 148 -> 121 at the ends of 17 to 20; 4 h 32 min, peak 35.5 GB; 60 of 121 in one 10 um square at x 150-160, y 100-110 um; database kept, no ECO"
102,045_second_repair_and_routed_eco,L2 write change (commit 15d1fee; eight threads from run 044's tree),global route with a second slew and setup repair (one corner a session),-44.2,-850.0,-0.8,0,,,,"no overflow after 19 extra iterations, 1618432 um; second repair 130 nets and 222 buffers, 400 setup moves; +72.8 ps setup and -10.5 ps hold at FF; register deviation 11.7/8.0 ps; 0 of 4723 port registers over 55.6 ps; macro advance 63.9 to 87.2 ps at FF"
103,045_second_repair_and_routed_eco,L2 write change (commit 15d1fee; ten threads),detailed route (12 iterations),,,,,400,,,"76047 -> 26096 -> 25546 -> 5881 -> 3095 -> 2059 -> 1639 -> 1319 -> 991 -> 836 -> 577 -> 400 at the ends of iterations 0 to 11; 2 h 49 min, peak 38.2 GB; 272 of 400 at x 140-160, y 100-110 um"
104,045_second_repair_and_routed_eco,L2 write change (commit 8a56add; ten threads),ECO on the routed database (stopped),-136.3,,-41.3,,,,,"extracted, one corner a session: FF setup +30.0 ps and hold -27.3 ps; repair 166 buffers on 296 slew nets and 794 hold buffers, 5092 instances changed, 10069 nets rerouted, 1016 new nets guided; the router took all 846387 wires again and held 37.8 GB at 20 % of its first iteration, and was stopped; layout to GDS with TOU_ECO_REPAIR=0; sign-off ended by a machine replacement"
105,045_second_repair_and_routed_eco,final revision with the area reduction (commit 99f2544; six threads),placement,-25.3,,,,,,10716.2,"46.16 % after scan replacement and 49.16 % as placed; global placer stopped at overflow 0.194; worst l2_rd_rsp_tag[0] to the line buffer's store ready (a base path); dependency matrix rows +0.6 ps"
106,046_probe_route_and_repair,L2 write change (commit fabe7f2; eight threads),synthesis to global route (rebuild),-44.2,-845.7,-0.8,0,,68930,9212.0,"new machine; every figure of runs 044 and 045 repeated exactly: 2605 hold buffers, 602/179/39 gcells over after 5/10/15 extra iterations, +72.8 ps setup and -10.5 ps hold at FF; synthesis to the tree 22 min, global route 40 min"
107,046_probe_route_and_repair,L2 write change (commit c289af1; ten threads),probe route (two iterations) and repair of the global route,-62.6,,5.3,0,26096,,,"both corners loaded: estimate -65.9 ps, probe wires -115.5 ps, after repair -62.6 ps at SS; FF +72.7 ps setup, -10.4 ps hold; routed net capacitance 1.11 to 1.21 times the estimate above 1 fF; 353 slew and 32 setup buffers, 955 resized, 186 hold buffers; probe 42 min, 36.6 GB"
108,046_probe_route_and_repair,L2 write change (commit c289af1; ten threads),detailed route from the repaired global route (stopped),,,,,4211,,,"110318 -> 46097 -> 44443 -> 9465 -> 8423 -> 7863 -> 6572 -> 5763 -> 4211 at the ends of iterations 0 to 8 (run 045: 76047 to 991); stopped in the tenth iteration for landing, no database"
109,046_probe_route_and_repair,final revision (commit 67d93cc; six threads),global route (one corner a session),-220.5,-14094.2,-30.6,1,,73115,9804.1,"one gcell over capacity after 30 extra iterations (719/229/79/77/5/2 after 5 to 30); -22.7 ps setup and -19.7 ps hold at FF; macro advance 47.7 to 86.7 ps at FF; 0 of 4724 port registers over 55.6 ps; first try stopped on EST-0005 after repair_antennas"
110,047_write_path_and_crossing_hold,write path change (commit 63e0ba2; eight threads),synthesis to global route with the crossings' hold stage,-112.9,-17428.2,1.2,0,,69595,,"43.79 % after scan replacement; 2486 tree hold buffers; no overflow after 20 extra iterations (24 min); FF +95.8 ps setup and -7.9 ps hold (scan inputs); crossings' hold 1.1 -> 10.2 ps at FF with 15 cells, 32.9 ps at SS; worst SS path intake new_load to the dependency matrix"
111,047_write_path_and_crossing_hold,write path change (commit a4ef40b; twelve threads),detailed route to the end of iteration 9,,,,,1065,,,"75674 -> 26929 -> 26445 -> 6174 -> 3323 -> 2297 -> 1837 -> 1469 -> 1247 -> 1065; 1 h 48 min, peak 38.5 GB; 816 markers in one 20 x 10 um bin west of channel B's mouth; ECO as fill only"
112,047_write_path_and_crossing_hold,final revision with the write path change (commit 63e0ba2; six threads),global route with the crossings' hold stage (one corner a session),-70.7,-565.6,-22.4,2,,74620,,"46.58 % after scan replacement; 2454 tree hold buffers; two gcells over after 30 extra iterations (56 min); FF +80.6 ps setup and -47.1 ps hold (scan inputs); crossings' hold -28.0 -> 10.1 ps at FF with 43 cells; worst SS path release response tag to a macro write enable; 0 of 4727 port registers over"
113,048_pocket_grading_and_port_fix,write path change with the port-buffer fix and the graded band edge (commit 0077a8a; eight threads),synthesis to global route with the crossings' hold stage,-118.7,-1357.5,-18.3,0,,69595,,"pocket bins 47-58 % as placed (57-67 % in run 047); 2586 tree hold buffers; no overflow after 20 extra iterations (29 min); FF +100.1 ps setup, hold -4.6 ps SS and -18.3 ps FF (scan inputs); crossings' hold -13.8 -> 10.7 ps at FF with 38 cells, 41.6 ps at SS; worst SS path load_entry_row[4] to lane 1 load data; FLW-0074 did not fire"
114,048_pocket_grading_and_port_fix,same (commit 1912a55; twelve threads),detailed route to the end of iteration 11,,,,,220,,,"75890 -> 27777 -> 25952 -> 5384 -> 2775 -> 1872 -> 1435 -> 1054 -> 826 -> 587 -> 259 -> 220; 1 h 50 min, peak 38.3 GB; 40 left west of channel B's mouth, 141 at channel C's mouth; ECO as fill only: routed -213.1 ps SS setup, +3.8 ps FF (both corners in one session)"
115,048_pocket_grading_and_port_fix,run 047's routed database (trial folder; four threads),ECO repair and its router (stopped),-59.7,,10.0,,,,,"repair on the extracted wires: -201.7 -> -59.7 ps SS setup (placement estimate for changed nets), 240 hold buffers; unchanged cells locked: 1111 instances and 2508 nets changed (5092 and 10069 in run 045); router 34.7 GB at 20 % of its first iteration, stopped"
116,048_pocket_grading_and_port_fix,final revision with the port-buffer fix and the graded band edge (commit 0077a8a; six threads),global route with the crossings' hold stage (one corner a session),-388.7,-45177.6,-12.0,8,,74620,,"2563 tree hold buffers; eight gcells over after 30 extra iterations (1 h 0 min); both setup repair rounds ended worse than they began (-399.8 -> -698.9 with -812.0 on the way, -314.5 -> -413.1); FF -247.5 ps setup (write_parked_copy to l2_wr_req_data); crossings' hold -11.9 -> 10.3 ps at FF with 34 cells; not routed"
117,049_store_pick_both_revisions,store pick change (commits c1479a7 to 4284ce6; eight threads),synthesis to global route with the crossings' hold stage,-28.8,-482.2,-11.9,0,,69938,9294.1,"43.91 % after scan replacement, 46.66 % as placed; 2576 tree hold buffers; no overflow after 23 extra iterations; setup repair rounds -431.2 -> -56.8 and -87.9 -> -19.9 ps; FF +113.7 ps setup, hold -8.0 ps SS and -11.9 ps FF (mx_ld_ready into load_out_valid, scan inputs from response_tag); crossings' hold -5.7 -> 9.7 ps at FF with 45 cells, 39.7 ps at SS; worst SS path write_bank_copy[0] to l2_wr_req_data[242]; 0 of 4724 port registers over (worst 46.0 ps at SS)"
118,049_store_pick_both_revisions,same (commit 2d18783; twelve threads),detailed route to the end of iteration 7 and sign-off,-128.4,-16020,-27.9,,606,69922,12188.9,"72380 -> 24453 -> 23801 -> 4422 -> 2087 -> 1479 -> 872 -> 606; 1 h 16 min, peak 37.8 GB; 324 at channel C's mouth, 157 west of channel B's; ECO as fill only; SIGNOFF OPEN (23 passed; routing, drc, lvs, slack, electrical open): L2 write data outputs -93.6 ps SS, shift-mode hold -111.7 ps SS, 77 shorts, 1038 slew pins at SS; power 110.7 mW, IR drop 1.65 % VDD and 1.41 % VSS"
119,049_store_pick_both_revisions,final revision with the store pick change (commit 4284ce6; six threads; no buffer removal in setup repair),global route with the crossings' hold stage (one corner a session),-64.3,-1141.0,-81.6,5,,74005,9864.5,"46.42 % after scan replacement, 49.51 % as placed; 2466 tree hold buffers; 64 gcells over after 30 extra iterations, 5 after the repairs; setup rounds -475.3 -> -137.8 and -271.9 -> -51.7 ps; FF +80.0 ps setup, -74.4 ps hold; register spread 176.3 ps at SS (58.6 after the tree), 216 of 4726 port registers over 55.6 ps; crossings' hold -14.9 -> 10.3 ps at FF with 36 cells"
120,049_store_pick_both_revisions,same final revision (commit 2d18783; twelve threads),detailed route to the end of iteration 7 and sign-off,-207.7,-34030,-76.9,,2705,74005,,"99012 -> 37273 -> 35941 -> 9572 -> 5390 -> 3853 -> 3071 -> 2705; 1 h 40 min, peak 39.8 GB; 2406 around the bin west of channel B's mouth; ECO as fill only; SIGNOFF FAIL before its pending rows (23 passed; routing, drc, lvs, slack, clocks, electrical fail): 229 of 4725 port registers over 55.6 ps, 179 shorts, 1432 slew pins at SS; power 111.8 mW, IR drop 1.65 % VDD and 1.38 % VSS"
121,050_make_signoff_both_revisions,run 049 base layout rebuilt (commit 5693fc1; twelve threads for the route),detailed route to the end of iteration 7 and sign-off by make signoff,-128.4,-16020,-27.9,,606,69922,12188.9,"route again from run 049 global route: 72380 -> ... -> 606 as in run 049; 1 h 35 min, peak 38.5 GB; 6_final.odb and 6_final.v byte for byte run 049's; SIGNOFF OPEN (24 passed; routing, drc, lvs, slack, electrical open); record group 23 of 23; final-checks pass"
122,050_make_signoff_both_revisions,run 049 final revision layout (commit 5693fc1),final stage redone and sign-off by make signoff,-207.7,-34030,-76.9,,2705,74005,,"6_final.odb and 6_final.v byte for byte run 049's; first whole run with its pending rows: SIGNOFF OPEN (24 passed; routing, drc, lvs, slack, clocks, electrical open); record group 26 of 26; fwd-final-checks and fwd-checks pass; make signoff status 0 after 1 h 48 min"
123,051_whole_die_drc,run 049 base layout rebuilt on a new machine (commit b4f98a3, whole-die DRC at f21cc32; eight threads to the global route and twelve for the route),detailed route to the end of iteration 7 and whole-die DRC,,,,,606,69922,,"global route -28.8 ps at SS as in run 049; 72380 -> ... -> 606 as in run 049 in 1 h 30 min; 6_final.v MD5 as run 049's, 6_final.odb not; make check-drc-final: DRC FAIL 201948 markers of 28 rules outside 4 stock rules, M3 gaps under 18 nm 24 markers (the five reported places among them), M2 15, V6.S.1-2-3 and M6.S.2 at (262.4, 96.8) um; final revision not rebuilt"
124,052_final_revision_whole_die_drc,run 049 final revision layout rebuilt (commit ba9d0e6; six threads to the global route and twelve for the route),detailed route to the end of iteration 7 and whole-die DRC,,,,,2705,74005,,"global route figures as run 049 (-64.3 ps at SS, TNS -1.14 ns; hold -81.6 ps at SS); 99012 -> ... -> 2705 as in run 049 in 2 h 16 min; 6_final.v and 6_final.odb MD5 as run 049's; make check-drc-final: DRC FAIL 217161 markers of 34 rules outside 4 stock rules, gaps under the smallest spacing M3 148, M2 84, M4 57, M5 13, M6 4, M7 2, marking every reported M2 and M3 place and M4.W.5 at (159.756, 70.368) um; sign-off DRC again on both layouts: 102 of 507 windows, figures as run 049; fwd-final-checks' other checks pass"
