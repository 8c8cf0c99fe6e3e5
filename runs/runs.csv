run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_stub_place,2026-12-22,1be7b90,acp_slice,place,159.5,0.0,12.2,,,3127
slice_place_1,2026-12-22,97d8817,acp_slice,place,176.4,0.0,12.4,3323,,4292
slice_place_2,2026-12-22,97d8817,acp_slice,place,191.0,0.0,12.3,21,,4299
slice_place_3,2026-12-22,97d8817,acp_slice,place,135.5,0.0,12.2,0,,4296
batch_sweep,2026-12-22,7270f24,acp_slice,synth,,,,,,8158
slice_place_4,2026-12-22,7270f24,acp_slice,place,207.5,0.0,12.4,0,,4103
top_place_1,2026-12-22,7270f24,acp,place,1.8,0.0,35.5,not converged,,6342
top_place_2,2026-12-22,f8ae2ec,acp,place,13.9,0.0,40.6,0,,6467
slice_route_1,2026-12-22,7ae3d0d,acp_slice,final,40.3,0.0,-34.0,0,0,4612
top_cts_1,2026-12-22,53b7de5,acp,cts (failed),0.0,,-145.3,,,
top_cts_2,2026-12-22,1863490,acp,cts (failed),0.3,,-89.0,,,
top_cts_3,2026-12-22,784b564,acp,cts,0.14,0.0,10.0,,,
slice_route_2,2026-12-23,b5d61d5,acp_slice,final (no ECO),-14.3,-14.3,7.7,0,5,4588
top_route_1,2026-12-23,2caaffd,acp,global route (stopped),-393.3,,-176.9,1549,,
slice_route_3,2026-12-23,274d783,acp_slice,final (ECO made no edit),-2.2,-2.2,16.0,0,9798,4585
top_route_2,2026-12-23,274d783,acp,detailed route (stopped),-15.6,,-35.3,0,292005,
top_route_3,2026-12-23,d7e71f9,acp,detailed route (1 pass),22.6,,4.1,0,150224,
top_route_4,2026-12-23,1602ec9,acp,detailed route (pass 2 stopped),44.6,,9.5,0,93689,
top_route_5,2026-12-23,c570cfc,acp,detailed route (2 passes recorded),30.9,,9.3,0,6247,
slice_route_4,2026-12-23,b4a9fc8,acp_slice,final (ECO rerouted every net),-193.5,,13.0,0,,4590
slice_route_5,2026-12-24,ffbe558,acp_slice,final (ECO rerouted every net on kept guides),-243.5,,15.8,0,378,4590
top_route_6,2026-12-24,ffbe558,acp,final (ECO rerouted changed nets; 108 nets broken),-1.0,,-116.8,0,454,
slice_route_6,2026-12-24,f664910,acp_slice,final (ECO in two rounds on changed nets),9.2,,15.8,0,0,4591
top_route_7,2026-12-24,d44ced9,acp,final from the routing stage (ECO not finished),-8.2,,-40.6,0,346,7112
slice_route_7,2026-12-24,d44ced9,acp_slice,final (ECO in three rounds on changed nets),8.6,,15.3,0,0,4592
top_route_8,2026-12-24,4e5c41d,acp,final (threshold-voltage ECO for hold and slew; no reroute),15.0,,-8.9,0,13,7108
top_route_9,2026-12-24,68370ab,acp,final (threshold-voltage ECO for hold and slew; no reroute),33.9,,-1.3,0,9,7195
top_route_10,2026-12-25,9f98b72,acp,final (threshold-voltage ECO for hold and slew; no reroute),33.4,,3.0,0,0,7203
top_place_3,2026-12-25,7c21039,acp,place (trial global route; views of the placed slice),65.8,0.0,40.7,0,,
top_route_11,2026-12-25,f74c9b5,acp,detailed route (stopped after 2 passes; views of the slice before its ECO),58.1,,9.2,0,3497,
slice_route_8,2026-12-25,de9f375,acp_slice,ECO (marker reroute at 54 markers after 14 passes; not finished),,,12.4,0,54,4482
slice_route_9,2026-12-25,b70a5b2,acp_slice,final (marker stage 5_eco4; SIGNOFF PASS),34.9,,12.6,0,0,4482
top_route_12,2026-12-25,470ca7c,acp,final from the threshold-voltage ECO (routed ECO not finished; SIGNOFF FAIL: hold 3 endpoints; slew 1 pin; M7.S.2 at the slice seam),29.6,,-1.25,0,16,7269
slice_route_10,2026-12-26,c89772f,acp_slice,final (rebuilt from synthesis; 5 ns shift budget and power window; same layout as slice route 9),34.9,,12.6,0,0,4482
top_route_13,2026-12-26,3b54daa,acp,final from the hold buffer stage (5_vt then 5_buffer; placed and routed on views of the routed slice before its ECO; SIGNOFF PASS),9.45,,1.28,0,0,7322
