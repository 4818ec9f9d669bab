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
