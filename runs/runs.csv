run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,commit
ecc_slice_first_pass,ecc_slice,place,173.3,0,,,,9051,50.1,7883c8e
ecc_slice_first_pass,ecc_slice,cts,85.4,0,10.0,,,9128,50.5,7883c8e
ecc_slice_first_pass,ecc_slice,global_route,95.1,0,10.7,3,,9142,50.6,7883c8e
ecc_slice_first_pass,ecc_slice,final,115.2,0,11.6,,0,9158,50.7,7883c8e
ecc_slice_first_pass,ecc_slice,signoff,118.9,0,13.1,,0,9158,50.7,7883c8e
ecc_slice_outline,ecc_slice,signoff,77.0,0,12.4,,0,9181,52.1,eeb4680
ecc_slice_outline,horsefly_ecc,route,-177.8,,12.4,50,21,,,0214b55
ecc_slice_signoff,ecc_slice,signoff,118.9,0,13.1,,0,9158,50.7,cb31c94
