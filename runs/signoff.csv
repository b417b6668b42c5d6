name,figure,value
reproj,cell_area_um2,7219.53
reproj,core_area_um2,148031
reproj,die_area_um2,149710
reproj,hold_slack_ns,0.006622
reproj,period_ns,0.943
reproj,setup_slack_ns,-1.42922
