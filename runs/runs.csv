run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
wge_part_place_1,detailed placement,2.1,0,9.4,,,4423.6
wge_part_place_2,detailed placement,22.4,0,10.9,0.099,,3872.1
wge_part_route_1,detailed placement,26.4,0,7.5,,,3890.1
wge_part_route_1,clock tree,10.7,0,9.4,,,4146.1
wge_part_route_1,global route,1.4,0,10.0,0,,4148.4
wge_part_route_1,routed and extracted,14.3,0,6.7,0,0,4148.4
wge_part_route_2,detailed placement,27.5,0,7.3,,,3882.6
wge_part_route_2,clock tree,13.1,0,9.1,,,4141.8
wge_part_route_2,global route,2.5,0,10.0,0,,4142.9
wge_part_route_2,routed and extracted,22.7,0,-0.8,0,0,4142.9
wge_part_route_3,clock tree,13.1,0,9.0,,,4140.0
wge_part_route_3,global route,2.7,0,10.0,0,,4141.7
wge_part_route_3,routed and extracted,25.3,0,7.7,0,0,4141.6
rata_wge_place_1,detailed placement,-117.1,-570.0,11.0,,,3711.5
rata_wge_place_1,"detailed placement, drain pulse registered",0.9,0,10.9,,,3707.8
rata_wge_place_2,detailed placement,9.3,0,11.3,0.100,,3708.9
wge_part_signoff_1,sign-off (extracted),25.3,0,7.7,0,0,4094.1
rata_wge_route_1,clock tree,2.8,0,7.8,,,4554.2
rata_wge_route_1,global route,-30.6,-30.6,10.0,361,,4800.8
rata_wge_route_4,clock tree,1.5,0,7.5,,,4526.6
rata_wge_route_4,global route,0.2,0,9.9,0,,4611.7
rata_wge_route_5,global route,0.9,0,9.3,0,,5004.1
rata_wge_route_5,sign-off (extracted),-6.5,-46.8,1.3,,2,4735.0
rata_wge_route_6,global route,10.1,0,9.8,0,,5083.6
rata_wge_route_6,detailed route (extracted),-15.0,-122.5,-1.0,,,4814.5
rata_wge_route_6,ECO (extracted),6.0,0,1.6,,,4814.5
rata_wge_route_6,sign-off (extracted),6.5,0,1.6,,2,4814.5
rata_wge_repair_1,route repair,,,,,,
rata_wge_repair_1,ECO (extracted),6.0,0,1.6,,,4814.5
rata_wge_repair_1,sign-off (extracted),6.5,0,1.6,,0,4814.5
clean_build_1,global route,7.9,0,9.9,,,5081.3
clean_build_1,ECO (extracted),6.3,0,3.8,,,4812.2
clean_build_1,sign-off (extracted),6.3,0,3.8,,0,4812.2
rata_wge_route_7,global route,10.1,0,9.6,0,,5039.7
rata_wge_route_7,ECO (extracted),5.7,0,3.9,,,4770.6
rata_wge_route_7,sign-off (extracted),5.7,0,3.9,,0,4770.6
rata_wge_route_8,global route,9.4,0,9.9,0,,5129.1
rata_wge_route_8,ECO (extracted),7.5,0,1.8,,,4860.0
rata_wge_route_8,sign-off (extracted),7.5,0,1.8,,0,4860.0
wge_part_signoff_5,sign-off (extracted),23.2,0,5.6,,0,4090.3
rata_wge_signoff_1,sign-off (extracted),7.5,0,1.8,,0,4860.0
wge_part_signoff_6,sign-off (extracted),23.2,0,5.6,,0,4090.3
rata_wge_signoff_2,sign-off (extracted),7.5,0,1.8,,0,4860.0
rata_wge_hold_eco_1,final timing (extracted),9.7,0,9.7,,,4865.4
wge_part_signoff_7,sign-off (extracted),23.2,0,5.6,,0,4090.3
rata_wge_hold_eco_2,ECO (extracted),7.7,0,10.0,,,4860.0
rata_wge_signoff_3,sign-off (extracted),7.7,0,10.0,,0,4860.0
rata_wge_signoff_4,sign-off (extracted),7.7,0,10.0,,0,4860.0
release_1_0_wge_part,sign-off release (extracted),23.2,0,5.6,,0,4090.3
release_1_0,sign-off release (extracted),7.7,0,10.0,,0,4860.0
wge_part_signoff_8,sign-off (extracted),23.2,0,5.6,,0,4090.3
rata_wge_signoff_5,sign-off (extracted),7.7,0,10.0,,0,4860.0
rata_wge_eco1_1,sign-off (extracted),6.9,0,9.1,,about 240,4920.5
wge_part_signoff_9,sign-off (extracted),23.2,0,5.6,,0,4090.3
rata_wge_signoff_6,clock tree,0.7,0,10.0,,,
rata_wge_signoff_6,global route,-23.3,-46.5,10.0,0,,
rata_wge_signoff_6,ECO (extracted),13.2,0,10.0,,,4947.5
rata_wge_signoff_6,sign-off (extracted),13.2,0,8.8,,0,4947.5
own_checks_3,flat timing (extracted),13.2,,-1.5,,,
rata_wge_signoff_7,ECO (extracted),13.2,0,10.0,,,4947.8
rata_wge_signoff_7,sign-off (extracted),13.2,0,8.8,,0,4947.8
own_checks_4,flat timing (extracted),13.2,,0.6,,,
