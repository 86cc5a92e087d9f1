run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
ci_first,stitch,+39,0,not run,not run,not run,24147 core / 5617 movable
ci_grid_fixed,stitch,+62,0,not run,not run,not run,24147 core / 5617 movable
route_pairs_m6_025,global route,+67,0,not run,24,not run,24147 core / 5661 movable
route_pairs_m6_010,global route,not read,not read,not run,0,not run,24147 core / 5661 movable
route_lower_rows_pairs,global route,not read,not read,not run,35,not run,24147 core
route_facing_lower_rows,global route,not read,not read,not run,61,not run,24147 core
route_facing_m6_010,global route,not read,not read,not run,2,not run,24147 core
route_facing_wide_channel,global route,+74.5,0,not run,0,not run,24147 core / 5661 movable
route_new_rtl,global route,+42.9,0,not run,0,not run,24147 core / 5685 movable
cts_first_tree,clock tree (limits missed),not read,not read,not run,not run,not run,24147 core
cts_gates_hung_nearby,post-CTS repair (limits missed),not read,not read,not read,not run,not run,24147 core
route_no_pin_blocks,detailed route (stopped),+70.5 at global route,0,+7.9 at global route,44,"2,182",24147 core
route_first_signoff,final and GDS,+128.3 func / -1456.9 shift,0 func / -14089 shift,+8.6,0,0,24147 core / 6225 cells
route_shift_resets_held,final (no sign-off),+23.4 func / +687.8 shift,0,+9.2,0,0,24147 core
route_long_wires,final (sign-off electrical/slack/clocks),+57.4 func / +711.9 shift,0,+3.4,0,0,24147 core
final_1,whole sign-off (OPEN: routing tool row),+68.7 func SS / +703 shift SS,0,+8.3 (FF),0,0 (33320 stock markers not judged),24147 core / 6237 cells
grid_eight_straps,final and GDS (sign-off layout/power/ir),+46.4 func SS (flow),0,+8.2 FF (flow),0,0,24147 core / 6230 cells
final_2,whole sign-off (OPEN: routing tool row),+55.7 func SS / +703.9 shift SS,0,+6.8 (FF),0,0 (31859 stock markers not judged),24147 core / 6230 cells
release_1_0,whole sign-off (OPEN: routing tool row) and release bars (FAIL: routing),+55.7 func SS / +703.9 shift SS,0,+6.8 (FF),0,0 (31859 stock markers not judged),24147 core / 6230 cells
final_3_margin_3,whole sign-off (OPEN: routing tool row) at adba24b; ECO hold margin 3 ps; not chosen,+66.6 func SS / +711.6 shift SS,0,+3.3 (FF),0,0 (31876 stock markers not judged),24147 core / 5873 cells
eco_margin_14,final and GDS (sign-off parasitics/slack/electrical); ECO hold margin 14 ps; not chosen,+66.6 func SS,0,+11.7 (FF),0,not run,24147 core / 1399 hold buffers
final_3,whole sign-off (OPEN: routing tool row) at 4f9de04; ECO hold margin 12 ps,+66.6 func SS / +711.6 shift SS,0,+9.7 (FF),0,0 (31876 stock markers not judged),24147 core / 5874 cells
release_1_1,whole sign-off (OPEN: routing tool row) and release bars (FAIL: routing) at 8f7f27c,+66.6 func SS / +711.6 shift SS,0,+9.7 (FF),0,0 (31876 stock markers not judged),24147 core / 5874 cells
eco1_aim_3,functional ECO to routed edit (flow timer only); copied cells as synthesized; setup aim 3 ps; not kept,+4.3 func SS (flow),0,+12.1 (FF flow),not read,0 (router),24147 core
eco1_aim_45_routed,functional ECO to routed edit (flow timer only); routed repair alone with setup aim 45 ps; not kept,-41.4 func SS (flow),-481.9 (flow),+12.1 (FF flow),not read,0 (router),24147 core
eco1_names,functional ECO to routed edit; new register names unescaped; sign-off extraction failed on 39 nets; not kept,+58.9 func SS (flow),0,+12.2 (FF flow),not read,0 (router),24147 core
eco1,functional ECO to GDS and whole ECO sign-off at 4bea459 with its except list (OPEN: routing tool row; record not yet written),+76.2 func SS / +711.6 shift SS,0,+9.6 (FF),0,0 (32408 stock markers not judged),24147 core / 5897 cells
final_4,whole sign-off of both layouts at 0741867 (both OPEN: routing tool row; 10 of 10 own checks each),+66.6 (1.1) / +76.2 (ECO) func SS; +711.6 shift SS,0,+9.7 (1.1) / +9.6 (ECO) (FF),0,0 (31876 / 32408 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) cells
release_1_2,whole sign-off of both layouts (both OPEN: routing tool row; 10 of 10 own checks each) and release bars on both (FAIL: routing) at 66b44f0,+66.6 (1.1) / +76.2 (ECO) func SS; +711.6 shift SS,0,+9.7 (1.1) / +9.6 (ECO) (FF),0,0 (31876 / 32408 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) cells
grade_a1,1.1 GHz grade attempt 1 to GDS with the block's flow and the grade's constraints; sign-off timing and clocks only; not kept,+35.5 func SS at 909 ps,0,+6.7 (FF),0 (router),not run,24147 core
grade_a2,1.1 GHz grade attempt 2: render queue gate branch in SLVT and routed hold margin 14 ps; sign-off timing and clocks only; frozen pins failed in its whole sign-off; not kept,+40.8 func SS at 909 ps,0,+13.3 (FF),0 (router),not run,24147 core
final_5,whole sign-off of the three layouts (release 1.1 and ECO at e904455; 1.1 GHz grade attempt 3 at 345b094; all OPEN: routing tool row; 10 of 10 own checks each),+66.6 (1.1) / +76.2 (ECO) / +41.0 (1.1 GHz) func SS; +711.6 / +711.6 / +594.7 shift SS,0,+9.7 (1.1) / +9.6 (ECO) / +6.7 (1.1 GHz) (FF),0,0 (31876 / 32408 / 31583 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) and 5936 (1.1 GHz) cells
release_1_3,whole sign-off of the three layouts (all OPEN: routing tool row; 10 of 10 own checks each) and release bars on all three (FAIL: routing) at 9e27b14,+66.6 (1.1) / +76.2 (ECO) / +41.0 (1.1 GHz) func SS; +711.6 / +711.6 / +594.7 shift SS,0,+9.7 (1.1) / +9.6 (ECO) / +6.7 (1.1 GHz) (FF),0,0 (31876 / 32408 / 31583 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) and 5936 (1.1 GHz) cells
compact_a1,compact derivative attempt 1 to GDS with the block's flow in the 181.872 x 113.670 um core and the repair on sign-off's extraction; whole sign-off (routing open; no record row); 1598 hold cells; not kept,+41.7 func SS; +702.2 shift SS,0,+11.0 (FF),0 (router),0 (28782 stock markers not judged),20673 core / 5900 cells
compact_a2,compact derivative attempt 2: global-route hold margin -0.5 ps; whole sign-off (routing open; no record row); 1139 hold cells; skew 79.2 ps of 80; not kept,+42.1 func SS; +706.5 shift SS,0,+10.9 (FF),0 (router),0 (28440 stock markers not judged),20673 core / 5875 cells
final_6,whole sign-off of the four layouts at fbfcaf8 (all OPEN: routing tool row; 10 of 10 own checks each),+66.6 (1.1) / +76.2 (ECO) / +41.0 (1.1 GHz) / +48.8 (compact) func SS; +711.6 / +711.6 / +594.7 / +702.6 shift SS,0,+9.7 (1.1) / +9.6 (ECO) / +6.7 (1.1 GHz) / +10.5 (compact) (FF),0,0 (31876 / 32408 / 31583 / 28645 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) and 5936 (1.1 GHz) cells; 20673 core / 5883 (compact) cells
release_1_4,whole sign-off of the four layouts (all OPEN: routing tool row; 10 of 10 own checks each) and release bars on all four (FAIL: routing) at 333499b,+66.6 (1.1) / +76.2 (ECO) / +41.0 (1.1 GHz) / +48.8 (compact) func SS; +711.6 / +711.6 / +594.7 / +702.6 shift SS,0,+9.7 (1.1) / +9.6 (ECO) / +6.7 (1.1 GHz) / +10.5 (compact) (FF),0,0 (31876 / 32408 / 31583 / 28645 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) and 5936 (1.1 GHz) cells; 20673 core / 5883 (compact) cells
eco2,metal-only ECO on release 1.2's layout to GDS (two A1 pins moved; two nets routed in a scratch copy with every other net held) and a first whole sign-off on the working tree before 0773fbd (FAIL: routing without its pending row yet and no record row),+76.2 func SS / +711.6 shift SS,0,+9.6 (FF),0 (scratch route),0 (32408 stock markers not judged),24147 core / 5897 cells
final_7,whole sign-off of the five layouts at 0773fbd (all OPEN: routing tool row; 10 of 10 own checks each; release 1.5's directed bench passes on its netlist and fails on release 1.2's),+66.6 (1.1) / +76.2 (ECO) / +41.0 (1.1 GHz) / +48.8 (compact) / +76.2 (1.5) func SS; +711.6 / +711.6 / +594.7 / +702.6 / +711.6 shift SS,0,+9.7 (1.1) / +9.6 (ECO) / +6.7 (1.1 GHz) / +10.5 (compact) / +9.6 (1.5) (FF),0,0 (31876 / 32408 / 31583 / 28645 / 32408 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) and 5936 (1.1 GHz) and 5897 (1.5) cells; 20673 core / 5883 (compact) cells
release_1_5,whole sign-off of the five layouts (all OPEN: routing tool row; 10 of 10 own checks each; release 1.5's directed bench passes on its RTL and netlist and fails on release 1.2's) and release bars on all five (FAIL: routing) at 8c101cc,+66.6 (1.1) / +76.2 (ECO) / +41.0 (1.1 GHz) / +48.8 (compact) / +76.2 (1.5) func SS; +711.6 / +711.6 / +594.7 / +702.6 / +711.6 shift SS,0,+9.7 (1.1) / +9.6 (ECO) / +6.7 (1.1 GHz) / +10.5 (compact) / +9.6 (1.5) (FF),0,0 (31876 / 32408 / 31583 / 28645 / 32408 stock markers not judged),24147 core / 5874 (1.1) and 5897 (ECO) and 5936 (1.1 GHz) and 5897 (1.5) cells; 20673 core / 5883 (compact) cells
