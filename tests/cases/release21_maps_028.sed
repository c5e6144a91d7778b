s/ahb_haddr\[11:3\] == 9'h004;/ahb_haddr[11:4] == 8'h02;/
