run,netlist,stage,clock,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
placement_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,3_place,fab_clk,-221.9,-129578.1,-8.7,0.0986,not run,9820.1,setup at SS and hold at FF with ideal clocks; -347.2 ps on paths under set_max_delay into fab_clk
placement_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,3_place,rx_clk,4.3,0.0,-11.7,0.0986,not run,9820.1,setup at SS and hold at FF with ideal clocks
placement_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,3_place,reg_clk,5074.3,0.0,15.6,0.0986,not run,9820.1,setup at SS and hold at FF with ideal clocks
early_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,early on 3_place,all,,,,,,,"lock, placement, constrained, exceptions pass; sdc fails on scan port budgets in shift and capture"
