source flow/config_v4.tcl

# the domain reset synchronizers and the core reset's copy in fabric_clk have no asynchronous clear
# in release 4.1, so their flops join the chains; scan_mode still bypasses them
set scan_exclude {*u_fabric_ready_sync.* *u_lane_reset_sync.*}
