stage,run,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
placed,first_full_pass,6358b7c,131.5,0,,,,77990,43325
cts,first_full_pass,6358b7c,81.7,0,6.6,,,78280,46482
global_route,first_full_pass,6358b7c,53.6,0,8.5,0,,78437,48423
routed,first_full_pass,6358b7c,62.7,0,7.7,0,0,78437,48423
signoff,first_full_pass,6358b7c,-1429.2,,6.6,0,0,77768,48401
signoff_slack_clocks_electrical,after_fix,c2ee972,65.0,,7.7,0,,,49643
signoff,second_full_pass,f678dff,67.0,0,6.7,0,0,77768,48401
signoff_slack_clocks,s2_timing,1a317d2,65.0,0,7.7,,,,
signoff_slack_clocks_electrical,s2b,52bff2e,30.1,0,8.1,,,,
signoff_slack_clocks_electrical,fc,343d9dc,67.6,0,8.1,,,78381,
signoff_slack_clocks_electrical,icg2,trial,-18.9,,8.2,,,,
signoff_slack_clocks_electrical,icg3,c484bdd,50.4,0,6.7,,,78518,48826
signoff,third_full_pass,c484bdd,50.4,0,6.7,0,0,77848,48826
signoff_slack_clocks_electrical,hmo,trial,59.7,0,3.5,,,78347,
signoff_slack_clocks_electrical,hmo8,8175755,59.8,0,6.2,,,78361,46982
signoff,fourth_full_pass,8175755,59.8,0,6.2,0,0,77691,46982
signoff_slack_clocks_electrical,rc1,trial,52.1,0,4.0,,,78436,
signoff_slack_clocks_electrical,rc2,trial,83.9,0,7.0,,,78405,
signoff_slack_clocks_electrical,cl50,trial,41.4,0,5.6,,,78374,
signoff_slack_clocks_electrical,rc3,trial,46.2,0,6.0,,,78299,
signoff_slack_clocks_electrical,rc2b,trial,43.9,0,5.3,,,78208,
signoff_slack_clocks_electrical,rc4,trial,56.7,0,4.9,,,78209,
signoff_slack_clocks_electrical,rc5,trial,68.2,0,-0.7,,,78256,
signoff_slack_clocks_electrical,hold14,trial,65.1,0,-0.2,,,78353,
signoff_slack_clocks_electrical,eco10,trial,68.2,0,3.6,,,78279,
signoff_slack,eco12,trial,68.2,0,7.1,,,78300,
signoff_slack_clocks_electrical,cl30,trial,70.6,0,11.0,,,78299,
signoff,fifth_full_pass,3bb2d3a,70.6,0,11.0,0,0,78299,46818
signoff_release,release_1_0,29f4a9d,70.6,0,11.0,0,0,78299,46818
signoff_partial,eco1_layout,34da0b6,39.9,0,8.8,0,0,78309,46917
signoff_slack_clocks_electrical,rc6,trial,45.8,0,9.3,,,78281,
signoff_slack_clocks_electrical,rc7,trial,43.7,0,7.6,,,78259,
signoff,candidate_exp13,trial,69.5,0,10.9,0,0,78370,
signoff,sixth_full_pass,03f2c76,69.5,0,10.9,0,0,78370,47144
signoff_eco,column_clamp_eco,5c8f030,37.9,0,11.0,0,0,78384,47296
signoff_release,release_1_1,b7c2493,37.9,0,11.0,0,0,78384,47296
signoff_eco2,macro_clock_gates,b24b6ca,37.9,0,11.0,0,0,,47295
signoff_release,release_1_2,1e1eaa7,37.9,0,11.0,0,0,,47295
signoff_eco3,pose_wait_drain_mends,ed212a3,40.0,0,10.2,0,0,,47803
signoff_eco3,pose_wait_drain_mends,ded067d,37.7,0,10.7,0,0,,47841
