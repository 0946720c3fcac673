run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,commit
ecc_slice_first_pass,ecc_slice,place,173.3,0,,,,9051,50.1,7883c8e
ecc_slice_first_pass,ecc_slice,cts,85.4,0,10.0,,,9128,50.5,7883c8e
ecc_slice_first_pass,ecc_slice,global_route,95.1,0,10.7,3,,9142,50.6,7883c8e
ecc_slice_first_pass,ecc_slice,final,115.2,0,11.6,,0,9158,50.7,7883c8e
ecc_slice_first_pass,ecc_slice,signoff,118.9,0,13.1,,0,9158,50.7,7883c8e
ecc_slice_outline,ecc_slice,signoff,77.0,0,12.4,,0,9181,52.1,eeb4680
ecc_slice_outline,horsefly_ecc,route,-177.8,,12.4,50,21,,,0214b55
ecc_slice_signoff,ecc_slice,signoff,118.9,0,13.1,,0,9158,50.7,cb31c94
horsefly_ecc_first_pass_a,horsefly_ecc,place,-151.5,-976.7,,,,156702,83,027e5dd
horsefly_ecc_first_pass_a,horsefly_ecc,cts,-237.1,-14980.4,7.0,,,158256,84,027e5dd
horsefly_ecc_first_pass_a,horsefly_ecc,global_route,-248.1,-19125.3,3.0,231,,159746,85,027e5dd
horsefly_ecc_first_pass_a,horsefly_ecc,final,-128.0,-3239.4,12.9,,0,159172,85,027e5dd
horsefly_ecc_first_pass_a,horsefly_ecc,signoff,-113.1,-4152,11.9,,0,159172,84.6,027e5dd
horsefly_ecc_first_pass_b,horsefly_ecc,place,-218.9,-1956.7,,,,156830,83,ebc058b
horsefly_ecc_first_pass_b,horsefly_ecc,cts,-302.5,-42291.5,7.6,,,158306,84,ebc058b
horsefly_ecc_first_pass_b,horsefly_ecc,global_route,-185.1,-4746.4,9.9,102,,159092,85,ebc058b
horsefly_ecc_first_pass_b,horsefly_ecc,final,-132.0,-3044.3,12.6,,0,159316,85,ebc058b
horsefly_ecc_first_pass_b,horsefly_ecc,signoff,-39.0,-2048,10.7,,0,159316,84.7,ebc058b
horsefly_ecc_first_pass_c,horsefly_ecc,signoff,-0.98,,10.4,,0,,84.7,68d3052
ecc_slice_first_pass_d,ecc_slice,place,116.3,0,,,,9047,51,cb55dd5
ecc_slice_first_pass_d,ecc_slice,cts,55.2,0,10.0,,,9137,52,cb55dd5
ecc_slice_first_pass_d,ecc_slice,global_route,70.5,0,10.1,1,,9172,52,cb55dd5
ecc_slice_first_pass_d,ecc_slice,final,78.7,0,15.3,,0,9181,52,cb55dd5
ecc_slice_first_pass_d,ecc_slice,signoff,77.0,0,12.4,,0,9181,52.07,cb55dd5
horsefly_ecc_first_pass_d,horsefly_ecc,place,-151.6,-1328.3,,,,153322,82,cb55dd5
horsefly_ecc_first_pass_d,horsefly_ecc,cts,-204.7,-5782.4,6.8,,,154693,83,cb55dd5
horsefly_ecc_first_pass_d,horsefly_ecc,global_route,-165.4,-1428.7,10.7,2,,155557,84,cb55dd5
horsefly_ecc_first_pass_d,horsefly_ecc,final,-104.7,-320.2,11.8,,0,155749,84,cb55dd5
horsefly_ecc_first_pass_d,horsefly_ecc,signoff,-0.99,-1.1,7.6,,0,155750,83.7,cb55dd5
horsefly_ecc_first_pass_e,horsefly_ecc,eco,6.3,0,11.8,,0,155758,84,a298f17
horsefly_ecc_first_pass_e,horsefly_ecc,signoff,10.7,0,7.6,,0,155750,83.7,a298f17
horsefly_ecc_first_pass_f,horsefly_ecc,eco,7.1,0,5.2,,0,155792,84,ddce5a3
horsefly_ecc_first_pass_f,horsefly_ecc,signoff,8.6,0,5.5,,0,155792,83.7,ddce5a3
horsefly_ecc_first_pass_g,horsefly_ecc,signoff,8.7,0,5.2,,0,155800,83.7,a69e12d
horsefly_ecc_first_pass_h,horsefly_ecc,eco,5.2,0,5.2,,0,155795,84,c7eeb83
horsefly_ecc_first_pass_h,horsefly_ecc,signoff,8.1,0,5.5,,0,155795,83.7,c7eeb83
horsefly_ecc_closure_i,horsefly_ecc,eco,9.9,0,7.2,,0,155703,84,db1611d
horsefly_ecc_closure_i,horsefly_ecc,signoff_timing,9.9,0,7.5,,,155703,84,db1611d
horsefly_ecc_closure_j,ecc_slice,signoff,77.0,0,12.4,,0,9181,52.07,72dd165
horsefly_ecc_closure_j,horsefly_ecc,eco,9.9,0,7.2,,0,155703,84,72dd165
horsefly_ecc_closure_j,horsefly_ecc,signoff,9.9,0,7.5,,0,155703,83.6,72dd165
ecc_slice_eco_e1,ecc_slice,eco,78.7,0,15.3,,0,9193,52,7bede56
ecc_slice_eco_e1,ecc_slice,signoff,76.9,0,13.2,,0,9193,52.14,7bede56
release_1_0,ecc_slice,signoff,77.0,0,12.4,,0,9181,52.07,cf535b9
release_1_0,horsefly_ecc,signoff,9.9,0,7.5,,0,155703,83.6,cf535b9
release_1_0,ecc_slice_eco,signoff,76.9,0,13.2,,0,9193,52.14,cf535b9
release_1_0,horsefly_ecc_eco,signoff,9.9,0,7.5,,0,155703,83.6,cf535b9
spares_s2,ecc_slice,signoff,95.3,0,8.4,,0,9202,52.19,1caafd0
spares_s2,ecc_slice_eco,signoff,95.9,0,8.4,,0,9202,52.19,1caafd0
spares_s2,horsefly_ecc,signoff,10.8,0,9.0,,0,155563,83.56,1caafd0
spares_s4,ecc_slice,signoff,95.3,0,8.4,,0,9202,52.19,830b028
spares_s4,ecc_slice_eco,signoff,95.9,0,8.4,,0,9202,52.19,830b028
spares_s4,horsefly_ecc,signoff,13.2,0,6.0,,0,155521,83.54,830b028
spares_s4,horsefly_ecc_eco,signoff,13.2,0,6.0,,0,155521,83.54,830b028
release_r1,ecc_slice,signoff,95.3,0,8.4,,0,9202,52.19,2e6909d
release_r1,ecc_slice_eco,signoff,95.9,0,8.4,,0,9202,52.19,2e6909d
release_r1,horsefly_ecc,signoff,13.2,0,6.0,,0,155521,83.54,2e6909d
release_r1,horsefly_ecc_eco,signoff,13.2,0,6.0,,0,155521,83.54,2e6909d
release_1_1_b1,horsefly_ecc,global_route_func,-39.2,,6.3,87,,,,a955910
scan_order_o1,horsefly_ecc,signoff_timing,8.2,0,8.1,,0,155019,,e888a69
hold_once_h,horsefly_ecc,signoff_timing,-5.5,,5.7,,,,,
trunk_t2,horsefly_ecc,signoff_timing,-11.1,,-3.7,,,,,
scan_hold_s1,horsefly_ecc,global_route_func,-21.2,,-1.1,1,,,,f0c2c22
scan_hold_s1,horsefly_ecc,signoff_timing,12.4,,2.3,,0,154633,,f0c2c22
record_r2,horsefly_ecc,signoff,12.4,,2.3,,0,154633,,f0f582d
port_pads_p2,horsefly_ecc,final,33.7,,10.9,,,154816,,d3f811d
routed_hold_p3a,horsefly_ecc,final,14.6,,3.0,,,,,
routed_hold_p3b,horsefly_ecc,signoff_timing,10.1,,2.1,,,,,
routed_hold_p3,horsefly_ecc,signoff_timing,9.9,,3.3,,,154314,,f52e8cc
routed_hold_p4,horsefly_ecc,signoff,9.9,,3.3,,0,154314,,0caf6b3
record_r3,ecc_slice,signoff,95.3,0,8.4,,0,9202,52.19,b678440
record_r3,horsefly_ecc,signoff,9.9,,3.3,,0,154314,,b678440
release_r4,ecc_slice,signoff,95.3,0,8.4,,0,9202,52.19,da68f78
release_r4,ecc_slice_eco,signoff,95.9,0,8.4,,0,9202,52.19,da68f78
release_r4,horsefly_ecc,signoff,9.9,,3.3,,0,154314,,da68f78
release_r4,horsefly_ecc_eco,signoff,9.9,,3.3,,0,154314,,da68f78
