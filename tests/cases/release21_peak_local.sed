s/ahb_haddr\[11:4\] == 8'h01 || ahb_haddr\[11:3\] == 9'h004;/ahb_haddr[11:4] == 8'h01 || ahb_haddr[11:2] == 10'h008;/
s/assign local_select = ahb_haddr\[11:3\] == 9'd0;/assign local_select = ahb_haddr[11:3] == 9'd0 || ahb_haddr[11:2] == 10'h009;/
