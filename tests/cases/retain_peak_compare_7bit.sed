s/retained_lines > retain_peak;/retained_lines[6:0] > retain_peak[6:0];/
