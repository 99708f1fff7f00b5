run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
sid_lane_synth,300d27e,sid_lane,synth,,,,,,2960.3,20818,"Yosys 0.69, LVT; 20814 standard cells of which 2255 buffers and 1 tie, 18558 logic cells, 5664 flops, 4 SRAMs"
sid_lane_floorplan,300d27e,sid_lane,floorplan,0.000,0.000,-0.036,,,3375.9,20837,"77.22 x 154.44 um die, 53.8% of rows after the SDFH swap; ideal clocks, no wires; hold not repaired"
sid_lane_place_scan_en,none,sid_lane,place,-0.086,-84.871,,,,3514.6,21409,"scan_en setup timed at 1 GHz, worst path scan_en to SE; RTL before its commit"
sid_lane_place_margin0,300d27e,sid_lane,place,0.000,0.000,-0.014,,,3490.9,21248,"worst slack +0.5 ps at SS, placement margin 0; hold at FF not repaired; SRAM timing is an estimate"
sid_lane_place,300d27e,sid_lane,place,0.000,0.000,-0.014,,,3492.0,21256,"worst slack +32.2 ps at SS, placement margin 30 ps; 30 SLVT cells; hold at FF not repaired; SRAM timing is an estimate"
sid_engine_synth,3fad717,sid_engine,synth,,,,,,3452.5,24498,"Yosys 0.69, LVT, lanes as black boxes by their SS view; 6382 flops of which 4 with asynchronous clear, 12 clock gates; 191042 cells with the lane's 20818 eight times"
sid_engine_floorplan,3fad717,sid_engine,floorplan,-0.184,-0.184,-0.150,,,3917.5,24503,"469.80 x 391.50 um die, lanes in two rows with 10.8 um channels, 4.7% of rows after the SDFH swap; unplaced, feedthrough scan_in[15] to scan_out[15] before stitching"
sid_engine_place_routability,none,sid_engine,place,,,,,,,,"timing- and routability-driven global placement stopped after 31 minutes, HPWL up tenfold after GPL-0089; RTL before its commit"
sid_engine_place_full_edges,ed09baa,sid_engine,place,-0.103,-0.845,-0.127,,,4705.5,30947,"bus pins over whole edges, worst path row choice to out_data; lane views with clock tree path arcs, so paths out of the lanes untimed"
sid_engine_place_bands,ed09baa,sid_engine,place,-0.041,-0.268,-0.126,,,4658.7,30730,"bus pins in bands at the spine, valid and ready at the north end; same lane views as before"
sid_engine_place,3fad717,sid_engine,place,0.000,0.000,-0.126,,,4648.7,30689,"worst slack +2.6 ps at SS, placement margin 0, second repair after legalization; 30 SLVT cells; hold not repaired; lane views of the placed lane without tree are estimates"
sid_lane_place_ports,e657653,sid_lane,place,0.000,0.000,-0.014,,,3480.5,21164,"worst slack +39.9 ps at SS with the 30 ps margin after the policy lookup was taken off the table arbitration; 0 SLVT cells; hold at FF not repaired (-14.3 ps); SRAM timing is an estimate"
sid_engine_place_rerun,e657653,sid_engine,place,0.000,0.000,-0.126,,,4646.9,30684,"worst slack +1.3 ps at SS, margin 0, on views of the lane after its arbitration change; 19 SLVT cells; hold not repaired; lane views rest on typical-only SRAM views and a lane without a tree, so estimates"
sid_lane_cts_first,b51b0e4,sid_lane,cts,-0.063,-0.226,-0.038,,,4194.7,27186,"first tree, stock clustering, hold repair with a 10 ps margin; port paths into the queue clock gates miss because the gates sit about 210 ps ahead of the mean register arrival; policy SRAM address hold at FF -37.8 ps; not adopted"
sid_lane_cts,c5d0940,sid_lane,cts,-0.003,-0.003,0.007,,,4115.6,26236,"queue gate enables from registers, SRAM clock pins on the leaves that clock the gates; worst slack -3.0 ps at SS with the 30 ps margin, hold +4.6 ps SS and +6.9 ps FF after repair; about 3,500 hold buffers, mostly on scan hops between gate groups; SRAM timing is an estimate"
sid_lane_grt_stalled,none,sid_lane,grt,,,,,,,,"global route with M2 0.5, M3 0.3 and M4-M6 0.15 held back had not converged after 25 minutes and was stopped"
sid_lane_grt,cecb839,sid_lane,grt,0.000,0.000,0.006,0,,4161.3,26683,"M2 0.2 and M3 0.1 held back, no overflow (M3 61.7%, M6 4.5%); worst slack +7.7 ps at SS with the 30 ps margin, hold +6.4 ps at FF after repair"
sid_lane_route_stopped,05016da,sid_lane,route,,,,,8094,,,"fillers before routing, 64 passes allowed; 18566 violations after pass 0, 8356 after pass 1, 8094 at 60% of pass 2 (25 minutes a pass), stopped"
sid_engine_cts,b5b645f,sid_engine,cts,-0.056,-23.479,-0.049,,,5732.0,38875,"on lane views after global route (lane insertion 105 to 246 ps at SS); mean register arrival about 720 ps at SS, lane clk pins about 350 ps earlier; worst setup head_data to u_lane_3/hdr_valid (-56.1 ps), then out_ready into the output head select (-49.9 ps); hold at FF -49.3 ps on apb_pclk paths with their 150 ps uncertainty"
sid_engine_grt_stopped,eb6f2e4,sid_engine,grt,,,,,,,,"global route on the top's tree, 30 rounds to remove overflow, still in its rounds after 45 minutes and stopped; a second start with 10 rounds a series ran four series in 45 minutes and was stopped too, so no congestion map was written"
sid_lane_route,eb6f2e4,sid_lane,route,0.004,0.000,-0.006,0,4807,4161.3,26683,"four router passes; violations in the SRAM channel at x 20 to 40 um; whole sign-off FAIL: routing, drc, lvs, ir (VSS 0.70%), hold FF -5.9 ps, clock slew 64.3 ps at TT, 28 slew pins open; setup +4.3 ps; power 28.5 mW, an estimate"
sid_lane_grt_policy_south,19e1bb7,sid_lane,grt,,,,116,,3921.8,24241,"policy table at the south end with the 5.4 um fan-out blockage and chains by clock net: 1,569 hold buffers after the tree (was about 3,500), tree -3.5 ps with its 30 ps margin; global route left 116 vertical overflows above the table after five rounds, so the table moved north"
sid_lane_final,e73fac2,sid_lane,final,0.0318,0.000,-0.0007,0,1,3900.5,24117,"policy table north, fitted layer RC; tree +23.6 ps, global route +31.2 ps with 30 ps margins; 121 router violations after four passes, 1 after the ECO stage (399 nets rerouted); whole sign-off FAIL: routing 1 M4 spacing at the root and node tables, hold FF -0.7 ps on 1 endpoint, clock slew 63.8 ps at TT on 4 pins, 13 slew pins; DRC, LVS, IR (VDD 0.36%) pass; power 28.5 mW, an estimate; 1,540 hold buffers"
sid_engine_grt,7bbae66,sid_engine,grt,-0.485,-139.747,-0.193,1451,,,,"placement with the channels and the spine kept out, clock rules dropped: ten rounds left 1,451 overflows (M2 740, M4 520); worst setup at global route -484.9 ps (north merge choice to the output skid); repair_design on the global route had not finished its first pass after 20 minutes, so the stage was rerun without repair"
sid_engine_route_stopped,7bbae66,sid_engine,route,,,,,,,,"detailed route stopped at pin access: no access point for cfg_addr[0] of the lanes in columns 0 to 2 (DRT-0073), which stood off the top's M5 tracks; column 3 was on them"
sid_engine_place_channels_closed,2732cd8,sid_engine,place,,,,,,,,"merge datapath in bit slices, channels kept closed to cells after global placement (not committed): repair left 8 setup endpoints at -6.3 ps, then legalization failed on 44 repeaters over the lanes, which had no legal site within 100 rows (DPL-0036)"
sid_engine_grt_slices,2732cd8,sid_engine,grt,-0.415,-268.314,-0.015,5245,,5515.2,36343,"merge datapath in bit slices beside out_data, 25.11 um result strips: placement -38.1 ps (was -33.6), tree -79.5 ps on scan paths and -5.2 ps hold at FF (was -86.0 and -199.8); global route 5,245 overflows after ten rounds, nearly all horizontal in both result strips over the two east columns, worst setup -415.0 ps on a detoured lane scan_out wire"
sid_engine_grt_strips,4db2bd9,sid_engine,grt,-0.226,-184.748,-0.068,0,,5489.4,36160,"40.50 um result strips, 513.00 x 422.28 um die: placement +2.1 ps, tree -65.1 ps setup and -51.2 ps hold at FF, global route with no overflow (7.5 minutes); worst setup at global route -225.7 ps from u_merge.u_south.grant_q[1] to a south row buffer register, whose gated clock arrived 111 ps before the grant register's"
sid_lane_final_eco2,0e5f51d,sid_lane,final,0.0201,0.000,0.0060,0,1,3905.9,24159,"two ECO rounds, hold buffers barred from slew and setup repair, a BUFx8 at the centre of four flops 80 um from their clock driver; whole sign-off: slack (+20.1 ps setup, +6.0 ps hold at FF), electrical and clocks (49.4 ps at TT) pass, 25 checks pass; open: routing 1 M4 spacing at the root and node tables, record; power 28.5 mW and IR 0.36%, estimates"
sid_engine_final,423ad63,sid_engine,final,-0.350,-230.898,-0.074,0,7206,5489.4,36160,"two router passes on 10 threads (78 minutes), 7,206 violations, 5,038 of them in the result strips over the east columns; GDS written; partial sign-off (slack, electrical, placement): setup -349.7 ps at SS on 2,562 endpoints, hold -71.6 ps at FF on 1,417, 1,027 slew pins at SS; flat timing: lanes +29.6/+5.3 ps, crossings -254.2/-65.4 ps, top -349.7/-71.6 ps; scan shift passes on 16 chains; clock at SS mean 592.9 ps, skew 152.8 ps"
sid_engine_eco1,3ba0a16,sid_engine,eco,-0.502,-255.977,-0.030,0,6920,5673.4,38168,"one ECO round on the extracted routed top, not promoted: repair_design (1,050 buffers), setup and hold repair (940 hold buffers) judged on wire load models for changed nets (EST-0027), three router passes: 6,920 violations (7,206 before), hold -30.0 ps at FF (was -74.0), setup -502.4 ps at SS (was -349.9) behind a new buffer with 2,880 ps of slew at a lane pin"
sid_engine_signoff,f38fa8a,sid_engine,signoff,-0.350,,-0.085,0,7083,5489.4,36160,"second whole sign-off run on the router's final database with the regenerated GDS (lanes in place): 20 checks pass; open macros (top built on the lane's views after global route), routing 7,083, drc 1,208 judged markers, lvs 389 shorts, ir VSS 4.383% (VDD 1.786%), slack (setup -349.7 ps at SS, hold -85.1 ps at SS and -71.6 ps at FF), clocks (port skew 83.4 ps, clock-pin slew 154.9 ps at TT), electrical (1,027 slew pins at SS), levels; power 244.2 mW, an estimate"
sid_lane_place_fold,88b4599,sid_lane,place,0.037,0.000,-0.013,,,3496.8,21136,"the lane placed on the folded flow library: 3_place and 3_place_global reports the same to the line as before the fold"
sid_engine_place_chain,93f5c64,sid_engine,cts,-0.162,-84.055,-0.060,3380,,6044.3,43584,"merge chain, grant copies, scan tails and fitted top RC, on the previous final lane views: placed +1.8 ps (chain +336.5 ps, scan_out +264.4 ps); tree -161.9 ps at SS from 215 ps of skew between ungated and gated registers; global route 3,380 overflows, all over u_lane_7 from the row choice placed in the channel; repair on global route stopped, slow in getCongestionNets"
sid_engine_tree,7170854,sid_engine,grt,-0.142,-17.834,-0.078,1880,,5931.0,42096,"tree finished by flow/sid_engine/tree.tcl (117 groups within -11.1 and +17.2 ps of 862.3 ps at SS): tree stage -149.0 ps setup, -98.2/-74.6 ps hold at SS/FF after repair; global route 1,880 overflows from fourteen header inverters legalized into the channel beside u_lane_0; setup -142.3 ps at global route before repair; repair stopped"
sid_lane_route_gap,1e6b5b5,sid_lane,route,,,,0,23,,,"root table 0.048 um below the node table; seven router passes leave 23 violations, none at the tables junction (12,231, 3,123, 2,538, 127, 26, 23, 23); the ECO router stops with DRT-1231 at u_queue.g_slot[2].carrier_q[288]/SI, whose six M3 tracks carry other nets, also on a plain router rerun; no new final lane"
sid_engine_heads,f9d4d87,sid_engine,grt,-0.243,-119.399,-0.065,143,,,,"chain heads and tails at the scan ports, legalization before the keep-outs go, reset bounds with the register arrival, robust top RC, finished tree: placed -46.7 ps with 1,217 SLVT (row select through the row buffers over u_lane_3), tree stage -120.6 ps after repair, global route 143 overflows and -243.4 ps before repair; repair stopped in getCongestionNets"
sid_engine_slices,feea9f0,sid_engine,grt,-0.166,-137.728,-0.077,0,,,,"row buffers in the output slices, on the old final lane views: placed +3.1 ps (chain +48.4 ps, out_data +4.8 ps, 31 SLVT); tree 379 delay buffers, -108.9 ps setup and -110.7/-68.3 ps hold at SS/FF after repair (header inputs, about 1 ns of insertion); global route without overflow in 12 extra rounds, -166.0 ps before repair; repair_design done in under three minutes; repair_timing on the incremental global route stopped with GRT-0228 (edge usage 65535, limit 3300)"
sid_engine_grt_noremoval,8013dd6,sid_engine,grt,-0.117,-31.546,-0.107,0,,6066.2,44067,"setup repair on the incremental global route without buffer removal: the stage finishes (33 min); -166.0 -> -117.4 ps setup, hold -107.2 ps at SS and -61.2 ps at FF, worst on the header inputs into the input skid, where about 1 ns of insertion under 5% derate on both sides leaves no window; 5 hold buffers"
sid_engine_early_lanes,9f7ceeb,sid_engine,cts,-0.076,-0.283,-0.059,,,5653.4,40314,"lanes off the builder's net and on an early branch from the port wire, lane latency from the view's clock tree paths, late leaves moved: mean register arrival 968.7 -> 643.5 ps at SS, 142 delay buffers (was 415), setup -108.9 -> -75.6 ps (total -33,367 -> -283 ps), hold -110.7 -> -59.0 ps at SS and -68.3 -> -44.1 ps at FF after repair"
sid_lane_eco_access,e8f1c6f,sid_lane,eco,,,,,0,,,"first ECO round with the router in sessions of its own: two attempts stopped with DRT-1231 at untouched queue flops' pins (carrier_q[51]/D, carrier_q[131]/D) in the third pass, the third with those nets cleared routed to 0 violations after 11 passes; 91 nets touched"
sid_lane_final_access,e8f1c6f,sid_lane,final,-0.035,-0.213,0.005,,0,3880.3,23935,"both ECO rounds routed to 0 violations with the blocked pins' nets cleared; setup -34.8 ps at SS on 8 policy-table inputs from hdr_valid, whose clock arrives 150 ps ahead of the register mean; hold +15.6 ps SS, +5.2 ps FF"
sid_lane_final,c6a8752,sid_lane,final,0.028,0.000,0.005,,0,3880.6,23937,"second ECO round with two delay buffers at the policy table's clock and a BUFx16f for clkbuf_4_7_0_clk_regs: 0 router violations, +28.2 ps setup at SS, +15.6 ps hold at SS, +5.0 ps at FF"
sid_lane_signoff,c6a8752,sid_lane,signoff,0.025,,0.006,,0,3880.6,23937,"SIGNOFF PASS: 28 passed; setup +25.5 ps, hold +6.1 ps, power 28.4 mW; own checks: scan shift, Vt mix and utilization pass, RC correlation (49.2%, 24 of 200 paths) and stage margins (tree and global route 61.8 and 82.2 ps below) fail"
sid_engine_route_early,73d489d,sid_engine,final,-0.092,-22.777,-0.031,,4744,5762.5,41234,"early-lane tree through global route (no overflow, -87.7 ps after repair) and two router passes (17,650 then 4,744 violations, 44 minutes a pass on 10 threads); final -91.8 ps setup at SS, hold -30.7 ps at SS and -29.0 ps at FF; RC correlation 54.7% of nets, 27 of 200 paths; flat timing crossings -101.5 ps; scan shift fails on a chain loop at scan_out[0]"
sid_engine_signoff_early,73d489d,sid_engine,signoff,-0.090,,-0.027,,4548,5762.5,41234,"whole sign-off on the routed early-lane top, lane views and GDS of sid_lane_signoff: SIGNOFF FAIL; clocks, IR drop (VDD 1.78%, VSS 2.26%), grid, placement, crossings, constraints and function pass; setup -89.9 ps (lane results into merge rows), hold -25.9 ps SS and -26.6 ps FF (header inputs), 4 slew pins, 4,548 routing markers, 1,244 DRC markers, 360 LVS shorts, 15 scan_out nets with two drivers, LEF obstructions 6 nm apart; power 246.3 mW; stage margins 93.0, 14.3 and 2.2 ps better than sign-off"
sid_engine_rebuild,d58b24d,sid_engine,final,-0.067,-5.588,-0.094,0,2884,6453.5,46951,"rebuilt from synthesis on the signed-off lane's views: placement +16.6 ps (margin 40), tree -41.5 ps, global route no overflow after 17 extra rounds, -45.6 ps setup and -81.2 ps hold after repair; three router passes (19,372, 3,945, 2,884 violations, 75 min on 10 threads); final -67.2 ps setup, -94.3 ps hold at SS, -61.9 ps at FF; scan shift passes on 16 chains; RC correlation 54.0% of nets, 51 of 200 paths; flat timing crossings -86.7 ps (header into the far lane)"
sid_engine_grt_hops,7536459,sid_engine,grt,-0.062,-12.776,-0.013,0,,,,"side build from the placement of sid_engine_rebuild through global route only: no clock hop round a lane left at the end of the tree (four before), grant copy to merge row -84.6 ps before repair (-185.7 ps), 488 HB1xp67 on the spare entry's header inputs, hold -2.4 ps at SS and -12.8 ps at FF (-81.2 and -51.8 ps), setup -62.2 ps on in_data into head_data"
sid_engine_signoff_rebuild,68769ab,sid_engine,signoff,-0.067,,-0.094,,2757,6453.5,46951,"whole sign-off on sid_engine_rebuild (built at d58b24d; 68769ab changes only the tree script), lane views and GDS of sid_lane_signoff: SIGNOFF FAIL; 22 passed, structure and macros fail only on their stale pending rows, open: setup -67.2 ps (grant copies into merge rows, 384 endpoints), hold -94.3 ps SS and -61.7 ps FF (header inputs into the spare entry), 8 slew pins at SS, 2,757 routing markers, 616 DRC markers, 271 LVS shorts; IR drop VDD 1.80%, VSS 2.26%; power 247.3 mW; stage margins 43.8, 5.7 and 6.6 ps better than sign-off with margins 40, 20 and 15 ps; 70 min with -j 12"
sid_engine_eco_continue,55d60ea,sid_engine,eco,-0.067,,,,8762,,,"top ECO stage run by hand on the routed top of sid_engine_rebuild: extraction -67.2 ps as at sign-off, sizing unchanged, 270 hold buffers (RSZ-0064); its router's first pass reran the whole die and left 8,762 violations (2,884 going in) after 31 minutes, and the run was stopped in the second pass, writing nothing"
sid_engine_rebuild2,cfb0d7c,sid_engine,final,-0.084,-1.550,-0.031,0,0,6803.4,52546,"top from its placement on the signed-off lane's views, with the hop fix, margins 95/35/30 ps, the spare entry and header register padded ahead of the hold repair and the 320 ps transition limit on every pin: placement +14.5 ps, tree -97.4 ps setup and -1.1 ps hold, global route no overflow after 14 extra rounds, -94.9 ps setup and -11.2/-9.5 ps hold after repair; eight router passes on 14 threads (20,128, 4,425, 3,116, 211, 5, 4, 4, 0; 78 min); final -84.0 ps setup (grant copies of the south row), -30.9 ps hold at SS; scan shift passes on 16 chains (second run, the first stopped on a cut generated header); Vt mix 3.31% SLVT; flat timing crossings -29.3 ps; RC correlation 55.2% of nets, 74 of 200 paths"
sid_engine_signoff_rebuild2,cfb0d7c,sid_engine,signoff,-0.084,,-0.031,,0,6803.4,52546,"whole sign-off on sid_engine_rebuild2: SIGNOFF FAIL, 24 passed; routing, drc and lvs fail only on their stale pending rows (0 router violations, 0 judged DRC markers on 448 windows, 0 shorts and opens); open: setup -84.0 ps at SS (45 endpoints), hold -31.0 ps at SS, -25.0 at TT and -22.5 at FF (header inputs, and 20 APB inputs at FF), slew on 21 pins at SS (18 scan enables); IR drop VDD 1.79%, VSS 2.26%; power 247.2 mW; stage margins fail (place 3.5 ps better, tree and global route 48.4 and 40.9 ps below); 76 min with -j 12"
sid_engine_eco_clean,edf3cd3,sid_engine,eco,-0.084,-1.550,-0.031,,1,,,"top ECO stage (make top-eco) on the routed top of sid_engine_rebuild2, to learn the router on a clean routed database: extraction as at the final stage, setup sizing resized 14 cells, the hold repair inserted no buffer (RSZ-0064, header register still -30.9 ps), 456 nets touched and again 0 routed nets cleared; the router's five passes went 768, 42, 22, 2 and 1 violations (one M3 short to VDD) in 52 min on 14 threads, against 8,762 after the first pass on the violating top of sid_engine_eco_continue; not carried into a final database"
sid_engine_eco_pads,983137d,sid_engine,eco,,,,,,,,"top ECO stage on the routed top of sid_engine_rebuild2 with the named hold endpoints padded one delay cell a pass and long nets split by extracted slew: 39 nets over 280 ps (20 split, 17 stronger drivers), 3,069 delay cells at 1,434 endpoints, setup repair +10.0 ps on its own reading, hold repair nothing (accepted at -29.0 ps, RSZ-0064), 4,486 nets touched and 1,391 cleared; router passes 3,572 and 230, then DRT-1231 at u_ingress.spare_q[222]/SI in the third pass; stopped by hand in the second attempt"
sid_engine_eco_pads2,fec9123,sid_engine,final,-0.0857,-4.0844,-0.0019,,0,6989.9,55646,"ECO as sid_engine_eco_pads with the accepted flag's gate made AND3x4 and the spare flop's SI net cleared from the start: 3,074 delay cells at 1,435 endpoints, 6 hold buffers, 4,495 nets touched; router 3,628, 228, 160, 0 in four passes (45 min, 58 min in all); final on the flow's constraints -85.7 ps setup (grant copies, and header and spare-entry endpoints that the padding cost their setup), +18.3 ps hold at SS and -1.9 ps at FF, one slew pin at 320.07 ps; the ECO's own readings were optimistic, since changed nets are timed without wire (EST-0027)"
sid_engine_signoff_eco,fec9123,sid_engine,signoff,-0.0857,-3.657,0.0006,,0,6989.9,55646,"whole sign-off on the final of sid_engine_eco_pads2: SIGNOFF OPEN, 27 passed, open slack and electrical; setup -85.7 ps at SS on 269 of 18,804 endpoints; hold met at every corner and in both modes (+19.2, +16.9 and +0.6 ps); one slew pin (320.07 ps); routing, DRC (448 windows) and LVS pass; power 247.3 mW; 106 min with -j 12, the last 30 min shared with an ECO run; own checks: scan shift passes on 16 chains, Vt mix 3.16% SLVT, clock mean 662.9 ps and skew 122.3 ps at SS, flat crossings -8.7 ps and top hold -6.6 ps at FF, RC correlation 55.2% of nets and no path found again, stage margins fail (place 5.2 ps better, tree and global route 46.7 and 39.2 ps below)"
sid_engine_eco_pads3,a8cecf0,sid_engine,final,-0.0564,-2.5868,-0.0057,,0,6962.8,55150,"ECO again from the routed top of sid_engine_rebuild2 with padding counted from the extracted slacks (2,537 cells at 1,278 of 1,435 endpoints, 65 short of their 10 ps target), 41 skew buffers at 20 south grant copies, and a single far load's split buffer placed halfway; 4,009 nets touched; router 3,511, 248, 173, 3, 0 in five passes (61 min, shared with DRC and CI at first); final on the flow's constraints -56.4 ps setup at SS (18 grant copies, 102 spare-entry and 69 header bits under zero among the 1,000 worst), +6.0 ps hold at SS and -5.7 ps at FF (in_valid into u_ingress.spare_valid_q, not padded), no slew pin over 320 ps; final, GDS and views written; not signed off"
sid_engine_eco_trim,440913b,sid_engine,final,-0.0548,-0.5815,0.0012,,0,6967.1,55208,"second top ECO round (5_4_eco) on the routed database of sid_engine_eco_pads3: 166 delay cells taken out ahead of 149 spare-entry and header endpoints whose counted padding had left up to 34.4 ps of hold at FF, counted from the extracted slacks; spare_valid_q padded; sizing resized 301 cells (263 to SLVT); the counted padding added 224 cells at 223 endpoints; 1,104 nets touched; router 1,247, 50, 28, 1, 1, 0 in six passes (56 min); final on the flow's constraints -54.8 ps setup (18 grant copies and 2 header bits under zero among the 1,000 worst), hold +18.7 ps at SS and +1.2 ps at FF, no slew pin over 320 ps; the first attempt stopped with GRT-0703 in remove_buffers"
sid_engine_signoff_trim,440913b,sid_engine,signoff,-0.0548,-0.5786,0.0039,,0,6967.1,55208,"whole sign-off on the final of sid_engine_eco_trim (make signoff-top SIGNOFF_JOBS=11, the electrical pending row taken out): SIGNOFF OPEN, 28 passed, open slack only; setup -54.8 ps at SS on 19 of 18,804 endpoints (18 south grant copies from grant_q[1], and in_data[103] into head_data[103] at -8.2 ps); hold met at every corner (+19.5, +18.8 and +3.9 ps); electrical, routing, DRC (448 windows), LVS and IR drop (VDD 1.79%, VSS 2.26%) pass; power 247.4 mW; 93 min"
sid_engine_split_pinned,a2e566a,sid_engine,cts,-0.0992,-2.1016,-0.0542,,,6607.0,51121,"probe build of the split merge-row control (branch merge-pop-register) through the tree, with the grant's pop copy fixed beside the grant for global placement (datapath script not committed; otherwise as 4144617): placement -5.3 ps (that pop copy, from out_ready), grant copies +98.2 ps; tree -99.2 ps setup after repair, the pop copy -105.4 ps and the copies +58.6 ps"
sid_engine_split,4144617,sid_engine,final,-0.0095,-0.0472,-0.0005,0,0,6878.8,54979,"top rebuilt from synthesis with the split merge-row control (branch merge-pop-register) on the lane views of sid_lane_signoff, margins 95/35/30 ps and the ECO settings of sid_engine_eco_trim: placement +16.5 ps (copies +106.3 ps), tree -114.0 ps (copies +42.0 ps, worst in_data into spare_q), global route no overflow after 12 extra rounds, -43.8 ps setup and -2.2/-7.0 ps hold after repair (copies +34.3 ps, -95.0 ps in sid_engine_rebuild2); router 20,223, 4,628, 3,186, 162, 29, 0 (85 min); routed and extracted -40.1 ps (merge chain into the north row buffer); after the first ECO round (2,393 delay cells at 1,274 endpoints) -56.7 ps, all misses header inputs; second round 148 cells out at 138 endpoints, router 742, 19, 18, 0; final on the flow's constraints -9.5 ps setup at SS on 5 north row-buffer bits from grant_copy_q[1], hold +20.9 ps at SS and -0.5 ps at FF (in_valid into head_valid); not signed off"
sid_engine_signoff_split,4144617,sid_engine,signoff,-0.0095,-0.0602,0.0021,,0,6878.8,54979,"whole sign-off on the final of sid_engine_split (make signoff-top SIGNOFF_JOBS=11 in a checkout of 5802aaa, same flow and RTL as 4144617): SIGNOFF FAIL, 26 passed, slack open (-9.455 ps at SS on 13 of 18,812 endpoints, grant_copy_q[1] into the north row buffer), levels failed (no lane sign-off run in that build folder); hold +17.9, +6.5 and +2.1 ps at SS, TT and FF; port skew 49.2 ps; DRC on 448 windows and LVS pass; 80 min"
sid_engine_split_eco3,9921d41,sid_engine,final,0.0019,0.0000,0.0083,0,0,6879.4,54985,"third top ECO round (5_5_eco) on the routed database of sid_engine_split: one BUFx4 delay buffer ahead of each north slot gate's clock pin, in_valid's flags head_valid and u_ingress.ready_q padded (4 delay cells), sizing 68 cells (63 to SLVT); 135 nets touched; router 295, 0 (47 min); final on the flow's constraints +1.9 ps setup at SS (in_valid into ready_q), hold +24.8 ps at SS and +8.3 ps at FF; SLVT 4.1%; rounds 1 and 2 kept from sid_engine_split with their digests rewritten"
sid_engine_signoff_eco3_try,3f15e45,sid_engine,signoff,0.0004,0.0000,0.0092,,0,6879.4,54985,"whole sign-off on the final of sid_engine_split_eco3 (make signoff-top SIGNOFF_JOBS=11 in a checkout outside the project root, so lock was not compared): SIGNOFF FAIL, 27 passed, levels failed (the lane's run in the build folder predated the merge RTL); setup +0.4 ps at SS, hold +26.1, +20.0 and +9.2 ps at SS, TT and FF; port skew 44.0 ps; IR VDD 1.79%, VSS 2.27%; power 247.8 mW; 83 min"
sid_lane_signoff_gatesim,6b8a6fb,sid_lane,signoff,0.025,,0.006,,0,3880.6,23937,"the lane's whole sign-off again on the GDS of sid_lane_signoff, after the merge RTL change: SIGNOFF FAIL, 27 passed, gatesim failed on 24 of 24 runs (the merge's pop check in the top's RTL fired before the first reset from a random initial state); 10 min"
sid_lane_signoff_split,7fe9247,sid_lane,signoff,0.025,,0.006,,0,3880.6,23937,"the lane's whole sign-off again on the GDS of sid_lane_signoff, with the merge's simulation checks fixed: SIGNOFF PASS, 28 passed (lock compared); setup +25.5 ps, hold +6.1 ps, power 28.4 mW, IR 0.34%; 11 min"
sid_engine_signoff_eco3,7fe9247,sid_engine,signoff,0.0004,0.0000,0.0092,,0,6879.4,54985,"whole sign-off on the final of sid_engine_split_eco3 from the project's root after the lane's sign-off of sid_lane_signoff_split (make signoff-top SIGNOFF_JOBS=11): SIGNOFF PASS, 29 passed (lock and levels included); setup +0.4 ps at SS, hold +26.1, +20.0 and +9.2 ps at SS, TT and FF; port skew 44.0 ps, clock-pin slew 33.0 ps; IR VDD 1.79%, VSS 2.27%; power 247.8 mW; DRC on 448 windows and LVS pass; 74 min"
sid_lane_views_slew,1e7241d,sid_engine,views,-0.0182,-0.0361,0.0083,,,,,"lane views probed on the signed-off databases with scratch SDCs (runs/lane_view_margins.rst): a lane SS view at 112 ps of input transition reads cfg_addr[1] into u_lane_0 at -18.2 ps (+12.4 ps on the build's views); views with and without derates are identical, so the lanes' input checks carry no OCV (26.3 ps on that path); with 57 ps of setup uncertainty at the lanes' clock pins, 17 lane input endpoints read under zero, -45.2 ps at worst; hold at FF +8.3 ps; flat timing reads -36.7 ps"
sid_engine_flat_eco,23a8f7b,sid_engine,final,0.0019,0.0000,0.0083,,,6879.4,54985,"last top stage 5_6_flat (make top-flat-eco) on the routed database of sid_engine_split_eco3: 56 cells of the top given their SLVT flavour where flat timing with the routed lanes read a path under 5 ps at SS (60 chosen, 4 registers taken back for hold under 10 ps at FF; a second pass added none), no wire routed again, 20 minutes; flat timing crossings +5.6 ps setup at SS (-36.7 before) and +30.7 ps hold at FF, lanes +41.6/+6.3 ps, top port paths -11.1/-4.5 ps as before; SLVT 4.2%; scan shift PASS on 16 chains; flow's final report unchanged"
sid_engine_signoff_flat,23a8f7b,sid_engine,signoff,0.0004,0.0000,0.0092,,0,6879.4,54985,"whole sign-off on the final of sid_engine_flat_eco (make signoff-top SIGNOFF_JOBS=8 in a checkout outside the project root, so lock was not compared; lane run of sid_lane_signoff_split): SIGNOFF PASS, 28 passed; setup +0.374 ps at SS, hold +26.1/+20.0/+9.2 ps at SS/TT/FF, port skew 44.0 ps, clock-pin slew 33.0 ps, IR VDD 1.79% VSS 2.27%, power 247.8 mW, DRC 448 windows 0 judged markers, LVS pass; 93 minutes beside the release build"
sid_lane_rebuild_cmd,bd60e2e,sid_lane,final,,,,0,0,3880.6,,"the lane from an empty build folder on a new machine (make lane-abstract lane-views, 8 threads): synthesis 20,749 cells, detailed route 23 violations after 26 minutes, two ECO rounds, final, GDS and views in 80 minutes; figures as in sid_lane_signoff_split (runs/sid_engine_cmd.rst)"
sid_lane_signoff_cmd,b1494c9,sid_lane,signoff,0.025,,0.006,,0,3880.6,,"whole sign-off of sid_lane_rebuild_cmd (make signoff-lane SIGNOFF_JOBS=4, lock compared): SIGNOFF PASS, 28 passed; setup +25.451 ps, hold +6.097 ps, power 28.449 mW, the figures of sid_lane_signoff_split to the last digit; 25 minutes beside the top's first stages"
sid_engine_cmd,b1494c9,sid_engine,final,-0.0011,-0.0011,0.0037,0,0,6829.0,54244,"the top from synthesis on the table-command mend (RTL of 4877b40, 10 threads): 26,210 cells synthesized; placement +16.9 ps, tree -51.2 ps, global route -63.5 ps (tns -376.0 ps), hold +13.4/-6.3 ps at SS/FF; detailed route 0 violations after 8 passes in 38 minutes; routed and extracted -72.9 ps setup (u_merge.u_north.grant_copy_q[1] into slot1_q[97]), hold -18.4/-21.0 ps at SS/FF; first ECO round sized 238 cells and padded 1,253 hold pins, its router stopped twice with DRT-1231 and was run again; second round -12.5 ps, third round and flat stage (35 SLVT swaps) to a final of -1.1 ps setup at SS on in_data[159] into head_data[159], hold +17.2/+3.7 ps at SS/FF, SLVT 3.9%; synthesis to views 3 h 41 min (runs/sid_engine_cmd.rst)"
sid_engine_cmd_timing,1460b8d,sid_engine,signoff,0.0002,,0.0082,,,6829.0,54244,"signoff run --only timing,crossings -j 8 on the final of sid_engine_cmd: SIGNOFF PARTIAL, 9 of 9 passed; setup +0.235 ps at SS (in_data[159] into head_data[159]), hold +8.2 ps, port skew 26.1 ps at SS, clock-pin slew 36.5 ps at TT; 8 minutes"
sid_engine_signoff_cmd,820f2c6,sid_engine,signoff,0.0002,0.0000,0.0082,,0,6829.0,54244,"whole sign-off on the final of sid_engine_cmd, the top rebuilt on the mended table-command RTL, from the project's root after the lane's sign-off of sid_lane_signoff_cmd (make signoff-top SIGNOFF_JOBS=13, lock compared): SIGNOFF PASS, 29 passed; setup +0.235 ps at SS (in_data[159] into head_data[159]), hold +19.0, +14.9 and +8.2 ps at SS, TT and FF; port skew 26.1 ps, clock-pin slew 36.5 ps at TT; IR VDD 1.79%, VSS 2.26%; power 247.4 mW; DRC on 448 windows and LVS pass; 34 minutes"
sid_engine_cmd_checks,820f2c6,sid_engine,checks,,,,,,,,"the project's own checks on the finals of sid_lane_rebuild_cmd and sid_engine_cmd and their sign-off runs (scripts/steps.sh with the own-check targets of make signoff, flat timing as in sid_engine_cmd_timing): scan shift PASS at both levels (lane 8 chains of 708 flops, top 16 chains of 270 to 3,542), four-state reset simulation PASS, don't-use PASS, Vt mix PASS (SLVT 0.90% and 3.87%), utilization PASS (lane 56.3% placed); RC correlation FAIL (lane 49.2% of nets, 24 of 200 paths, 0.804; top 54.8% of nets, 5 of 200 paths found at global route, 0.582), stage margins FAIL (lane tree and global route 61.8 and 82.2 ps below +25.5 ps; top placement, tree and global route 78.3, 86.4 and 93.7 ps below +0.2 ps); clock report: top mean insertion 676.9 ps at SS, skew 90.7 ps; lane 323.5 ps, skew 103.4 ps"
release_cmd_start,8e32243,both,release,,,,,,,,"make signoff from a fresh clone in an empty folder, started 01:49 and stopped at 04:00 in the top's detailed route (20 violations in its seventh pass): lane stages and views byte for byte as signed off (59 minutes), lane sign-off SIGNOFF PASS with the figures of sid_lane_signoff_cmd; top synthesis and floorplan byte for byte, placement differs in the orientation of four cells (optimize_mirroring), placement, tree and global route reports identical to sid_engine_cmd (runs/release.rst)"
