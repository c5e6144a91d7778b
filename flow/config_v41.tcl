source flow/config_v4.tcl

# the domain reset synchronizers and the core reset's copy in fabric_clk have no asynchronous clear
# in release 4.1, so their flops join the chains; scan_mode still bypasses them
set scan_exclude {*u_fabric_ready_sync.* *u_lane_reset_sync.*}

# fabric_clk's trunk runs about 100 um a level from its north pin to the AHB slave; a level routed on M5
# reached 62.9 ps of far slew at SS, so each level longer than a segment is repeated
set trunk_repeat_clocks {fabric_clk}
set trunk_segment 80.0
