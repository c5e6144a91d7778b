s/retained_lines_q > retain_peak/retained_lines > retain_peak/
s/retain_peak <= retained_lines_q;/retain_peak <= retained_lines;/
