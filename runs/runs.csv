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
