s/end else if (retained_lines_q > retain_peak) begin/end else if (retained_lines > retain_peak) begin/
s/^      retain_peak <= retained_lines_q;$/      retain_peak <= retained_lines;/
