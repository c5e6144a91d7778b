s/read_value = {8'd0, retained_lines, epoch,/read_value = {8'd0, retain_peak, epoch,/
