s/return (position\[7:0\] == 8'd159) ? {~position\[8\], 8'd0}/return (position[7:0] == 8'd127) ? {~position[8], 8'd0}/
