s/^      retain_peak <= retained_lines;$/      retain_peak <= peak_clear ? 8'd0 : retained_lines;/
